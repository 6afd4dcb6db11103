SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF ?= signoff
LEVELS := mmp_shard mmp_top

.PHONY: all ci shard top early routed bumps handoff check-floorplan selftests equivalence \
        fourstate function model unit clean signoff signoff-checks release-base

all: top

include scripts/handoff.mk

# layout of each level, synthesis to GDS; the top reads the routed shard's views
shard:
	$(MAKE) -f tools/flow.mk final

top: shard release-base-shard
	$(MAKE) -f tools/top.mk top-route top-gds

# Release 1.1 (run 618), rebuilt by its own commit's make in a worktree: the start of each level's
# [frozen] check. Its routed DEFs must carry run 610's checksums.
RELEASE_BASE_COMMIT := 00c477c
RELEASE_BASE := build/release-1.1
# The top synthesizes against release 1.1's shard views, so its shard is built first.
.PHONY: release-base-shard release-base-worktree
# A worktree whose checkout was laid anew (its .git names a gone repository) is added again,
# keeping its build folder, whose stages rerun only where their inputs' content changed.
release-base-worktree:
	@if ! { test -e $(RELEASE_BASE)/.git && git -C $(RELEASE_BASE) rev-parse --git-dir >/dev/null 2>&1; }; then \
	  if [ -d $(RELEASE_BASE) ]; then rm -rf $(RELEASE_BASE).stale; mv $(RELEASE_BASE) $(RELEASE_BASE).stale; fi; \
	  git worktree prune; \
	  git worktree add --detach $(RELEASE_BASE) $(RELEASE_BASE_COMMIT); \
	  if [ -d $(RELEASE_BASE).stale/build ]; then mv $(RELEASE_BASE).stale/build $(RELEASE_BASE)/build; fi; \
	  rm -rf $(RELEASE_BASE).stale; \
	fi
	test "$$(git -C $(RELEASE_BASE) rev-parse --short=7 HEAD)" = $(RELEASE_BASE_COMMIT)

release-base-shard: release-base-worktree
	$(MAKE) -C $(RELEASE_BASE) shard
	cd $(RELEASE_BASE) && md5sum -c $(CURDIR)/flow/release-1.1.md5 --ignore-missing | grep mmp_shard

release-base: release-base-shard
	$(MAKE) -C $(RELEASE_BASE) top
	cd $(RELEASE_BASE) && md5sum -c $(CURDIR)/flow/release-1.1.md5

# the pin tables that both levels' pin stages place, made again from release 1.1's routed DEFs
.PHONY: release-pins
release-pins: release-base
	python3 scripts/release_pins.py --def $(RELEASE_BASE)/build/mmp_shard/final.def \
	  --source "release 1.1's routed shard (commit $(RELEASE_BASE_COMMIT))" --out flow/shard/release-1.1-pins.txt
	python3 scripts/release_pins.py --def $(RELEASE_BASE)/build/mmp_top/final.def \
	  --source "release 1.1's routed top (commit $(RELEASE_BASE_COMMIT))" --out flow/top/release-1.1-pins.txt

# constraints and taps of each placed level, before routing
early: top
	$(SIGNOFF) run signoff/mmp_shard.toml --early build/mmp_shard/repair.def --out build/signoff/early_mmp_shard
	$(SIGNOFF) run signoff/mmp_top.toml --early build/mmp_top/repair.def --out build/signoff/early_mmp_top

# the routed levels: macros, supplies, routing and slack, with signoff/pending's rows; the constraints are checked by the early runs
ROUTED_CHECKS := macros,grid,routing,slack
routed: top
	$(SIGNOFF) run signoff/mmp_shard.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/routed_mmp_shard
	$(SIGNOFF) run signoff/mmp_top.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/routed_mmp_top

# hand-off of each level: GDS, abstract, timing views and parasitics at SS, TT and FF, netlist and
# the constraints of every mode; the top's views are held to its layout. Then the chain map, the
# BIST result of the final netlists, and the mode files written plain and timed against the
# project's own.
handoff: top
	@mkdir -p build/handoff/mmp_shard build/handoff/mmp_top
	$(MAKE) -f tools/top.mk top-views top-views-compare top-views-selftest
	cp build/mmp_shard/views/mmp_shard.{gds,lef,v} build/mmp_shard/views/mmp_shard_{SS,TT,FF}.{lib,spef} \
	  build/handoff/mmp_shard/
	cp build/mmp_top/final.gds build/handoff/mmp_top/mmp_top.gds
	cp build/mmp_top/final.v build/handoff/mmp_top/mmp_top.v
	cp build/mmp_top/views/mmp_top.lef build/mmp_top/views/mmp_top_{SS,TT,FF}.{lib,spef} build/handoff/mmp_top/
	$(MAKE) -f scripts/handoff.mk handoff-chains handoff-bist handoff-selftest
	$(MAKE) -f scripts/handoff.mk handoff-sdc handoff-sdc-check handoff-sdc-gates handoff-sdc-selftest

