# eigensolver unit benches: make -f tests/units/eigen/Makefile from the repository root

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/eigen
UNIT := $(ROOT)/tests/units/eigen
RTL ?= $(ROOT)/rtl
JOBS ?= 4
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATOR := verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL -j $(JOBS)
CASES ?= rank1_max_off0 rank1_max_offmax uncorrelated workload_b zero weak_offmax diagonal:1 diagonal:3 random:2
SWEEPS ?= 1 2

.PHONY: all angle rotate eigen

all: angle rotate eigen

angle:
	mkdir -p $(BUILD)/angle
	python3 $(UNIT)/vectors.py angle --out $(BUILD)/angle --count 4000
	cd $(BUILD)/angle && $(VERILATOR) --top-module tb_angle $(RTL)/dfa_angle.sv $(UNIT)/tb_angle.sv -o tb_angle > build.log
	cd $(BUILD)/angle && ./obj_dir/tb_angle +vectors=angle_vectors.txt | tee run.log | grep -v '^-'
	grep -q '^BENCH PASS' $(BUILD)/angle/run.log

rotate:
	mkdir -p $(BUILD)/rotate
	python3 $(UNIT)/vectors.py rotate --out $(BUILD)/rotate --count 4000
	cd $(BUILD)/rotate && $(VERILATOR) --top-module tb_rotate $(RTL)/dfa_rotate.sv $(UNIT)/tb_rotate.sv -o tb_rotate > build.log
	cd $(BUILD)/rotate && ./obj_dir/tb_rotate +vectors=rotate_vectors.txt | tee run.log | grep -v '^-'
	grep -q '^BENCH PASS' $(BUILD)/rotate/run.log

eigen:
	mkdir -p $(BUILD)/eigen
	cd $(BUILD)/eigen && $(VERILATOR) --top-module tb_eigen \
	  $(RTL)/dfa_eigen.sv $(RTL)/dfa_angle.sv $(RTL)/dfa_rotate.sv $(RTL)/dfa_sram_2p512x32.sv \
	  $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(UNIT)/tb_eigen.sv -o tb_eigen > build.log
	rm -f $(BUILD)/eigen/summary.log
	for case in $(CASES); do \
	  for sweeps in $(SWEEPS); do \
	    spec=$$case:1; \
	    name=$${spec%%:*}; \
	    rest=$${spec#*:}; \
	    seed=$${rest%%:*}; \
	    source=$(ROOT)/tests/cases/$$name; \
	    if [ "$$name" = diagonal ] || [ "$$name" = random ]; then source=$$name; fi; \
	    folder=$(BUILD)/cases/$$name-$$seed-$$sweeps; \
	    python3 $(UNIT)/vectors.py eigen --case $$source --seed $$seed --sweeps $$sweeps --out $$folder || exit 1; \
	    $(BUILD)/eigen/obj_dir/tb_eigen +dir=$$folder +runs=2 > $$folder/run.log; \
	    grep -v '^-' $$folder/run.log | tail -4; \
	    echo "$$case $$sweeps sweeps: `grep -v "^-" $$folder/run.log | tail -n 1`" >> $(BUILD)/eigen/summary.log; \
	  done; \
	done
	cat $(BUILD)/eigen/summary.log
	! grep -v 'BENCH PASS' $(BUILD)/eigen/summary.log
