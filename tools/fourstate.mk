SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

POPPY ?= poppy
PYTHON ?= python3
FOURSTATE_BUILD := build/fourstate
FOURSTATE_THREADS := 4
FOURSTATE_SEED ?= 1

BENCH := tb/fourstate/fourstate_tb.sv
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))
RTL_SOURCES := tb/mmp_cells.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/shard/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST ?= build/mmp_top/synth/mmp_top.v
SHARD_NETLIST ?= build/mmp_shard/synth/mmp_shard.v
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_OPTIONS := --top fourstate_tb --timescale 1ns/1ps --threads $(FOURSTATE_THREADS) --seed $(FOURSTATE_SEED)

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-selftest

fourstate: fourstate-rtl fourstate-netlist

# A run passes on exit 0 together with the bench's closing line. The design's own assertions
# fail the run too, and in four states an assertion on an unknown value fails.
define simulate
	@mkdir -p $(FOURSTATE_BUILD)
	@echo "poppy sim, $(2), log in $(FOURSTATE_BUILD)/$(2).log"
	@$(POPPY) sim $(1) $(MACRO_MODELS) $(BENCH) $(SIM_OPTIONS) $(3) > $(FOURSTATE_BUILD)/$(2).log 2>&1; status=$$?; \
	  grep -E '^(fourstate|ERROR)' $(FOURSTATE_BUILD)/$(2).log | sed 's/^/$(2): /'; \
	  test $$status -eq 0 && grep -q '^fourstate: done, no control output unknown' $(FOURSTATE_BUILD)/$(2).log
	@echo "fourstate $(2): passed"
endef

fourstate-rtl:
	$(call simulate,$(RTL_SOURCES),rtl)

# the netlists start from X in every flop, with the kit's cell models and no timing. tck stays
# stopped, since the TAP's controller has no reset and its gates keep an unknown state unknown.
$(FOURSTATE_BUILD)/cells.v: tb/scan/cell_models.py
	@mkdir -p $(FOURSTATE_BUILD)
	$(PYTHON) tb/scan/cell_models.py --models $(CELL_MODELS) --out $@

ifneq ($(wildcard $(TOP_NETLIST)),)
fourstate-netlist: $(FOURSTATE_BUILD)/cells.v $(SHARD_NETLIST)
	$(call simulate,$(FOURSTATE_BUILD)/cells.v $(TOP_NETLIST) $(SHARD_NETLIST),netlist,-nospecify +tck_stopped)
else
fourstate-netlist:
	@echo "netlist: no $(TOP_NETLIST) yet, the netlist run is left out"
endif

# without the resets every control output must be reported unknown
fourstate-selftest:
	@mkdir -p $(FOURSTATE_BUILD)
	@$(POPPY) sim $(RTL_SOURCES) $(MACRO_MODELS) $(BENCH) $(SIM_OPTIONS) +skip_reset > $(FOURSTATE_BUILD)/selftest.log 2>&1; \
	  status=$$?; grep -E '^fourstate: ([0-9.]+ ns: |FAIL)' $(FOURSTATE_BUILD)/selftest.log | sed 's/^/selftest: /'; \
	  test $$status -ne 0 \
	    && grep -q 'fourstate: FAIL' $(FOURSTATE_BUILD)/selftest.log \
	    && grep -q 's0_fill_ready is unknown' $(FOURSTATE_BUILD)/selftest.log \
	    && grep -q 'axi_rvalid is unknown' $(FOURSTATE_BUILD)/selftest.log \
	    && grep -q 'tdo_en is x' $(FOURSTATE_BUILD)/selftest.log
	@echo "fourstate-selftest: the bench without resets reported the unknown outputs and failed"