# the bumps that the top's sign-off reads are those of its power grid
BUMPS_CHECK = $(MAKE) -j1 -f tools/top.mk top-bumps && cmp build/mmp_top/power_sources.toml signoff/mmp_top.bumps.toml
bumps: top
	$(BUMPS_CHECK)

check-floorplan: top
	$(MAKE) -f scripts/check_floorplan.mk check-floorplan

# each own check is seen to fail on a bad input
selftests: margins-selftest
	$(MAKE) -f scripts/check_floorplan.mk check-floorplan-selftest check-floorplan-routed-selftest
	$(MAKE) -f scripts/check_chains.mk check-chains-selftest

# a top at release 1.1's slack must miss the setup margin
.PHONY: margins-selftest
margins-selftest:
	@mkdir -p build
	@! python3 scripts/margins.py tests/cases/margins_short.json > build/margins_selftest.txt
	@grep '^FAIL mmp_top: setup in func at SS is +1.2 ps' build/margins_selftest.txt
	@echo "margins-selftest: a setup slack of 1.2 ps failed as expected"

# testbench, coverage and mutants at both levels, from the sources alone
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
function:
	$(SIGNOFF) run signoff/mmp_shard.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_mmp_shard
	$(SIGNOFF) run signoff/mmp_top.toml --only $(FUNCTION_CHECKS) --out build/signoff/function_mmp_top

unit:
	$(MAKE) -C tb/unit all

model:
	$(MAKE) -C model model

# equivalence of each level's last flow netlist to the RTL
equivalence: top
	$(MAKE) -f tools/equivalence.mk equivalence equivalence-selftest

fourstate:
	$(MAKE) -f tools/fourstate.mk fourstate

# A step's verdict, start and length go to a list, so that steps run side by side can be read
# afterwards. Arguments: command, name, list.
RUN_STEP = @mkdir -p $(dir $(3)); start=$$(date +%s); $(1); status=$$?; \
  echo "$(2) $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) from $$(date -u -d @$$start +%H:%M:%S), $$(( $$(date +%s) - start )) s" >> $(3); \
  exit $$status

# what CI runs: the function checks beside the flow, and each check of a laid-out level as soon
# as its level is built
CI_TIMES := build/ci_times.txt
# steps off the critical path run at a lower priority, so that the flows keep their cores
CI_BACKGROUND := nice -n 10
CI_STEPS := ci-function ci-unit ci-routed-shard ci-early-shard ci-routed-top ci-early-top ci-floorplan ci-chains \
            ci-bumps ci-equivalence ci-fourstate
.PHONY: ci-shard ci-release-shard ci-top $(CI_STEPS)

ci:
	@mkdir -p build; rm -f $(CI_TIMES)
	$(call RUN_STEP,$(MAKE) selftests,selftests,$(CI_TIMES))
	@$(MAKE) -k -j 12 $(CI_STEPS); status=$$?; sort -k4 $(CI_TIMES); exit $$status

ci-function:
	$(call RUN_STEP,$(CI_BACKGROUND) $(MAKE) -j1 function,function,$(CI_TIMES))

# lint, synthesis read and unit benches of the wrappers, BIST controllers and TAP
ci-unit:
	$(call RUN_STEP,$(CI_BACKGROUND) $(MAKE) -j1 unit,unit,$(CI_TIMES))

ci-shard:
	$(call RUN_STEP,$(MAKE) -j1 -f tools/flow.mk final,flow-shard,$(CI_TIMES))

ci-release-shard:
	$(call RUN_STEP,$(MAKE) -j1 release-base-shard,release-shard,$(CI_TIMES))

ci-top: ci-shard ci-release-shard
	$(call RUN_STEP,$(MAKE) -j1 -f tools/top.mk top-route top-gds,flow-top,$(CI_TIMES))

ci-routed-shard: ci-shard
	$(call RUN_STEP,$(CI_BACKGROUND) $(SIGNOFF) run signoff/mmp_shard.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/routed_mmp_shard,routed-shard,$(CI_TIMES))

ci-early-shard: ci-shard
	$(call RUN_STEP,$(CI_BACKGROUND) $(SIGNOFF) run signoff/mmp_shard.toml --early build/mmp_shard/repair.def --out build/signoff/early_mmp_shard,early-shard,$(CI_TIMES))

ci-routed-top: ci-top
	$(call RUN_STEP,$(SIGNOFF) run signoff/mmp_top.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/routed_mmp_top,routed-top,$(CI_TIMES))

ci-early-top: ci-top
	$(call RUN_STEP,$(SIGNOFF) run signoff/mmp_top.toml --early build/mmp_top/repair.def --out build/signoff/early_mmp_top,early-top,$(CI_TIMES))

