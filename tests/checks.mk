PYTHON ?= python3
CHECK_JOBS ?= 2
XSIM_NETLIST ?= build/dfa/1_synth.v
SCAN_NETLIST ?= build/dfa/5_place.v
XSIM_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XSIM_RTL_CASE ?= sweeps_one

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_MODELS := $(addprefix $(KIT_SRAMS)/,RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

.PHONY: xsim xsim-rtl scan-sim latency

# four-state reset simulation of the synthesized netlist on the kit's models
xsim:
	@test -f "$(XSIM_NETLIST)" || { echo "XSIM FAIL: netlist $(XSIM_NETLIST) not found"; exit 1; }
	rm -rf build/xsim
	mkdir -p build/xsim
	$(PYTHON) tests/gates/gate_delays.py $(XSIM_NETLIST) --scope dfa_xsim_tb.dut --out build/xsim
	iverilog -g2012 -gspecify -DFUNCTIONAL -s dfa_xsim_tb -s gate_delays -o build/xsim/xsim.vvp \
	  tests/gates/xsim_tb.v build/xsim/gate_delays.v $(XSIM_NETLIST) \
	  $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v $(SRAM_MODELS) > build/xsim/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone\|Timing checks" build/xsim/compile.log | tail -20; echo "XSIM FAIL: build"; exit 1; }
	vvp -n build/xsim/xsim.vvp $(XSIM_ARGS) 2>&1 | grep -v "Timing checks are not supported" > build/xsim/run.log; \
	  cat build/xsim/run.log
	@grep -qx "XSIM PASS" build/xsim/run.log && ! grep -q "XSIM FAIL" build/xsim/run.log

# four-state simulation of the rtl over whole acquisitions and two core resets alone. Icarus takes
# the rtl as yosys elaborates it, since it rejects the unpacked array arguments of dfa_rotate. The
# covariance bank and pair registers follow their macro's output, which is unknown until its first read.
xsim-rtl:
	rm -rf build/xsim-rtl
	mkdir -p build/xsim-rtl
	yosys -q -l build/xsim-rtl/elaborate.log -p "$(foreach lib,$(KIT_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --top dfa $(XSIM_RTL_FILES); proc; chformal -remove; opt_clean; \
	  write_verilog -noattr build/xsim-rtl/dfa.v" > /dev/null 2>&1 \
	  || { tail -20 build/xsim-rtl/elaborate.log; echo "XSIM-RTL FAIL: elaboration"; exit 1; }
	$(PYTHON) tests/gates/reset_registers.py build/xsim-rtl/dfa.v --out build/xsim-rtl/reset_registers.vh \
	  --skip 'u_covariance\.(bank|pair)_register' --reason "follows its macro's output" \
	  || { echo "XSIM-RTL FAIL: register list"; exit 1; }
	iverilog -g2012 -DFUNCTIONAL -DXSIM_REGISTERS -Ibuild/xsim-rtl -s dfa_xsim_tb -o build/xsim-rtl/xsim.vvp \
	  tests/gates/xsim_tb.v build/xsim-rtl/dfa.v $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v $(SRAM_MODELS) \
	  > build/xsim-rtl/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone\|Timing checks" build/xsim-rtl/compile.log | tail -20; echo "XSIM-RTL FAIL: build"; exit 1; }
	timeout 900 vvp -n build/xsim-rtl/xsim.vvp +case=$(XSIM_RTL_CASE) $(XSIM_ARGS) 2>&1 \
	  | grep -v "Timing checks are not supported" > build/xsim-rtl/run.log; cat build/xsim-rtl/run.log
	@grep -qx "XSIM PASS" build/xsim-rtl/run.log && ! grep -q "XSIM FAIL" build/xsim-rtl/run.log \
	  || { echo "XSIM-RTL FAIL"; exit 1; }
	@echo "XSIM-RTL PASS: case $(XSIM_RTL_CASE)"

# scan shift through every chain of the placed netlist, on own cell models; the capture is run
# from two random start states, which must give the same chains
scan-sim:
	@test -f "$(SCAN_NETLIST)" || { echo "SCAN FAIL: netlist $(SCAN_NETLIST) not found"; exit 1; }
	rm -rf build/scan
	mkdir -p build/scan
	$(PYTHON) tests/gates/scan_chains.py $(SCAN_NETLIST) --out build/scan/chains.json --include build/scan/scan_setup.vh $(SCAN_TRACE_ARGS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -Ibuild/scan --top-module dfa_scan_tb --Mdir build/scan/obj -o scan_bench \
	  -j $(CHECK_JOBS) -CFLAGS -O1 tests/gates/scan_tb.v tests/models/sg13g2_cells.sv $(SCAN_NETLIST) $(SRAM_MODELS) \
	  > build/scan/build.log 2>&1 || { tail -20 build/scan/build.log; echo "SCAN FAIL: build"; exit 1; }
	for seed in 1 2; do \
	  build/scan/obj/scan_bench +verilator+rand+reset+2 +verilator+seed+$$seed $(SCAN_ARGS) > build/scan/run$$seed.log 2>&1; \
	  grep -v "^CAPTURE" build/scan/run$$seed.log; \
	  grep "^CAPTURE" build/scan/run$$seed.log > build/scan/capture$$seed.txt; \
	  grep -qx "SCAN PASS" build/scan/run$$seed.log || exit 1; \
	done
	@cmp -s build/scan/capture1.txt build/scan/capture2.txt \
	  || { echo "SCAN FAIL: the captured chains depend on the start state"; exit 1; }
	@echo "SCAN PASS: captured chains equal from two start states"

# capture and read latencies in the unit benches at LAGS 4, on release 1.0's rtl with the assertions of
# eco/rtl.patch; then copies of it with one register stage added or removed, each of which must fail
# its unit bench and stop the top-level bench on an assertion, copies with a lost reset of the store
# read path or the load, each of which must fail the top-level bench's reset_core run, and the
# eigensolver's unit benches
LATENCY_BUILD ?= build/latency
LATENCY_RTL ?= $(ECO_BUILD)/rtl

latency: eco-rtl
	rm -rf $(LATENCY_BUILD)
	mkdir -p $(LATENCY_BUILD)
	timeout 600 $(PYTHON) tests/units/datapath/run.py --build $(LATENCY_BUILD)/units --jobs $(CHECK_JOBS) --lags 4 \
	  --rtl $(LATENCY_RTL) 2>&1 | grep -v "^- " | tee $(LATENCY_BUILD)/units.log
	@grep -qx "PASS capture_tb" $(LATENCY_BUILD)/units.log && grep -qx "PASS datapath" $(LATENCY_BUILD)/units.log \
	  || { echo "LATENCY FAIL: unit benches"; exit 1; }
	timeout 1500 $(PYTHON) tests/units/datapath/faults.py --build $(LATENCY_BUILD)/faults --jobs $(CHECK_JOBS) \
	  --rtl $(LATENCY_RTL) 2>&1 | grep -v "^- " | tee $(LATENCY_BUILD)/faults.log
	@grep -q "^PASS faults" $(LATENCY_BUILD)/faults.log || { echo "LATENCY FAIL: faulty copies"; exit 1; }
	timeout 600 $(MAKE) --no-print-directory -f tests/units/eigen/Makefile all BUILD=$(abspath $(LATENCY_BUILD))/eigen \
	  RTL=$(abspath $(LATENCY_RTL)) JOBS=$(CHECK_JOBS) > $(LATENCY_BUILD)/eigen.log 2>&1 \
	  || { tail -20 $(LATENCY_BUILD)/eigen.log; echo "LATENCY FAIL: eigensolver unit benches"; exit 1; }
	@echo "tb_angle: $$(grep -h '^BENCH' $(LATENCY_BUILD)/eigen/angle/run.log)"
	@echo "tb_rotate: $$(grep -h '^BENCH' $(LATENCY_BUILD)/eigen/rotate/run.log)"
	@sed 's/^/tb_eigen /' $(LATENCY_BUILD)/eigen/eigen/summary.log
	@echo "LATENCY PASS: capture and read latencies, every faulty copy caught, eigensolver unit benches"
