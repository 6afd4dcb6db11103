include scripts/check_chains.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LAYPNR ?= laypnr
POPPY ?= poppy
SCAN_BUILD := build/scan
SCAN_THREADS := 4
SHARD_GLOBAL_PLACE ?= build/mmp_shard/global_place.odb
TOP_GLOBAL_PLACE ?= build/mmp_top/global_place.odb
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))
SCAN_SCRIPTS := flow/scan/stitch_run.tcl flow/scan/chains.tcl

.PHONY: scan-stitch scan-stitch-check scan-shift-sim scan-shift-sim-selftest final-shift-sim final-shift-sim-selftest \
        final-cell-reports final-cell-reports-selftest

# stitch copies of the flows' global placements, legalize them as detailed placement will and
# write DEF and netlist. the flows' own databases are only read.
$(SCAN_BUILD)/%/legal.def: $(SCAN_SCRIPTS) flow/scan/stitch_%.tcl
	@mkdir -p $(SCAN_BUILD)/$*
	cp $(if $(filter top,$*),$(TOP_GLOBAL_PLACE),$(SHARD_GLOBAL_PLACE)) $(SCAN_BUILD)/$*/global_place.odb
	SCAN_LEVEL=$* SCAN_LEGALIZE=1 SCAN_DB_IN=$(SCAN_BUILD)/$*/global_place.odb SCAN_DB_OUT=$(SCAN_BUILD)/$*/legal.odb \
	  SCAN_REPORT=$(SCAN_BUILD)/$*/stitch.rpt \
	  $(LAYPNR) -threads $(SCAN_THREADS) -no_init -exit flow/scan/stitch_run.tcl > $(SCAN_BUILD)/$*/stitch.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/$*/stitch.log; exit 1; }
	@grep '^scan:' $(SCAN_BUILD)/$*/stitch.log

$(SCAN_BUILD)/shard/legal.def: $(SHARD_GLOBAL_PLACE)
$(SCAN_BUILD)/top/legal.def: $(TOP_GLOBAL_PLACE)

scan-stitch: $(SCAN_BUILD)/shard/legal.def $(SCAN_BUILD)/top/legal.def

scan-stitch-check: scan-stitch
	@$(MAKE) --no-print-directory -f tools/scan.mk check-chains \
	  SHARD_STITCHED_DEF=$(SCAN_BUILD)/shard/legal.def TOP_STITCHED_DEF=$(SCAN_BUILD)/top/legal.def CHAINS_OUT=$(SCAN_BUILD)

# shift through every chain of a netlist; the lengths and inversions come from the chain map
SHARD_NETLIST ?= $(SCAN_BUILD)/shard/legal.v
TOP_NETLIST ?= $(SCAN_BUILD)/top/legal.v
SHARD_CHAINS ?= $(SCAN_BUILD)/shard/chains.tsv
TOP_CHAINS ?= $(SCAN_BUILD)/top/chains.tsv
SIM_DIR := $(SCAN_BUILD)/sim
SIM_OPTIONS := -nospecify --timescale 1ns/10ps --threads $(SCAN_THREADS)

$(SIM_DIR)/cells.v: tb/scan/cell_models.py
	@mkdir -p $(SIM_DIR)
	python3 tb/scan/cell_models.py --models $(CELL_MODELS) --out $@

define shard_sim
$(POPPY) sim $(SIM_DIR)/cells.v $(SHARD_NETLIST) $(MACRO_MODELS) tb/scan/scan_shift_check.sv tb/scan/scan_shift_shard_tb.sv \
  --top scan_shift_shard_tb $(SIM_OPTIONS) +chains=$(1)
endef

# the top starts from random flop states, because its TAP leaves reset by TMS alone and stays
# unknown from an unknown start in a four-state run.
define top_sim
$(POPPY) sim $(SIM_DIR)/cells.v $(TOP_NETLIST) $(SHARD_NETLIST) $(MACRO_MODELS) tb/scan/scan_shift_check.sv \
  tb/scan/scan_shift_top_tb.sv --top scan_shift_top_tb $(SIM_OPTIONS) -initreg random:1 +chains=$(1)
endef

scan-shift-sim: $(SIM_DIR)/cells.v
	$(call shard_sim,$(SHARD_CHAINS)) > $(SIM_DIR)/shard.log 2>&1 || { tail -20 $(SIM_DIR)/shard.log; exit 1; }
	@grep -E '^(chain|scan shift)' $(SIM_DIR)/shard.log
	$(call top_sim,$(TOP_CHAINS)) > $(SIM_DIR)/top.log 2>&1 || { tail -30 $(SIM_DIR)/top.log; exit 1; }
	@grep -E '^(test_mode|chain|scan shift)' $(SIM_DIR)/top.log

