SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF ?= signoff
LEVELS := mmp_shard mmp_top

.PHONY: all ci ci-function ci-flow shard shard-views top early check-floorplan selftests \
        function model unit scan-check signoff signoff-shard signoff-top handoff clean

all: top

# layout of each level, synthesis to placement
shard:
	$(MAKE) -f tools/flow.mk place views

top: shard
	$(MAKE) -f tools/top.mk top-place

# constraints and taps of each placed level, before routing
early: top
	$(SIGNOFF) run signoff/mmp_shard.toml --early build/mmp_shard/repair.def
	$(SIGNOFF) run signoff/mmp_top.toml --early build/mmp_top/repair.def

check-floorplan: top
	$(MAKE) -f scripts/check_floorplan.mk check-floorplan

# each own check is seen to fail on a bad input
selftests:
	$(MAKE) -f scripts/check_floorplan.mk check-floorplan-selftest
	$(MAKE) -f scripts/check_chains.mk check-chains-selftest

# testbench and mutants at both levels, from the sources alone
function:
	$(SIGNOFF) run signoff/mmp_shard.toml --only lock,design,bench,mutants --out build/signoff/function_mmp_shard
	$(SIGNOFF) run signoff/mmp_top.toml --only lock,design,bench,mutants --out build/signoff/function_mmp_top

unit:
	$(MAKE) -C tb/unit all

model:
	$(MAKE) -C model model

# what CI runs: the function checks beside the flow, then the placed checks
ci:
	$(MAKE) selftests
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) check-floorplan
	$(SIGNOFF) run signoff/mmp_shard.toml --early build/mmp_shard/repair.def
	$(SIGNOFF) run signoff/mmp_top.toml --early build/mmp_top/repair.def

ci-function: function

ci-flow: top

clean:
	rm -rf build/mmp_shard build/mmp_top build/signoff build/scan build/model build/bench build/unit
