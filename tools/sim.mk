# Top-level testbench of mmp_top in Verilator and in poppy. Both build under build/bench/
# and run every entry of BENCH_RUNS from the project root, with +period_ns last as sign-off does.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

VERILATOR ?= verilator
POPPY ?= poppy
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 2
PERIOD_NS ?= 0.909

RTL_SOURCES := $(wildcard rtl/common/*.sv) $(wildcard rtl/shard/*.sv) $(wildcard rtl/top/*.sv)
MODEL_SOURCES := $(wildcard rtl/models/*.v)

# the kit cells that the RTL instantiates; sign-off brings its own
CELL_SOURCES := tb/mmp_cells.sv
BENCH_SOURCES := tb/mmp_ref.sv tb/mmp_tb.sv
BENCH_INCLUDES := tb/mmp_tb_tests.svh tb/mmp_tb_tap_paths.svh tb/mmp_access_queue.svh tb/mmp_firm_path.svh

BENCH_RUNS := \
  test=workload \
  test=resets \
  test=conflicts \
  test=trips \
  test=fence \
  test=axi \
  test=tap \
  test=bist \
  test=bist_fault,bist_fault=u_lookup.g_copy[1],bist_fault_index=61 \
  test=bist_fault,bist_fault=u_macro \
  test=random,seed=1 \
  test=random,seed=2 \
  test=murphi

VERILATOR_FLAGS := --binary --timing --top-module mmp_tb --timescale 1ns/1ps -Itb \
  -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-UNDRIVEN -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME \
  --build-jobs $(BENCH_THREADS)

.PHONY: bench-verilator bench-fourstate bench-verilator-build

$(BENCH_DIR)/verilator/Vmmp_tb: $(RTL_SOURCES) $(MODEL_SOURCES) $(CELL_SOURCES) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/verilator -o Vmmp_tb \
	  $(CELL_SOURCES) $(MODEL_SOURCES) $(RTL_SOURCES) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1

bench-verilator-build: $(BENCH_DIR)/verilator/Vmmp_tb

# each run's log holds its time; the last line of each must be BENCH PASS
bench-verilator: $(BENCH_DIR)/verilator/Vmmp_tb
	rm -f $(BENCH_DIR)/verilator/summary.txt
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$${run//[,=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vmmp_tb +verilator+quiet +$${run//,/ +} +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-40s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" \
	    | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	done
	! grep -q -v 'BENCH PASS' $(BENCH_DIR)/verilator/summary.txt

$(BENCH_DIR)/poppy/files.f: $(RTL_SOURCES) $(MODEL_SOURCES) $(CELL_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' +incdir+tb --timescale 1ns/1ps $(CELL_SOURCES) $(MODEL_SOURCES) $(RTL_SOURCES) $(BENCH_SOURCES) > $@

bench-fourstate: $(BENCH_DIR)/poppy/files.f
	rm -f $(BENCH_DIR)/poppy/summary.txt
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/poppy/$${run//[,=]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top mmp_tb --seed 1 --threads $(BENCH_THREADS) \
	    +$${run//,/ +} +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-40s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" \
	    | tee -a $(BENCH_DIR)/poppy/summary.txt; \
	done
	! grep -q -v 'BENCH PASS' $(BENCH_DIR)/poppy/summary.txt

# one bench run on the final netlists of both levels: the routed top with the routed shard in
# its four places, the platform's cell models and the project's macro models
comma := ,
SHARD_FINAL_NETLIST ?= build/mmp_shard/views/mmp_shard.v
TOP_FINAL_NETLIST ?= build/mmp_top/final.v
NETLIST_RUN ?= test=bist
NETLIST_LOG ?= $(BENCH_DIR)/netlist/$(subst $(comma),_,$(subst =,_,$(NETLIST_RUN))).log
NETLIST_CELLS := $(BENCH_DIR)/netlist/cells.v

.PHONY: bench-netlist

$(NETLIST_CELLS): tb/scan/cell_models.py
	mkdir -p $(dir $@)
	python3 tb/scan/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# The cell models come last, because their timescale would otherwise carry over into the bench.
# Flops start random, because the TAP leaves reset by TMS alone.
bench-netlist: $(NETLIST_CELLS)
	@mkdir -p $(dir $(NETLIST_LOG))
	$(POPPY) sim +incdir+tb --timescale 1ns/1ps -nospecify -initreg random:1 --seed 1 --threads $(BENCH_THREADS) \
	  $(BENCH_SOURCES) $(TOP_FINAL_NETLIST) $(SHARD_FINAL_NETLIST) $(MODEL_SOURCES) $(NETLIST_CELLS) --top mmp_tb \
	  +$(subst $(comma), +,$(NETLIST_RUN)) +period_ns=$(PERIOD_NS) > $(NETLIST_LOG) 2>&1
