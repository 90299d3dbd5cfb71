SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk
include flow/backend.mk

export DFA_ROOT
export DFA_BUILD ?= build/dfa
THREADS ?= 4
export THREADS

ORFS_WORK = $(abspath $(DFA_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DFA_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS)
OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
LOGS = $(DFA_BUILD)/logs
STAGE = mkdir -p $(LOGS) $(DFA_BUILD)/reports && TIMEFORMAT='elapsed %1R s' && time $(OPENROAD)

# a stage follows its inputs' content, not their dates: a source's stamp is rewritten only when its
# content changes, so a checkout laid anew over a kept build reruns only the stages whose inputs changed
STAMPS = $(DFA_BUILD)/stamps
content = $(patsubst $(DFA_ROOT)/%,$(STAMPS)/%.sha,$(abspath $(1)))

$(STAMPS)/%.sha: $(DFA_ROOT)/% FORCE
	@mkdir -p $(dir $@)
	@sha256sum < $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: platform synth floorplan scan grid place place-timing power-sources cts grt route eco final gds
.DELETE_ON_ERROR:

platform: $(PLATFORM_DIR)/macros.txt
synth: $(DFA_BUILD)/1_synth.v
floorplan: $(DFA_BUILD)/2_floorplan.odb
scan: $(DFA_BUILD)/3_scan.odb
grid: $(DFA_BUILD)/4_grid.odb
place: $(DFA_BUILD)/5_place.odb

$(PLATFORM_DIR)/macros.txt: $(call content,flow/make_platform.py)
	python3 flow/make_platform.py --out $(PLATFORM_DIR)

$(DFA_BUILD)/1_synth.v: $(PLATFORM_DIR)/macros.txt $(call content,$(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/keep_registers.tcl)
	mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	TIMEFORMAT='elapsed %1R s' && time $(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(DFA_BUILD)/1_synth_stat.txt
	python3 flow/cell_count.py $(DFA_BUILD)/1_synth_stat.txt | tee $(DFA_BUILD)/1_synth_count.txt
	mv $@.tmp $@

$(DFA_BUILD)/2_floorplan.odb: $(DFA_BUILD)/1_synth.v $(call content,flow/tcl/floorplan.tcl flow/tcl/load.tcl)
	$(STAGE) flow/tcl/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(DFA_BUILD)/3_scan.odb: $(DFA_BUILD)/2_floorplan.odb $(call content,flow/tcl/scan.tcl flow/tcl/load.tcl)
	$(STAGE) flow/tcl/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(DFA_BUILD)/4_grid.odb: $(DFA_BUILD)/3_scan.odb $(call content,flow/tcl/grid.tcl flow/tcl/load.tcl)
	$(STAGE) flow/tcl/grid.tcl 2>&1 | tee $(LOGS)/4_grid.log

$(DFA_BUILD)/5_place.odb: $(DFA_BUILD)/4_grid.odb $(call content,flow/tcl/place.tcl flow/tcl/backend.tcl flow/tcl/load.tcl $(SDC_FILE))
	$(STAGE) flow/tcl/place.tcl 2>&1 | tee $(LOGS)/5_place.log

place-timing: $(DFA_BUILD)/reports/5_place_timing.rpt

$(DFA_BUILD)/reports/5_place_timing.rpt: $(DFA_BUILD)/5_place.odb $(call content,flow/tcl/report_place.tcl $(SDC_FILE))
	$(STAGE) flow/tcl/report_place.tcl 2>&1 | tee $(LOGS)/5_place_timing.log

power-sources: $(DFA_BUILD)/4_grid.odb
	$(STAGE) flow/tcl/power_sources.tcl > /dev/null && cat $(DFA_BUILD)/reports/power_sources.toml

cts: $(DFA_BUILD)/6_cts.odb

# the tree and its repair in func, then hold in capture and shift, each mode a session
HOLD_TEST = $(STAGE) flow/tcl/hold_test.tcl
TEST_SDC = flow/sdc/dfa_capture.sdc flow/sdc/dfa_shift.sdc

$(DFA_BUILD)/6_cts.odb: $(DFA_BUILD)/5_place.odb $(call content,flow/backend.mk flow/tcl/cts.tcl flow/tcl/hold_test.tcl flow/tcl/backend.tcl $(SDC_FILE) $(TEST_SDC))
	$(STAGE) flow/tcl/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log
	export HOLD_MODE=capture HOLD_IN=$(DFA_BUILD)/6_cts_func.odb HOLD_OUT=$(DFA_BUILD)/6_cts_capture.odb && \
	  $(HOLD_TEST) 2>&1 | tee $(LOGS)/6_cts_capture.log
	export HOLD_MODE=shift HOLD_IN=$(DFA_BUILD)/6_cts_capture.odb HOLD_OUT=$@ && \
	  $(HOLD_TEST) 2>&1 | tee $(LOGS)/6_cts_shift.log

grt: $(DFA_BUILD)/7_grt.odb
route: $(DFA_BUILD)/8_route.odb
final: $(DFA_BUILD)/9_final.odb
gds: $(DFA_BUILD)/9_final.gds

$(DFA_BUILD)/7_grt.odb: $(DFA_BUILD)/6_cts.odb $(call content,flow/backend.mk flow/tcl/grt.tcl flow/tcl/backend.tcl $(SDC_FILE))
	$(STAGE) flow/tcl/grt.tcl 2>&1 | tee $(LOGS)/7_grt.log

$(DFA_BUILD)/8_route.odb: $(DFA_BUILD)/7_grt.odb $(call content,flow/backend.mk flow/tcl/route.tcl)
	$(STAGE) flow/tcl/route.tcl 2>&1 | tee $(LOGS)/8_route.log

eco: $(DFA_BUILD)/8_eco4.odb

# A round of repair on the routed database: func against the extraction of the round's input,
# then hold in func against the data nets' estimates as well, then hold in the test modes, then
# guides, detailed routing and antenna rounds for the nets that the repair changed. $(1) is the
# round's input, $(2) the name of its files, $(3) the marker report of the input's last routing.
# Each later round extracts the round before's routing and mends what that routing, and the marker
# clearing of its antenna rounds, did to the nets that it laid again; a round that changes no net
# routes nothing. Four rounds: trial r27t ended its third at -0.019 ns on one endpoint, which a
# fourth round mended (trial r27u); a converged round costs only its sessions.
define eco_round
$$(DFA_BUILD)/$(2)_shift.odb: $$(DFA_BUILD)/$(1).odb $$(call content,flow/backend.mk flow/tcl/eco.tcl \
  flow/tcl/hold_test.tcl flow/tcl/backend.tcl $$(SDC_FILE) $$(TEST_SDC))
	export ECO_IN=$(1).odb ECO_TAG=$(2) && $$(STAGE) flow/tcl/eco.tcl 2>&1 | tee $$(LOGS)/$(2).log
	export HOLD_MODE=func HOLD_IN=$$(DFA_BUILD)/$(2)_func.odb HOLD_OUT=$$(DFA_BUILD)/$(2)_hold.odb \
	  HOLD_SPEF=$$(DFA_BUILD)/$(2)_before.spef && \
	  $$(HOLD_TEST) 2>&1 | tee $$(LOGS)/$(2)_hold.log
	export HOLD_MODE=capture HOLD_IN=$$(DFA_BUILD)/$(2)_hold.odb HOLD_OUT=$$(DFA_BUILD)/$(2)_capture.odb \
	  HOLD_SPEF=$$(DFA_BUILD)/$(2)_before.spef && \
	  $$(HOLD_TEST) 2>&1 | tee $$(LOGS)/$(2)_capture.log
	export HOLD_MODE=shift HOLD_IN=$$(DFA_BUILD)/$(2)_capture.odb HOLD_OUT=$$@ \
	  HOLD_SPEF=$$(DFA_BUILD)/$(2)_before.spef && \
	  $$(HOLD_TEST) 2>&1 | tee $$(LOGS)/$(2)_shift.log

$$(DFA_BUILD)/$(2).odb: $$(DFA_BUILD)/$(2)_shift.odb $$(call content,flow/backend.mk flow/tcl/eco_route.tcl flow/tcl/backend.tcl)
	export ECO_TAG=$(2) ECO_IN_DRC=$(3) && $$(STAGE) flow/tcl/eco_route.tcl 2>&1 | tee $$(LOGS)/$(2)_route.log
endef

$(eval $(call eco_round,8_route,8_eco,8_route_drc.rpt))
$(eval $(call eco_round,8_eco,8_eco2,8_eco_last_drc.rpt))
$(eval $(call eco_round,8_eco2,8_eco3,8_eco2_last_drc.rpt))
$(eval $(call eco_round,8_eco3,8_eco4,8_eco3_last_drc.rpt))

$(DFA_BUILD)/9_final.odb: $(DFA_BUILD)/8_eco4.odb $(call content,flow/tcl/final.tcl flow/tcl/backend.tcl $(SDC_FILE))
	$(STAGE) flow/tcl/final.tcl 2>&1 | tee $(LOGS)/9_final.log

# the flow's klayout script finds the LEFs from the DEF's folder, so the DEF is streamed from the flow's results
$(DFA_BUILD)/9_final.gds: $(DFA_BUILD)/9_final.odb
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/base
	cp $(DFA_BUILD)/9_final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-gds 2>&1 | tee $(LOGS)/9_gds.log > /dev/null
	cp $(ORFS_RESULTS)/6_final.gds $@

# one session a corner, since with several loaded the fast view gets the slow clock-to-output
VIEW_CORNERS = slow typ fast
# the SDC of each mode, written out as plain SDC
VIEW_MODES = func capture shift

.PHONY: views
views: $(DFA_BUILD)/9_final.gds
	$(foreach corner,$(VIEW_CORNERS),export VIEW_CORNER=$(corner) && $(STAGE) flow/tcl/views.tcl 2>&1 | tee $(LOGS)/10_views_$(corner).log &&) true
	$(foreach mode,$(VIEW_MODES),export VIEW_MODE=$(mode) && $(STAGE) flow/tcl/view_sdc.tcl 2>&1 | tee $(LOGS)/10_views_$(mode).log &&) true
	cp $(DFA_BUILD)/9_final.gds $(DFA_BUILD)/views/dfa.gds
	ls -l $(DFA_BUILD)/views

# any script in the flow's environment, for analysis
.PHONY: script
script:
	$(OPENROAD) $(SCRIPT)

# clock insertion delay and skew, and the memories' clock lead, one corner a session
.PHONY: check-clocks
check-clocks: $(DFA_BUILD)/9_final.odb
	$(foreach corner,slow typ fast,CLOCK_CORNER=$(corner) CLOCK_ODB=$(DFA_BUILD)/9_final.odb CLOCK_SPEF=$(DFA_BUILD)/9_final.spef \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks_$(corner).log | grep -v '^\[INFO' &&) true

include eco/eco.mk