# a chain summary with chain 1 one flop too long and chain 2's inversion flipped must fail on both
scan-shift-sim-selftest: $(SIM_DIR)/cells.v
	awk 'BEGIN { OFS = "\t" } $$1 == 1 { $$2 += 1 } $$1 == 2 { $$3 = 1 - $$3 } { print }' $(SHARD_CHAINS) > $(SIM_DIR)/chains_bad.tsv
	@$(call shard_sim,$(SIM_DIR)/chains_bad.tsv) > $(SIM_DIR)/selftest.log 2>&1; \
	status=$$?; grep -E '^(chain|scan shift)|failed' $(SIM_DIR)/selftest.log; \
	test $$status -ne 0 && grep -q 'scan shift failed on chain 1' $(SIM_DIR)/selftest.log \
	  && grep -q 'scan shift failed on chain 2' $(SIM_DIR)/selftest.log \
	  && ! grep -q 'scan shift failed on chain [03]' $(SIM_DIR)/selftest.log
	@echo "scan-shift-sim-selftest: the bench failed on chains 1 and 2 as expected"

# routed levels: the shift through the final netlists with the summaries of the final chain map,
# and the clock and cell reports of the final stage
FINAL_BUILD ?= build/final_checks
SHARD_FINAL_NETLIST ?= build/mmp_shard/views/mmp_shard.v
TOP_FINAL_NETLIST ?= build/mmp_top/final.v
SHARD_FINAL_ODB ?= build/mmp_shard/final.odb
TOP_FINAL_ODB := build/mmp_top/final.odb
FINAL_SIM := $(MAKE) --no-print-directory -f tools/scan.mk SCAN_BUILD=$(FINAL_BUILD) \
  SHARD_NETLIST=$(SHARD_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST)
inputs = @for file in $(1); do test -s $$file || { echo "FAIL missing input $$file"; exit 1; }; done

final-shift-sim:
	$(call inputs,$(SHARD_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(FINAL_BUILD)/shard/chains.tsv $(FINAL_BUILD)/top/chains.tsv)
	@$(FINAL_SIM) scan-shift-sim

final-shift-sim-selftest:
	$(call inputs,$(SHARD_FINAL_NETLIST) $(FINAL_BUILD)/shard/chains.tsv)
	@$(FINAL_SIM) scan-shift-sim-selftest

# The shard's report extracts the wires beside its layout, so it reads the routed shard through a
# link in FINAL_BUILD. The top's target would rebuild a stage whose inputs have changed, and -o
# keeps make off them, so the routed top is only read.
SHARD_REPORT = $(MAKE) --no-print-directory -f tools/flow.mk cell_report REPORT_SOURCE=final \
  LAYPNR="$(LAYPNR) -threads $(SCAN_THREADS)" BUILD=$(1)
TOP_REPORT = $(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 top-clock-report -o $(TOP_FINAL_ODB) \
  CLOCK_REPORT_SOURCE=final REPORTS=$(1) LOGS=$(1)

final-cell-reports:
	$(call inputs,$(SHARD_FINAL_ODB) $(TOP_FINAL_ODB) $(basename $(TOP_FINAL_ODB)).spef)
	@mkdir -p $(FINAL_BUILD)/shard $(FINAL_BUILD)/top
	@ln -sfn $(abspath $(SHARD_FINAL_ODB)) $(FINAL_BUILD)/shard/final.odb
	@rm -f $(FINAL_BUILD)/shard/reports/final_*.txt $(FINAL_BUILD)/top/clock_final.txt
	@status=0; \
	$(call SHARD_REPORT,$(FINAL_BUILD)/shard) REPORT_PARASITICS=extract || status=1; \
	$(call TOP_REPORT,$(FINAL_BUILD)/top) || status=1; \
	exit $$status

# limits below the figures must fail: hold-buffer area and SLVT share in the shard at FF, and
# those two and the eight shard offsets at the top
final-cell-reports-selftest:
	$(call inputs,$(SHARD_FINAL_ODB) $(TOP_FINAL_ODB) $(basename $(TOP_FINAL_ODB)).spef)
	@mkdir -p $(FINAL_BUILD)/selftest/shard
	@ln -sfn $(abspath $(SHARD_FINAL_ODB)) $(FINAL_BUILD)/selftest/shard/final.odb
	@! $(call SHARD_REPORT,$(FINAL_BUILD)/selftest/shard) REPORT_CORNERS=FF MAX_HOLD_BUFFER_PCT=0 MAX_SLVT_PCT=0 \
	  > $(FINAL_BUILD)/selftest/shard.txt 2>&1
	@grep '^FAIL' $(FINAL_BUILD)/selftest/shard.txt
	@grep -q '^FAIL hold-buffer area .* is not under 0%' $(FINAL_BUILD)/selftest/shard.txt \
	  && grep -q '^FAIL SLVT share .* is over 0%' $(FINAL_BUILD)/selftest/shard.txt
	@! $(call TOP_REPORT,$(FINAL_BUILD)/selftest) CLOCK_OFFSET_LIMIT=0 MAX_HOLD_BUFFER_PCT=0 MAX_SLVT_PCT=0 \
	  > $(FINAL_BUILD)/selftest/top.txt 2>&1
	@grep '^FAIL' $(FINAL_BUILD)/selftest/top.txt
	@test "$$(grep -c '^FAIL u_shard[0-3] port registers' $(FINAL_BUILD)/selftest/top.txt)" -eq 8 \
	  && grep -q '^FAIL hold buffers' $(FINAL_BUILD)/selftest/top.txt \
	  && grep -q '^FAIL SLVT cells' $(FINAL_BUILD)/selftest/top.txt
	@echo "final-cell-reports-selftest: both reports failed on the lowered limits as expected"
