SIMS ?= $(BUILD)/sims
SIM_CELLS := $(SIMS)/cells.v
MACRO_MODELS := $(wildcard rtl/models/*.v)
ICARUS := iverilog -g2012
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: fourstate fourstate-fails scan-sim scan-sim-fails bench-8x4 bench-4x2 prove-banks prove-banks-fails

# kit cells from Liberty, for both simulations
$(SIM_CELLS): scripts/sim_cells.tcl flow/lib/libs.tcl $(BLOCK)/setup.tcl
	@mkdir -p $(SIMS)
	SIM_CELLS=$@ yosys -q -l $(SIMS)/sim_cells.log -c scripts/sim_cells.tcl

# four-state reset simulation of the synthesized netlist, because Icarus cannot elaborate the RTL
FOURSTATE_NETLIST ?= $(NETLIST)
FOURSTATE_TB ?= tb/fourstate_tb.sv

define fourstate_compile
	@mkdir -p $(1)
	@! grep -nE '^\s*initial\b' $(2) $(MACRO_MODELS) $(SIM_CELLS) || (echo "FOURSTATE FAIL: initial values in the design"; false)
	$(ICARUS) -s fourstate_tb -o $(1)/fourstate.vvp $(2) $(MACRO_MODELS) $(SIM_CELLS) tb/clock_gate_model.v \
	  $(FOURSTATE_TB) > $(1)/compile.log 2>&1 || (tail -20 $(1)/compile.log; false)
endef

fourstate_run = (vvp -n $(1)/fourstate.vvp > $(1)/fourstate.log 2>&1; status=$$?; \
  grep -E '^(FAIL|FOURSTATE|read|checked|checking)' $(1)/fourstate.log | head -30; exit $$status)

fourstate: $(FOURSTATE_NETLIST) $(SIM_CELLS)
	$(call fourstate_compile,$(SIMS)/fourstate,$(FOURSTATE_NETLIST))
	$(call fourstate_run,$(SIMS)/fourstate)

# bad input: the reset of s_axil_bvalid removed from a copy of the RTL, which is then synthesized as usual
FAILS_DIR := $(SIMS)/fourstate_fails

fourstate-fails: $(SIM_CELLS)
	rm -rf $(FAILS_DIR)
	mkdir -p $(FAILS_DIR)/rtl
	cp $(RTL_FILES) $(FAILS_DIR)/rtl/
	sed -i '/if (!rst_cfg_n_s) begin/{n;/s_axil_bvalid <= 1.b0;/d}' $(FAILS_DIR)/rtl/hydrus_regs.sv
	! diff rtl/hydrus_regs.sv $(FAILS_DIR)/rtl/hydrus_regs.sv
	TMPDIR=/tmp SYNTH_DIR=$(FAILS_DIR)/synth RTL_TOP=$(RTL_TOP) \
	  RTL_FILES="$(addprefix $(FAILS_DIR)/rtl/,$(notdir $(RTL_FILES)))" \
	  yosys -q -l $(FAILS_DIR)/synth.log -c $(BLOCK)/synth.tcl
	$(call fourstate_compile,$(FAILS_DIR),$(FAILS_DIR)/synth/$(DESIGN).v)
	! $(call fourstate_run,$(FAILS_DIR))
	grep -q '^FAIL at .*: s_axil_bvalid is x' $(FAILS_DIR)/fourstate.log
	@echo "fourstate-fails: caught"

# scan shift through every chain of a placed or final database
SCAN_ODB ?= $(PLACED)
SCAN_CHAINS ?= $(dir $(SCAN_ODB))reports/scan_chains.tsv

define scan_build
	@mkdir -p $(1)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_TABLE=$(1)/chains.txt SCAN_NETLIST=$(1)/$(DESIGN).v $(2) \
	  $(OPENROAD) scripts/scan_shift_netlist.tcl > $(1)/netlist.log 2>&1 || (tail -20 $(1)/netlist.log; false)
	grep -E '^(chain|swap|wrote)' $(1)/netlist.log
	$(VERILATOR) --top-module scan_shift_tb --Mdir $(1)/obj -o scan_shift $(1)/$(DESIGN).v $(MACRO_MODELS) \
	  $(SIM_CELLS) tb/clock_gate_model.v tb/scan_shift_tb.sv > $(1)/verilator.log 2>&1 || (tail -20 $(1)/verilator.log; false)
endef

scan_run = ($(1)/obj/scan_shift +table=$(1)/chains.txt > $(1)/scan_shift.log 2>&1; status=$$?; \
  grep -E '^(chain|SCAN)' $(1)/scan_shift.log; exit $$status)

scan-sim: $(SCAN_ODB) $(SIM_CELLS)
	$(call scan_build,$(SIMS)/scan)
	$(call scan_run,$(SIMS)/scan)

# bad input: the SI connections of two flops in chains 3 and 12 swapped before the netlist is written
scan-sim-fails: $(SCAN_ODB) $(SIM_CELLS)
	$(call scan_build,$(SIMS)/scan_fails,SCAN_SWAP="3 12")
	! $(call scan_run,$(SIMS)/scan_fails)
	grep -q '^SCAN SHIFT FAIL: chains 3 12$$' $(SIMS)/scan_fails/scan_shift.log
	@echo "scan-sim-fails: caught"

# the testbench's throughput run with the design at another transpose size, which the sign-off bench cannot set
BENCH_TESTS ?= throughput

bench-8x4 bench-4x2: bench-%: $(SIM_CELLS)
	@mkdir -p $(SIMS)/bench_$*
	$(VERILATOR) --timescale 1ns/1ps --top-module hydrus_rpf_tb --Mdir $(SIMS)/bench_$*/obj -o bench \
	  -DBENCH_TRANSPOSE_W=$(word 1,$(subst x, ,$*)) -DBENCH_TRANSPOSE_H=$(word 2,$(subst x, ,$*)) \
	  $(MACRO_MODELS) $(SIM_CELLS) tb/clock_gate_model.v $(RTL_FILES) tb/hydrus_rpf_tb.sv \
	  > $(SIMS)/bench_$*/verilator.log 2>&1 || (tail -20 $(SIMS)/bench_$*/verilator.log; false)
	@failed=0; for test in $(BENCH_TESTS); do \
	  $(SIMS)/bench_$*/obj/bench +test=$$test > $(SIMS)/bench_$*/$$test.log 2>&1; \
	  grep -E '^(throughput|summary|\[)' $(SIMS)/bench_$*/$$test.log | head -20; \
	  grep -qx 'BENCH PASS' $(SIMS)/bench_$*/$$test.log || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "BENCH $* PASS: $(BENCH_TESTS)"; else echo "BENCH $* FAIL: $(BENCH_TESTS)"; false; fi

# proof that the readout never reads a reorder bank in the cycle that captures its output, at each transpose size
# (sby, outside CI)
PROVE := $(BUILD)/prove
PROVE_FILES := tb/formal/readout_banks.sby tb/formal/readout_banks_top.sv tb/formal/readout_banks_check.sv

define prove_run
	@rm -rf $(1); mkdir -p $(1)
	cp $(PROVE_FILES) $(1)/
	$(2) > $(1)/hydrus_readout.sv
	cd $(1) && sby -f readout_banks.sby > sby.log 2>&1; \
	  grep -E 'DONE|Assert failed' $(1)/sby.log
endef

prove-banks: rtl/hydrus_readout.sv $(PROVE_FILES)
	$(call prove_run,$(PROVE)/pass,cat rtl/hydrus_readout.sv)
	@[ $$(grep -c 'DONE (PASS, rc=0)' $(PROVE)/pass/sby.log) -eq 3 ] || { echo "PROVE BANKS FAIL"; false; }
	@echo "PROVE BANKS PASS: 4x2 8x2 8x4"

# bad input: the next access may start in the cycle that captures a two-tile access
prove-banks-fails: rtl/hydrus_readout.sv $(PROVE_FILES)
	$(call prove_run,$(PROVE)/fails,sed "s/read_access.pairs <= 4'd1/read_access.pairs <= 4'd2/" rtl/hydrus_readout.sv)
	grep -q "size_8x4.*Assert failed in readout_banks_top: readout_banks_check.sv" $(PROVE)/fails/sby.log
	@echo "prove-banks-fails: caught"
