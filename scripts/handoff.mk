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
