SHELL := /bin/bash
PYTHON ?= python3
LAGS ?= 4
THREADS ?= 4
SIGNOFF_CONFIG := signoff/dfa.toml

.PHONY: all vectors model-selftest bench mutants ci signoff signoff-run final-macros final-floorplan final-scan check-views

all: bench

# reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases --lags $(LAGS)

model-selftest:
	$(PYTHON) model/dfa_model.py --selftest

# sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

include flow/flow.mk
include tests/checks.mk
include eco/rtl.mk

# every step runs, and the summary line counts them; the steps of the second list run beside the
# first, each into its own log that is printed once it ends
define run_steps
	@passed=0; failed=0; mkdir -p build/steps; \
	for step in $(2); do \
	  ( $(MAKE) --no-print-directory $$step THREADS=$(THREADS) > build/steps/$$step.log 2>&1; \
	    echo $$? > build/steps/$$step.rc ) & \
	done; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS); then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	wait; \
	for step in $(2); do \
	  echo "== $$step"; cat build/steps/$$step.log; \
	  if [ "$$(cat build/steps/$$step.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# the whole level from a clean checkout: layout to GDS, hand-off views, the sign-off command and the
# project's own checks
SIGNOFF_STEPS = views signoff-run check-views final-macros final-floorplan check-clocks final-scan xsim xsim-rtl latency \
  $(ECO_STEPS)

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# RECORD=1 writes the run's figures to runs/signoff.csv, which the record check then compares with;
# RELEASE=1 makes it a release run
signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) --out build/signoff/dfa

# the withdrawn macro is held out of the layout and of every hand-off view; the views are make views'
final-macros: gds
	$(PYTHON) scripts/check_macros.py --max 10 $(DFA_BUILD)/1_synth.v $(DFA_BUILD)/9_final.v $(DFA_BUILD)/9_final.def $(DFA_BUILD)/9_final.gds \
	  $(addprefix $(VIEWS)/,dfa.v dfa.gds dfa.lef dfa_slow.lib dfa_typ.lib dfa_fast.lib)

final-scan: final
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(DFA_BUILD)/9_final.v CHECK_JOBS=$(THREADS)

# make views' hand-off views held to the final DEF and netlist, and the Liberty views to their sessions' port
# timing and the sign-off's in func; test_mode, scan_en and the scan ports are held in func, the mode of
# the Liberty views, so they have no arcs there
VIEWS = $(DFA_BUILD)/views
SIGNOFF_TIMING = build/signoff/dfa/timing/func
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
check-views:
	$(PYTHON) scripts/check_views.py --lef $(VIEWS)/dfa.lef --def $(DFA_BUILD)/9_final.def --netlist $(VIEWS)/dfa.v \
	  $(foreach corner,slow typ fast,--lib $(corner)=$(VIEWS)/dfa_$(corner).lib --ports $(corner)=$(VIEWS)/dfa_$(corner)_ports.tsv \
	    --signoff $(corner)=$(SIGNOFF_TIMING)/$(SIGNOFF_CORNER_$(corner))/sta.tsv) \
	  --sdc $(VIEWS)/dfa.sdc --constant 'scan_out[[]*]' --constant 'scan_in[[]*]' --constant scan_en --constant test_mode \
  $(VIEW_CHECK_ARGS) --selftest

final-floorplan: final
	openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(DFA_BUILD)/2_floorplan.odb \
	  --placed $(DFA_BUILD)/9_final.odb --routed $(DFA_BUILD)/9_final.def

# release 1.1, the change on release 1.0's final database, with its own sign-off and the project's
# checks on its layout and views
include eco/settings.mk
ECO_CONFIG := signoff/dfa_eco.toml
ECO_BUILD = build/dfa_eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_STEPS = eco-views eco-signoff-run eco-scan-enable eco-check-views eco-final-macros eco-final-floorplan eco-check-clocks \
  eco-final-scan eco-xsim eco-density

.PHONY: eco-signoff-run eco-scan-enable eco-check-views eco-final-macros eco-final-floorplan eco-final-scan eco-xsim eco-density

eco-signoff-run: eco-gds eco-deck eco-rtl
	signoff run $(ECO_CONFIG) -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release) --out build/signoff/dfa_eco

