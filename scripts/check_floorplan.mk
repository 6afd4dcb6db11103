FLOORPLAN_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_CELL_LEFS := $(foreach vt,R L SL,$(FLOORPLAN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOORPLAN_SHARD_LEFS := $(foreach m,fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256,$(FLOORPLAN_LEF_DIR)/$(m).lef)
FLOORPLAN_TOP_LEFS := $(foreach m,fakeregfile_64x64 fakeram_256x128,$(FLOORPLAN_LEF_DIR)/$(m).lef)
SHARD_PLACED_DEF ?= build/mmp_shard/repair.def
TOP_PLACED_DEF ?= build/mmp_top/repair.def
SHARD_ABSTRACT ?= build/mmp_shard/views/mmp_shard.lef
FLOORPLAN_STAGE ?= placed
FLOORPLAN_BAD_CASE := tests/cases/floorplan_top_bad
FLOORPLAN_SELFTEST_OUT := build/mmp_top/floorplan_selftest.out

.PHONY: check-floorplan check-floorplan-selftest check-floorplan-routed-selftest

check-floorplan:
	@status=0; \
	python3 scripts/check_floorplan.py --level shard --def $(SHARD_PLACED_DEF) --settings flow/shard/config.mk \
	  --stage $(FLOORPLAN_STAGE) --lef $(FLOORPLAN_CELL_LEFS) $(FLOORPLAN_SHARD_LEFS) || status=1; \
	python3 scripts/check_floorplan.py --level top --def $(TOP_PLACED_DEF) --settings flow/top/config.mk \
	  --stage $(FLOORPLAN_STAGE) --lef $(FLOORPLAN_CELL_LEFS) $(FLOORPLAN_TOP_LEFS) $(SHARD_ABSTRACT) || status=1; \
	exit $$status

# the bad case has an east shard in R0 and a buffer in the keep-out; its second settings file has a line
# that is no assignment
check-floorplan-selftest:
	@mkdir -p $(dir $(FLOORPLAN_SELFTEST_OUT))
	@python3 scripts/check_floorplan.py --level top --def $(FLOORPLAN_BAD_CASE)/mmp_top.def \
	  --settings $(FLOORPLAN_BAD_CASE)/config.mk \
	  --lef $(FLOORPLAN_CELL_LEFS) $(FLOORPLAN_TOP_LEFS) $(FLOORPLAN_BAD_CASE)/mmp_shard.lef \
	  > $(FLOORPLAN_SELFTEST_OUT); \
	status=$$?; cat $(FLOORPLAN_SELFTEST_OUT); \
	test $$status -eq 1 && test "$$(grep -c '^FAIL' $(FLOORPLAN_SELFTEST_OUT))" -eq 2 \
	  && grep -q '^FAIL orientation: u_shard2 N' $(FLOORPLAN_SELFTEST_OUT) \
	  && grep -q '^FAIL keep-out empty: 1 inside, first stray_buffer' $(FLOORPLAN_SELFTEST_OUT)
	@python3 scripts/check_floorplan.py --level top --def $(FLOORPLAN_BAD_CASE)/mmp_top.def \
	  --settings $(FLOORPLAN_BAD_CASE)/unparsed.mk \
	  --lef $(FLOORPLAN_CELL_LEFS) $(FLOORPLAN_TOP_LEFS) $(FLOORPLAN_BAD_CASE)/mmp_shard.lef \
	  > $(FLOORPLAN_SELFTEST_OUT); \
	status=$$?; cat $(FLOORPLAN_SELFTEST_OUT); \
	test $$status -eq 1 && grep -q '^FAIL top input: Unparsed: .*unparsed.mk:3' $(FLOORPLAN_SELFTEST_OUT)
	@rm -f $(FLOORPLAN_SELFTEST_OUT)
	@echo "check-floorplan-selftest: the check failed on both bad inputs as expected"

# The routed case has the east shard in R0 again, an M4 wire across the keep-out with both ends
# outside it and a via up to M8. A routed check of the placed case must fail on its missing wiring.
check-floorplan-routed-selftest:
	@mkdir -p $(dir $(FLOORPLAN_SELFTEST_OUT))
	@python3 scripts/check_floorplan.py --level top --stage routed --def $(FLOORPLAN_BAD_CASE)/mmp_top_routed.def \
	  --settings $(FLOORPLAN_BAD_CASE)/config.mk \
	  --lef $(FLOORPLAN_CELL_LEFS) $(FLOORPLAN_TOP_LEFS) $(FLOORPLAN_BAD_CASE)/mmp_shard.lef \
	  > $(FLOORPLAN_SELFTEST_OUT); \
	status=$$?; cat $(FLOORPLAN_SELFTEST_OUT); \
	test $$status -eq 1 && test "$$(grep -c '^FAIL' $(FLOORPLAN_SELFTEST_OUT))" -eq 3 \
	  && grep -q '^FAIL orientation: u_shard2 N' $(FLOORPLAN_SELFTEST_OUT) \
	  && grep -q '^FAIL keep-out empty: 1 inside, first wire of keepout_crossing' $(FLOORPLAN_SELFTEST_OUT) \
	  && grep -q '^FAIL routing layers used: signal wiring on M8' $(FLOORPLAN_SELFTEST_OUT)
	@python3 scripts/check_floorplan.py --level top --stage routed --def $(FLOORPLAN_BAD_CASE)/mmp_top.def \
	  --settings $(FLOORPLAN_BAD_CASE)/config.mk \
	  --lef $(FLOORPLAN_CELL_LEFS) $(FLOORPLAN_TOP_LEFS) $(FLOORPLAN_BAD_CASE)/mmp_shard.lef \
	  > $(FLOORPLAN_SELFTEST_OUT); \
	status=$$?; grep '^FAIL routing layers used' $(FLOORPLAN_SELFTEST_OUT); \
	test $$status -eq 1 && grep -q '^FAIL routing layers used: no signal wiring in a routed DEF' $(FLOORPLAN_SELFTEST_OUT)
	@rm -f $(FLOORPLAN_SELFTEST_OUT)
	@echo "check-floorplan-routed-selftest: the routed check failed on both bad inputs as expected"
