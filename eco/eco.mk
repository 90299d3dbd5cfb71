# release 1.1: antenna diodes and spare cells on release 1.0's final database, which the stages
# above build; every cell of release 1.0 stays where it is, and only new and changed nets are routed
ECO_BUILD ?= build/dfa_eco
ECO_LOGS = $(ECO_BUILD)/logs
ECO_STAGE = mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports && export DFA_BUILD=$(ECO_BUILD) && \
  TIMEFORMAT='elapsed %1R s' && time $(OPENROAD)
ECO_ORFS_WORK = $(abspath $(ECO_BUILD))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base

include eco/settings.mk

.PHONY: eco-place eco-route eco-final eco-gds eco-views eco-deck

eco-place: $(ECO_BUILD)/1_place.odb
eco-route: $(ECO_BUILD)/2_route.odb
eco-final: $(ECO_BUILD)/9_final.odb
eco-gds: $(ECO_BUILD)/9_final.gds

$(ECO_BUILD)/1_place.odb: $(DFA_BUILD)/9_final.odb $(call content,eco/place.tcl eco/settings.mk eco/antenna_pins.tsv flow/tcl/backend.tcl flow/tcl/load.tcl $(SDC_FILE))
	export ECO_START=$(abspath $(DFA_BUILD))/9_final.odb ECO_ANTENNA_PINS=$(DFA_ROOT)/eco/antenna_pins.tsv && \
	  $(ECO_STAGE) eco/place.tcl 2>&1 | tee $(ECO_LOGS)/1_place.log

$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/1_place.odb $(call content,eco/route.tcl eco/settings.mk flow/backend.mk)
	$(ECO_STAGE) eco/route.tcl 2>&1 | tee $(ECO_LOGS)/2_route.log

$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/2_route.odb $(call content,eco/final.tcl)
	export ECO_START=$(abspath $(DFA_BUILD))/9_final.odb && $(ECO_STAGE) eco/final.tcl 2>&1 | tee $(ECO_LOGS)/9_final.log

$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/9_final.odb
	mkdir -p $(ECO_LOGS) $(ECO_ORFS_RESULTS) $(ECO_ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	cp $(ECO_BUILD)/9_final.def $(ECO_ORFS_RESULTS)/6_final.def
	rm -f $(ECO_ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) WORK_HOME=$(ECO_ORFS_WORK) do-gds 2>&1 | tee $(ECO_LOGS)/9_gds.log > /dev/null
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

# The kit's antenna deck counts a driver's diffusion as protection even where only a higher metal
# joins it, which it does not during the processing of the lower layers. Its copy for the sign-off
# counts diffusion only once the layers up to the one judged connect it, and reads the sign-off's
# names for the layout and its top cell.
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
eco-deck: $(ECO_BUILD)/decks/antenna_strict.drc

$(ECO_BUILD)/decks/antenna_strict.drc: $(KIT_DECKS)/antenna.drc $(call content,eco/eco.mk)
	mkdir -p $(dir $@)
	( echo '$$topcell ||= $$top_cell'; echo '$$threads ||= 4'; \
	  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< ) > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 6 || { echo "deck copy: the kit's antenna deck has changed"; exit 1; }
	mv $@.tmp $@

# hand-off views of release 1.1, one session a corner as for release 1.0; each mode's SDC view is
# read from the files that release 1.1's sign-off configuration lists for the mode
ECO_SIGNOFF_CONFIG = signoff/dfa_eco.toml
eco_mode_sdc = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))' $(ECO_SIGNOFF_CONFIG) $(1))

.PHONY: eco-views eco-check-clocks
eco-views: $(ECO_BUILD)/9_final.gds
	$(foreach corner,$(VIEW_CORNERS),export VIEW_CORNER=$(corner) && $(ECO_STAGE) flow/tcl/views.tcl 2>&1 | tee $(ECO_LOGS)/10_views_$(corner).log &&) true
	$(foreach mode,$(VIEW_MODES),export VIEW_MODE=$(mode) VIEW_SDC="$(call eco_mode_sdc,$(mode))" && test -n "$$VIEW_SDC" && \
	  $(ECO_STAGE) eco/view_sdc.tcl 2>&1 | tee $(ECO_LOGS)/10_views_$(mode).log &&) true
	cp $(ECO_BUILD)/9_final.gds $(ECO_BUILD)/views/dfa.gds
	# write_abstract_lef writes no antenna values, so the chip's router gets them from the final DEF
	python3 scripts/lef_antenna.py --abstract $(ECO_BUILD)/views/dfa.lef --def $(ECO_BUILD)/9_final.def \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(ADDITIONAL_LEFS)) --out $(ECO_BUILD)/views/dfa.lef 2>&1 | tee $(ECO_LOGS)/10_views_antenna.log
	ls -l $(ECO_BUILD)/views

eco-check-clocks: $(ECO_BUILD)/9_final.odb
	$(foreach corner,slow typ fast,CLOCK_CORNER=$(corner) CLOCK_ODB=$(ECO_BUILD)/9_final.odb CLOCK_SPEF=$(ECO_BUILD)/9_final.spef \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(ECO_LOGS)/check_clocks_$(corner).log | grep -v '^\[INFO' &&) true