# the switch of scan_en in the sign-off's capture timing, at every SCE pin of the final netlist
eco-scan-enable:
	$(PYTHON) scripts/scan_enable_timing.py build/signoff/dfa_eco/timing/capture --netlist $(ECO_BUILD)/9_final.v \
	  --spare-prefix spare_ --selftest

eco-check-views:
	$(MAKE) --no-print-directory check-views DFA_BUILD=$(ECO_BUILD) SIGNOFF_TIMING=build/signoff/dfa_eco/timing/func \
	  VIEW_CHECK_ARGS="--odb $(ECO_BUILD)/9_final.odb"

eco-final-macros: eco-gds
	$(PYTHON) scripts/check_macros.py --max 10 $(DFA_BUILD)/1_synth.v $(ECO_BUILD)/9_final.v $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.gds \
	  $(addprefix $(ECO_VIEWS)/,dfa.v dfa.gds dfa.lef dfa_slow.lib dfa_typ.lib dfa_fast.lib)

# the spares by master, each cluster one of each and three tie-low cells, where the change placed them
SPARE_COUNTS = $(foreach master,$(SPARE_MASTERS),--spare-count $(master)=$(SPARE_CLUSTERS)) \
  --spare-count sg13g2_tielo=$(shell echo $$((3 * $(SPARE_CLUSTERS)))) --spare-count sg13g2_tiehi=$(SPARE_CLUSTERS)

eco-final-floorplan: eco-final
	openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(DFA_BUILD)/2_floorplan.odb \
	  --placed $(ECO_BUILD)/9_final.odb --routed $(ECO_BUILD)/9_final.def \
	  --spare-prefix spare_ --spares-placed $(ECO_BUILD)/1_place.odb --spare-grid 4x2 $(SPARE_COUNTS) --selftest

eco-final-scan: eco-final
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_BUILD)/9_final.v CHECK_JOBS=$(THREADS) \
	  SCAN_TRACE_ARGS="--spare-prefix spare_ --spare-flops $(SPARE_CLUSTERS) --selftest"

eco-xsim: eco-final
	$(MAKE) --no-print-directory xsim XSIM_NETLIST=$(ECO_BUILD)/9_final.v

# The kit's extra DRC rules on release 1.1's GDS, which a release leaves out over 10,000 cells; some of
# their decks run flat on one thread for hours, so the target stands outside make signoff
.PHONY: drc-extra
drc-extra: eco-gds
	signoff run signoff/dfa_drc_extra.toml --only drc -j $(THREADS) -D layout=$(ECO_BUILD) --out build/signoff/drc_extra

# metal density of the GDS as built, which carries no fill, for the integration notes
eco-density: eco-gds
	$(PYTHON) scripts/metal_density.py --selftest $(ECO_BUILD)/9_final.gds --out $(ECO_BUILD)/reports/metal_density.tsv

# continuous integration; the simulations of the function groups, of the rtl and of the unit benches
# run beside synthesis, which takes one core for most of its time
CI_STEPS = ci-flow ci-early ci-macros ci-floorplan ci-xsim ci-scan
CI_BESIDE = ci-function ci-xsim-rtl ci-latency

.PHONY: ci $(CI_BESIDE) $(CI_STEPS)

ci:
	$(call run_steps,$(CI_STEPS),$(CI_BESIDE))

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

ci-xsim-rtl:
	$(MAKE) --no-print-directory xsim-rtl

ci-latency:
	$(MAKE) --no-print-directory latency

ci-flow:
	$(MAKE) --no-print-directory place-timing THREADS=$(THREADS)

ci-early:
	$(MAKE) --no-print-directory early THREADS=$(THREADS)

ci-macros:
	$(MAKE) --no-print-directory check-macros THREADS=$(THREADS)

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan THREADS=$(THREADS)

ci-xsim:
	$(MAKE) --no-print-directory synth THREADS=$(THREADS)
	$(MAKE) --no-print-directory xsim

ci-scan:
	$(MAKE) --no-print-directory place THREADS=$(THREADS)
	$(MAKE) --no-print-directory scan-sim CHECK_JOBS=$(THREADS)
