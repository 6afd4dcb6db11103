SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifndef CHAINS_LEFS
include scripts/check_chains.mk
endif

HANDOFF_BUILD ?= build/handoff
HANDOFF_SHARD_DEF ?= build/mmp_shard/final.def
HANDOFF_TOP_DEF ?= build/mmp_top/final.def
HANDOFF_SHARD_NETLIST ?= build/mmp_shard/views/mmp_shard.v
HANDOFF_TOP_NETLIST ?= build/mmp_top/final.v
HANDOFF_RUN ?=
HANDOFF_SIM ?= $(MAKE) --no-print-directory -f tools/sim.mk
HANDOFF_CHAINS := $(HANDOFF_BUILD)/chains
HANDOFF_BIST := $(HANDOFF_BUILD)/bist
HANDOFF_SELFTEST := $(HANDOFF_BUILD)/selftest
CHAIN_TABLE ?= doc/generated/chains.rst
BIST_MAP ?= doc/generated/bist_map.rst
HANDOFF_BIST_RUNS := \
  test=bist \
  test=bist_fault,bist_fault=u_shard1. \
  test=bist_fault,bist_fault=u_lookup.g_copy[1],bist_fault_index=61

.PHONY: handoff-chains handoff-bist-map handoff-bist handoff-selftest

