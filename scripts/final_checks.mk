SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FINAL_BUILD := build/final_checks
SHARD_FINAL_DEF ?= build/mmp_shard/final.def
TOP_FINAL_DEF ?= build/mmp_top/final.def
FINAL_PARTS := final-chains final-floorplan final-shift-sim final-cell-reports final-spares
FINAL_SELFTESTS := $(addsuffix -selftest,$(FINAL_PARTS))
SUBMAKE := $(MAKE) --no-print-directory

.PHONY: final-checks final-checks-selftest $(FINAL_PARTS) $(FINAL_SELFTESTS)

# every part runs whatever the others gave, and the target fails if one of them failed
define run_parts
	@mkdir -p $(FINAL_BUILD)
	@failed=; for part in $(1); do \
	  echo "== $$part"; \
	  $(SUBMAKE) -f scripts/final_checks.mk $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: passed"
endef

final-checks:
	$(call run_parts,$(FINAL_PARTS))

final-checks-selftest:
	$(call run_parts,$(FINAL_SELFTESTS))

# chain map of the routed shard alone, then of the 16 chains through the routed top. The summaries
# go where the shift simulation reads them, and old ones are removed so that a failed map leaves none.
final-chains:
	@mkdir -p $(FINAL_BUILD)
	@rm -f $(FINAL_BUILD)/shard/chains.tsv $(FINAL_BUILD)/top/chains.tsv
	@$(SUBMAKE) -f scripts/check_chains.mk check-chains CHAINS_OUT=$(FINAL_BUILD) \
	  SHARD_STITCHED_DEF=$(SHARD_FINAL_DEF) TOP_STITCHED_DEF=$(TOP_FINAL_DEF) | tee $(FINAL_BUILD)/chains.txt

final-chains-selftest:
	@$(SUBMAKE) -f scripts/check_chains.mk check-chains-selftest CHAINS_OUT=$(FINAL_BUILD)

# The routed DEFs get the placed checks, with their signal wiring held to the routing layers and
# kept out of the keep-out. The shard's utilization is only reported (see the check).
final-floorplan:
	@mkdir -p $(FINAL_BUILD)
	@$(SUBMAKE) -f scripts/check_floorplan.mk check-floorplan FLOORPLAN_STAGE=routed \
	  SHARD_PLACED_DEF=$(SHARD_FINAL_DEF) TOP_PLACED_DEF=$(TOP_FINAL_DEF) | tee $(FINAL_BUILD)/floorplan.txt

final-floorplan-selftest:
	@$(SUBMAKE) -f scripts/check_floorplan.mk check-floorplan-selftest check-floorplan-routed-selftest \
	  FLOORPLAN_SELFTEST_OUT=$(FINAL_BUILD)/floorplan_selftest.txt

final-shift-sim final-shift-sim-selftest final-cell-reports final-cell-reports-selftest:
	@$(SUBMAKE) -f tools/scan.mk $@ FINAL_BUILD=$(FINAL_BUILD)

# spare clusters of both routed levels: kinds, area, reach and ties
final-spares:
	@$(SUBMAKE) -f scripts/spares.mk spare-report spare-picture SHARD_SPARE_DEF=$(SHARD_FINAL_DEF) TOP_SPARE_DEF=$(TOP_FINAL_DEF) \
	  SPARE_OUT=$(FINAL_BUILD)/spares

final-spares-selftest:
	@$(SUBMAKE) -f scripts/spares.mk spare-report-selftest SPARE_OUT=$(FINAL_BUILD)/spares
