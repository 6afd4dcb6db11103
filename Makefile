SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF ?= signoff
LEVELS := mmp_shard mmp_top

.PHONY: all ci ci-function ci-flow shard top early routed bumps handoff check-floorplan selftests equivalence \
        fourstate function model unit clean signoff signoff-checks

all: top

# layout of each level, synthesis to GDS; the top reads the routed shard's views
shard:
	$(MAKE) -f tools/flow.mk final

top: shard
	$(MAKE) -f tools/top.mk top-route top-gds

# constraints and taps of each placed level, before routing
early: top
	$(SIGNOFF) run signoff/mmp_shard.toml --early build/mmp_shard/repair.def
	$(SIGNOFF) run signoff/mmp_top.toml --early build/mmp_top/repair.def

# the routed levels: macros, supplies, routing and slack, with signoff/pending's rows; the constraints are checked by the early runs
ROUTED_CHECKS := macros,grid,routing,slack
routed: top
	$(SIGNOFF) run signoff/mmp_shard.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/routed_mmp_shard
	$(SIGNOFF) run signoff/mmp_top.toml --only $(ROUTED_CHECKS) -j 4 --out build/signoff/routed_mmp_top

# hand-off views of each level: GDS, abstract, timing views, netlist, parasitics and constraints
handoff: top
	@mkdir -p build/handoff/mmp_shard build/handoff/mmp_top
	cp build/mmp_shard/views/mmp_shard.{gds,lef,v,sdc} build/mmp_shard/views/mmp_shard_{SS,TT,FF}.{lib,spef} \
	  build/handoff/mmp_shard/
	cp build/mmp_top/final.gds build/handoff/mmp_top/mmp_top.gds
	cp build/mmp_top/final.v build/handoff/mmp_top/mmp_top.v
	cp build/mmp_top/final.spef build/handoff/mmp_top/mmp_top.spef
	cp build/mmp_top/final.sdc build/handoff/mmp_top/mmp_top.sdc

# the bumps that the top's sign-off reads are those of its power grid
bumps: top
	$(MAKE) -f tools/top.mk top-bumps
	cmp build/mmp_top/power_sources.toml signoff/mmp_top.bumps.toml

check-floorplan: top
	$(MAKE) -f scripts/check_floorplan.mk check-floorplan

# each own check is seen to fail on a bad input
selftests:
	$(MAKE) -f scripts/check_floorplan.mk check-floorplan-selftest check-floorplan-routed-selftest
	$(MAKE) -f scripts/check_chains.mk check-chains-selftest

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

# what CI runs: the function checks beside the flow, then the checks of the laid-out levels;
# each step's time goes to build/ci_times.txt
STEP = @start=$$(date +%s); $(1); status=$$?; echo "$(2) $$(( $$(date +%s) - start )) s" >> build/ci_times.txt; exit $$status

ci:
	@mkdir -p build; rm -f build/ci_times.txt
	$(call STEP,$(MAKE) selftests,selftests)
	$(call STEP,$(MAKE) -j2 ci-function ci-flow,function-and-flow)
	$(call STEP,$(MAKE) check-floorplan,floorplan)
	$(call STEP,$(MAKE) bumps,bumps)
	$(call STEP,$(MAKE) routed,routed)
	$(call STEP,$(MAKE) equivalence,equivalence)
	$(call STEP,$(MAKE) fourstate,fourstate)
	$(call STEP,$(SIGNOFF) run signoff/mmp_shard.toml --early build/mmp_shard/repair.def,early-shard)
	$(call STEP,$(SIGNOFF) run signoff/mmp_top.toml --early build/mmp_top/repair.def,early-top)
	@cat build/ci_times.txt

ci-function: function

ci-flow: top

# Sign-off from a clean rebuild: every level to GDS and its hand-off views, the whole sign-off of the
# shard and then of the top, the BIST power configurations, and the project's own checks on the
# final layouts. Every step runs whatever the others gave, and the target fails if one failed.
SIGNOFF_RUNS := build/signoff
SIGNOFF_STEPS := \
  "$(SIGNOFF) run signoff/mmp_shard.toml -j 4 --out $(SIGNOFF_RUNS)/mmp_shard" \
  "$(SIGNOFF) run signoff/mmp_top.toml -j 4 --out $(SIGNOFF_RUNS)/mmp_top" \
  "$(SIGNOFF) run signoff/mmp_shard-bist.toml --only power,ir -j 4 --out $(SIGNOFF_RUNS)/mmp_shard-bist" \
  "$(SIGNOFF) run signoff/mmp_top-bist.toml --only power,ir -j 4 --out $(SIGNOFF_RUNS)/mmp_top-bist" \
  "$(MAKE) bumps" \
  "$(MAKE) equivalence" \
  "$(MAKE) fourstate" \
  "$(MAKE) -f scripts/final_checks.mk final-checks final-checks-selftest" \
  "$(MAKE) -f tools/flat.mk flat-timing flat-timing-selftest"

signoff:
	$(MAKE) clean
	$(MAKE) top handoff
	$(MAKE) signoff-checks

signoff-checks:
	@mkdir -p $(SIGNOFF_RUNS); rm -f $(SIGNOFF_RUNS)/steps.txt; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if eval "$$step"; then result=passed; else result=FAILED; failed=1; fi; \
	  echo "$$result $$(( $$(date +%s) - start )) s  $$step" | tee -a $(SIGNOFF_RUNS)/steps.txt; \
	done; \
	cat $(SIGNOFF_RUNS)/steps.txt; exit $$failed

clean:
	rm -rf build/mmp_shard build/mmp_top build/signoff build/scan build/model build/bench build/unit