# The shard's four segments in its own frame, then the 16 chains through the top with the shard's
# cells in the top's frame. The top's own cells are the top's part of the second.
handoff-chains:
	@mkdir -p $(HANDOFF_CHAINS)
	@rm -f $(HANDOFF_CHAINS)/*.tsv
	python3 scripts/chain_map.py --def $(HANDOFF_SHARD_DEF) --lef $(CHAINS_LEFS) \
	  --map $(HANDOFF_CHAINS)/mmp_shard_map.txt --export $(HANDOFF_CHAINS)/mmp_shard.tsv
	python3 scripts/chain_map.py --def $(HANDOFF_TOP_DEF) --shard-def $(HANDOFF_SHARD_DEF) --lef $(CHAINS_LEFS) \
	  --map $(HANDOFF_CHAINS)/mmp_top_map.txt --export $(HANDOFF_CHAINS)/chains.tsv
	awk -F'\t' 'NR <= 2 || $$4 == "top"' $(HANDOFF_CHAINS)/chains.tsv > $(HANDOFF_CHAINS)/mmp_top.tsv
	python3 scripts/chain_table.py --export $(HANDOFF_CHAINS)/chains.tsv --run "$(HANDOFF_RUN)" --out $(CHAIN_TABLE)

handoff-bist-map:
	python3 scripts/bist_map.py --out $(BIST_MAP)

# Every run goes on whatever the one before gave, and the target fails if one of them failed.
# The bench exits normally on BENCH FAIL, so the table is what judges a run. The macro lines of
# all runs are then held to the map traced in the RTL. Old logs are removed first, so that a run
# that never started cannot pass on them.
handoff-bist:
	@mkdir -p $(HANDOFF_BIST)
	@rm -f $(HANDOFF_BIST)/*.log $(HANDOFF_BIST)/*.txt
	@failed=0; \
	for run in $(HANDOFF_BIST_RUNS); do \
	  name=$${run//[,=\[\].]/_}; \
	  start=$$(date +%s); \
	  $(HANDOFF_SIM) bench-netlist NETLIST_RUN="$$run" NETLIST_LOG=$(HANDOFF_BIST)/$$name.log BENCH_DIR=$(HANDOFF_BIST) \
	    SHARD_FINAL_NETLIST=$(HANDOFF_SHARD_NETLIST) TOP_FINAL_NETLIST=$(HANDOFF_TOP_NETLIST) || failed=1; \
	  python3 scripts/bist_table.py --log $(HANDOFF_BIST)/$$name.log --run "$$run" --out $(HANDOFF_BIST)/$$name.txt \
	    | tee -a $(HANDOFF_BIST)/summary.txt || failed=1; \
	  echo "$$run: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_BIST)/summary.txt; \
	done; \
	python3 scripts/bist_map.py --log $(HANDOFF_BIST)/*.log | tee -a $(HANDOFF_BIST)/summary.txt || failed=1; \
	exit $$failed

# Each script must fail on a bad input: a shard DEF without its NETS section, a chain export with a
# short line, a bench log that names another instance for macro 0, and bench logs with an unparsed
# result line and with no BIST result.
define expect_fail
	@! $(1) > $(HANDOFF_SELFTEST)/out.txt 2>&1 || { echo "FAIL $(strip $(2)) passed on a bad input"; exit 1; }
	@cat $(HANDOFF_SELFTEST)/out.txt
	@grep -q '$(strip $(3))' $(HANDOFF_SELFTEST)/out.txt || { echo "FAIL $(strip $(2)) did not report: $(strip $(3))"; exit 1; }
endef

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@sed '/^NETS/,/^END NETS/d' $(CHAINS_BAD_CASE)/mmp_shard.def > $(HANDOFF_SELFTEST)/no_nets.def
	$(call expect_fail,python3 scripts/chain_map.py --def $(HANDOFF_SELFTEST)/no_nets.def --lef $(CHAINS_LEFS) \
	  --map $(HANDOFF_SELFTEST)/map.txt --export $(HANDOFF_SELFTEST)/map.tsv,chain_map.py,no NETS section)
	@printf '# chain map of a.def with b.def\nchain\tposition\tkind\tpartition\tcell\tmaster\tclock\tx_um\ty_um\thop_um\tnote\n0\t-\tport\ttop\tscan_in[0]\n' \
	  > $(HANDOFF_SELFTEST)/short.tsv
	$(call expect_fail,python3 scripts/chain_table.py --export $(HANDOFF_SELFTEST)/short.tsv --out $(HANDOFF_SELFTEST)/chains.rst,\
	  chain_table.py,short.tsv:3: unparsed line)
	@printf 'bist macro 0 dut.u_shard0.g_bank[0].u_bank.u_sram.u_macro: pass, first failing address 0, seeded 0\n' \
	  > $(HANDOFF_SELFTEST)/other_path.log
	$(call expect_fail,python3 scripts/bist_map.py --log $(HANDOFF_SELFTEST)/other_path.log,bist_map.py,\
	  macro 0 is u_shard0.g_bank\[0\].u_bank.u_sram.u_macro in the bench)
	@printf 'bist macro 0 dut.g_bank[0].u_bank.u_sram.u_macro: pass, first failing address 0, seeded 0\nbist macro 1 dut.g_bank[1].u_bank.u_sram.u_macro: pass\nBENCH PASS\n' \
	  > $(HANDOFF_SELFTEST)/unparsed.log
	$(call expect_fail,python3 scripts/bist_table.py --log $(HANDOFF_SELFTEST)/unparsed.log --out $(HANDOFF_SELFTEST)/unparsed.txt,\
	  bist_table.py,unparsed.log:2: unparsed result line)
	@printf 'bist: start\nBENCH PASS\n' > $(HANDOFF_SELFTEST)/no_result.log
	$(call expect_fail,python3 scripts/bist_table.py --log $(HANDOFF_SELFTEST)/no_result.log --out $(HANDOFF_SELFTEST)/no_result.txt,\
	  bist_table.py,no_result.log: no BIST result)
	@echo "handoff-selftest: every script failed on its bad input as expected"

# Constraints of every mode and corner as one plain file, with the port budgets' reference pins as
# the project's files resolve them on the routed layout at that corner, then each file against the
# project's own in fresh sessions of one corner. Sessions run side by side in a make of their own, which reads
# the flows' Liberty lists.
HANDOFF_LEVELS := mmp_shard mmp_top
HANDOFF_MODES := func shift capture bist
SDC_CORNERS := SS FF
SDC_SIDES := plain project
SDC_SESSIONS := $(HANDOFF_BUILD)/sdc_sessions
SDC_TABLE := $(HANDOFF_BUILD)/sdc_check.txt
SDC_SELFTEST := $(HANDOFF_SELFTEST)/sdc
SDC_TOLERANCE := 0.5
SDC_JOBS := 8
SDC_THREADS := 1
SDC_WRITES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  sdc-write/$(level)/$(mode)/$(corner))))
SDC_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(foreach side,$(SDC_SIDES),sdc-check/$(level)/$(mode)/$(corner)/$(side)))))
SDC_TABLE_ARGS = --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --corners $(SDC_CORNERS) --tolerance $(SDC_TOLERANCE)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-selftest handoff-sdc-gates

ifndef HANDOFF_SDC_FLOW

handoff-sdc handoff-sdc-check handoff-sdc-selftest handoff-sdc-gates:
	@$(MAKE) --no-print-directory -j $(SDC_JOBS) -f scripts/handoff.mk HANDOFF_SDC_FLOW=1 $@

else

include flow/shard/config.mk
SDC_LIBS_mmp_shard_SS := $(SS_LIB_FILES)
SDC_LIBS_mmp_shard_FF := $(FF_LIB_FILES)
include flow/top/config.mk
SDC_LIBS_mmp_top_SS := $(filter-out $(SHARD_SS_LIB),$(SS_LIB_FILES)) $(HANDOFF_BUILD)/mmp_shard/mmp_shard_SS.lib
SDC_LIBS_mmp_top_FF := $(filter-out $(SHARD_FF_LIB),$(FF_LIB_FILES)) $(HANDOFF_BUILD)/mmp_shard/mmp_shard_FF.lib

.SECONDARY:

sdc_part = $(word $(1),$(subst /, ,$*))
sdc_netlist = $(HANDOFF_BUILD)/$(1)/$(1).v
sdc_spef = $(HANDOFF_BUILD)/$(1)/$(1)_$(2).spef
sdc_file = $(if $(filter plain,$(3)),$(HANDOFF_BUILD)/$(1)/sdc/$(2)_$(4).sdc,constraints/$(1)/$(2).sdc)

# level, label, side, SDC, result
define sdc_session
( CHECK_DESIGN=$(strip $(1)) CHECK_LABEL="$(strip $(2))" CHECK_SIDE=$(strip $(3)) CHECK_SDC=$(strip $(4)) CHECK_RESULT=$(strip $(5)) \
  CHECK_NETLIST=$(call sdc_netlist,$(strip $(1))) CHECK_LIBS='$(SDC_LIBS_$(strip $(1))_$(lastword $(strip $(2))))' \
  CHECK_SPEF=$(call sdc_spef,$(strip $(1)),$(lastword $(strip $(2)))) \
  sta -threads $(SDC_THREADS) -no_splash -no_init -exit scripts/sdc_check.tcl > $(basename $(strip $(5))).log 2>&1; \
  status=$$?; cat $(strip $(5)) 2>/dev/null || tail -5 $(basename $(strip $(5))).log; exit $$status )
endef

handoff-sdc:
	@mkdir -p $(SDC_SESSIONS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/sdc)
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/sdc/*.sdc) $(SDC_SESSIONS)/arrivals_*
	@$(MAKE) --no-print-directory -f scripts/handoff.mk HANDOFF_SDC_FLOW=1 $(SDC_WRITES)
	@$(foreach level,$(HANDOFF_LEVELS),python3 scripts/shift_gates.py --netlist $(call sdc_netlist,$(level)) \
	  --out $(HANDOFF_BUILD)/$(level)/sdc/shift_gates.sdc &&) true

# clock arrivals of the registers under the project's mode file, one corner a session
sdc-arrivals/%:
	@ARRIVALS_DESIGN=$(call sdc_part,1) ARRIVALS_SDC=constraints/$(call sdc_part,1)/$(call sdc_part,2).sdc \
	  ARRIVALS_NETLIST=$(call sdc_netlist,$(call sdc_part,1)) ARRIVALS_LIBS='$(SDC_LIBS_$(call sdc_part,1)_$(call sdc_part,3))' \
	  ARRIVALS_SPEF=$(call sdc_spef,$(call sdc_part,1),$(call sdc_part,3)) \
	  ARRIVALS_OUT=$(SDC_SESSIONS)/arrivals_$(subst /,_,$*).txt \
	  sta -threads $(SDC_THREADS) -no_splash -no_init -exit scripts/clock_arrivals.tcl \
	  > $(SDC_SESSIONS)/arrivals_$(subst /,_,$*).log 2>&1 \
	  || { tail -5 $(SDC_SESSIONS)/arrivals_$(subst /,_,$*).log; exit 1; }

sdc-write/%: sdc-arrivals/%
	@SDC_DESIGN=$(call sdc_part,1) SDC_CORNER=$(call sdc_part,3) SDC_MODE_FILE=constraints/$(call sdc_part,1)/$(call sdc_part,2).sdc \
	  SDC_ARRIVALS=$(SDC_SESSIONS)/arrivals_$(subst /,_,$*).txt \
	  SDC_OUT=$(call sdc_file,$(call sdc_part,1),$(call sdc_part,2),plain,$(call sdc_part,3)) tclsh scripts/plain_sdc.tcl

# Every session runs whatever the others gave, and the table judges them all.
handoff-sdc-check:
	@mkdir -p $(SDC_SESSIONS)
	@rm -f $(SDC_SESSIONS)/*_plain.* $(SDC_SESSIONS)/*_project.* $(SDC_TABLE)
	@$(MAKE) --no-print-directory -k -f scripts/handoff.mk HANDOFF_SDC_FLOW=1 $(SDC_CHECKS) > $(SDC_SESSIONS)/checks.log 2>&1; \
	  status=$$?; \
	  python3 scripts/sdc_table.py --results $(SDC_SESSIONS) $(SDC_TABLE_ARGS) --run "$(HANDOFF_RUN)" --out $(SDC_TABLE) || status=1; \
	  exit $$status

sdc-check/%:
	@$(call sdc_session,$(call sdc_part,1),$(call sdc_part,2) $(call sdc_part,3),$(call sdc_part,4),\
	  $(call sdc_file,$(call sdc_part,1),$(call sdc_part,2),$(call sdc_part,4),$(call sdc_part,3)),\
	  $(SDC_SESSIONS)/$(call sdc_part,1)_$(call sdc_part,2)_$(call sdc_part,3)_$(call sdc_part,4).txt)

# OpenSTA passes no edge through a clock gate whose SE the shift file holds at 1, so the registers
# behind the gates are untimed in shift there. Each level and corner is timed again with the gates
# opened by shift_gates.sdc, and must leave no endpoint unconstrained and no negative slack.
SDC_GATES := $(HANDOFF_BUILD)/sdc_gates.txt
SDC_GATE_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(SDC_CORNERS),sdc-gates/$(level)/$(corner)))

# level, corner, shift file, gates file, result
define gates_session
( CHECK_DESIGN=$(strip $(1)) CHECK_LABEL="shift $(strip $(2))" CHECK_SDC=$(strip $(3)) CHECK_GATES=$(strip $(4)) \
  CHECK_RESULT=$(strip $(5)) CHECK_NETLIST=$(call sdc_netlist,$(strip $(1))) CHECK_LIBS='$(SDC_LIBS_$(strip $(1))_$(strip $(2)))' \
  CHECK_SPEF=$(call sdc_spef,$(strip $(1)),$(strip $(2))) \
  sta -threads $(SDC_THREADS) -no_splash -no_init -exit scripts/shift_gates.tcl > $(basename $(strip $(5))).log 2>&1; \
  status=$$?; cat $(strip $(5)) 2>/dev/null || tail -5 $(basename $(strip $(5))).log; exit $$status )
endef

handoff-sdc-gates:
	@rm -f $(SDC_SESSIONS)/*_gates.* $(SDC_GATES)
	@$(MAKE) --no-print-directory -k -f scripts/handoff.mk HANDOFF_SDC_FLOW=1 $(SDC_GATE_CHECKS) > $(SDC_SESSIONS)/gates.log 2>&1; \
	  status=$$?; \
	  for check in $(SDC_GATE_CHECKS); do \
	    file=$(SDC_SESSIONS)/$$(echo $${check#sdc-gates/} | tr / _)_gates.txt; \
	    cat $$file >> $(SDC_GATES) 2>/dev/null || { echo "FAIL $$check: no result" >> $(SDC_GATES); status=1; }; \
	  done; \
	  cat $(SDC_GATES); exit $$status

sdc-gates/%:
	@$(call gates_session,$(call sdc_part,1),$(call sdc_part,2),$(call sdc_file,$(call sdc_part,1),shift,plain,$(call sdc_part,2)),\
	  $(HANDOFF_BUILD)/$(call sdc_part,1)/sdc/shift_gates.sdc,$(SDC_SESSIONS)/$(call sdc_part,1)_$(call sdc_part,2)_gates.txt)

# The check must fail on a shard file without purge_ready's budget and on one whose SRAM derate
# names a lib cell that does not exist, and the table on a slack 0.6 ps off and on a missing session.
SDC_SELFTEST_FILE := $(call sdc_file,mmp_shard,func,plain,SS)

handoff-sdc-selftest:
	@mkdir -p $(SDC_SELFTEST) $(HANDOFF_SELFTEST)
	@sed 's/ purge_ready}/}/' $(SDC_SELFTEST_FILE) > $(SDC_SELFTEST)/no_budget.sdc
	@! cmp -s $(SDC_SELFTEST_FILE) $(SDC_SELFTEST)/no_budget.sdc
	$(call expect_fail,$(call sdc_session,mmp_shard,func SS,plain,$(SDC_SELFTEST)/no_budget.sdc,$(SDC_SELFTEST)/no_budget.txt),\
	  sdc_check.tcl,FAIL input purge_ready has no input delay)
	@sed 's|\*/fakeram7_64x256|*/fakeram7_64x255|' $(SDC_SELFTEST_FILE) > $(SDC_SELFTEST)/unmatched.sdc
	@! cmp -s $(SDC_SELFTEST_FILE) $(SDC_SELFTEST)/unmatched.sdc
	$(call expect_fail,$(call sdc_session,mmp_shard,func SS,plain,$(SDC_SELFTEST)/unmatched.sdc,$(SDC_SELFTEST)/unmatched.txt),\
	  sdc_check.tcl,get_lib_cells \*/fakeram7_64x255 matches nothing)
	@rm -rf $(SDC_SELFTEST)/table && mkdir -p $(SDC_SELFTEST)/table
	@printf '# fake\nunconstrained endpoints: 0\nsetup 10.000\nhold 20.000\nPASS func SS\n' > $(SDC_SELFTEST)/table/mmp_shard_func_SS_project.txt
	@printf '# fake\nunconstrained endpoints: 0\nsetup 10.600\nhold 20.000\nPASS func SS\n' > $(SDC_SELFTEST)/table/mmp_shard_func_SS_plain.txt
	$(call expect_fail,python3 scripts/sdc_table.py --results $(SDC_SELFTEST)/table --levels mmp_shard --modes func \
	  --corners SS --out $(SDC_SELFTEST)/table/off.txt,sdc_table.py,FAIL mmp_shard func SS: setup differs by +0.600 ps)
	$(call expect_fail,python3 scripts/sdc_table.py --results $(SDC_SELFTEST)/table --levels mmp_shard --modes func \
	  --corners SS FF --out $(SDC_SELFTEST)/table/missing.txt,sdc_table.py,FAIL mmp_shard func FF: plain: no result)
	@sed '/^create_clock/d' $(call sdc_file,mmp_shard,shift,plain,SS) > $(SDC_SELFTEST)/no_clock.sdc
	@! cmp -s $(call sdc_file,mmp_shard,shift,plain,SS) $(SDC_SELFTEST)/no_clock.sdc
	$(call expect_fail,$(call gates_session,mmp_shard,SS,$(SDC_SELFTEST)/no_clock.sdc,$(HANDOFF_BUILD)/mmp_shard/sdc/shift_gates.sdc,\
	  $(SDC_SELFTEST)/no_clock.txt),shift_gates.tcl,endpoints stay unconstrained with the gates open)
	@grep -v 'ICGx' $(call sdc_netlist,mmp_shard) > $(SDC_SELFTEST)/no_gates.v
	$(call expect_fail,python3 scripts/shift_gates.py --netlist $(SDC_SELFTEST)/no_gates.v --out $(SDC_SELFTEST)/no_gates.sdc,\
	  shift_gates.py,no ICGx\* cell)
	@echo "handoff-sdc-selftest: the check and the table failed on every bad input as expected"

endif