ci-floorplan: ci-top
	$(call RUN_STEP,$(MAKE) -j1 -f scripts/check_floorplan.mk check-floorplan,floorplan,$(CI_TIMES))

# the chain map of both routed levels: balance, hops, lockup latches and spares off the chains
ci-chains: ci-top
	$(call RUN_STEP,$(MAKE) -j1 -f scripts/check_chains.mk check-chains SHARD_STITCHED_DEF=build/mmp_shard/final.def \
	  TOP_STITCHED_DEF=build/mmp_top/final.def CHAINS_OUT=build/ci_chains,chains,$(CI_TIMES))

ci-bumps: ci-top
	$(call RUN_STEP,$(BUMPS_CHECK),bumps,$(CI_TIMES))

ci-equivalence: ci-top
	$(call RUN_STEP,$(MAKE) -j1 -f tools/equivalence.mk equivalence equivalence-selftest,equivalence,$(CI_TIMES))

ci-fourstate: ci-top
	$(call RUN_STEP,$(MAKE) -j1 -f tools/fourstate.mk fourstate,fourstate,$(CI_TIMES))

# Sign-off from a clean rebuild: every level to GDS and its hand-off views, then the whole
# sign-off of the shard and, on its pass, of the top. The BIST power configurations, the
# equivalence proofs and the project's own checks on the final layouts run beside them. Every
# step runs whatever the others gave, and the target fails if one failed.
SIGNOFF_RUNS := build/signoff
SIGNOFF_TIMES := $(SIGNOFF_RUNS)/steps.txt
SIGNOFF_THREADS := 8
# --release applies the release bars to both whole runs (make signoff SIGNOFF_FLAGS=--release)
SIGNOFF_FLAGS ?=
POWER_CHECKS := power,ir
SIGNOFF_STEPS := signoff-shard signoff-top signoff-shard-bist signoff-top-bist signoff-bumps \
                 signoff-equivalence signoff-fourstate signoff-final-checks signoff-flat-timing signoff-margins
.PHONY: $(SIGNOFF_STEPS)

signoff:
	$(MAKE) clean
	$(MAKE) release-base
	$(MAKE) top handoff
	$(MAKE) signoff-checks

signoff-checks:
	@mkdir -p $(SIGNOFF_RUNS); rm -f $(SIGNOFF_TIMES)
	@$(MAKE) -k -j 9 $(SIGNOFF_STEPS); status=$$?; sort -k4 $(SIGNOFF_TIMES); exit $$status

signoff-shard:
	$(call RUN_STEP,$(SIGNOFF) run signoff/mmp_shard.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUNS)/mmp_shard,shard,$(SIGNOFF_TIMES))

signoff-top: signoff-shard
	$(call RUN_STEP,$(SIGNOFF) run signoff/mmp_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUNS)/mmp_top,top,$(SIGNOFF_TIMES))

# the project's margins over the specification's bars, on both whole runs' slack figures
signoff-margins: signoff-top
	$(call RUN_STEP,python3 scripts/margins.py $(SIGNOFF_RUNS)/mmp_shard/report.json $(SIGNOFF_RUNS)/mmp_top/report.json,margins,$(SIGNOFF_TIMES))

signoff-shard-bist:
	$(call RUN_STEP,$(SIGNOFF) run signoff/mmp_shard-bist.toml --only $(POWER_CHECKS) -j 2 --out $(SIGNOFF_RUNS)/mmp_shard-bist,shard-bist,$(SIGNOFF_TIMES))

# the top's BIST configuration reads the shard's whole report through the top's [[macro]]
signoff-top-bist: signoff-shard-bist signoff-shard
	$(call RUN_STEP,$(SIGNOFF) run signoff/mmp_top-bist.toml --only $(POWER_CHECKS) -j 2 --out $(SIGNOFF_RUNS)/mmp_top-bist,top-bist,$(SIGNOFF_TIMES))

signoff-bumps:
	$(call RUN_STEP,$(BUMPS_CHECK),bumps,$(SIGNOFF_TIMES))

signoff-equivalence:
	$(call RUN_STEP,$(MAKE) -j1 -f tools/equivalence.mk equivalence equivalence-selftest,equivalence,$(SIGNOFF_TIMES))

signoff-fourstate:
	$(call RUN_STEP,$(MAKE) -j1 -f tools/fourstate.mk fourstate,fourstate,$(SIGNOFF_TIMES))

signoff-final-checks:
	$(call RUN_STEP,$(MAKE) -j1 -f scripts/final_checks.mk final-checks final-checks-selftest,final-checks,$(SIGNOFF_TIMES))

signoff-flat-timing:
	$(call RUN_STEP,$(MAKE) -j1 -f tools/flat.mk flat-timing flat-timing-selftest,flat-timing,$(SIGNOFF_TIMES))

clean:
	rm -rf build/mmp_shard build/mmp_top build/signoff build/scan build/model build/bench build/unit
