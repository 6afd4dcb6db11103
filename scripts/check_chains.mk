CHAINS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHAINS_LEFS := $(foreach vt,R L SL,$(CHAINS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64 fakeram_256x128,$(CHAINS_LEF_DIR)/$(m).lef)
SHARD_STITCHED_DEF ?= build/scan/shard/legal.def
TOP_STITCHED_DEF ?= build/scan/top/legal.def
CHAINS_OUT ?= build/scan
CHAINS_BAD_CASE := tests/cases/scan_chains_bad
CHAINS_SELFTEST_OUT := $(CHAINS_OUT)/chains_selftest.out

.PHONY: check-chains check-chains-selftest

# the shard's segments alone, then the sixteen chains through the top and the shard
check-chains:
	@mkdir -p $(CHAINS_OUT)/shard $(CHAINS_OUT)/top
	@status=0; \
	python3 scripts/chain_map.py --def $(SHARD_STITCHED_DEF) --lef $(CHAINS_LEFS) \
	  --map $(CHAINS_OUT)/shard/chain_map.txt --summary $(CHAINS_OUT)/shard/chains.tsv || status=1; \
	python3 scripts/chain_map.py --def $(TOP_STITCHED_DEF) --shard-def $(SHARD_STITCHED_DEF) --lef $(CHAINS_LEFS) \
	  --map $(CHAINS_OUT)/top/chain_map.txt --summary $(CHAINS_OUT)/top/chains.tsv || status=1; \
	exit $$status

# the bad case has four short chains: a clock change without a lockup latch (0), a 40 um hop (1),
# an end on a synchronizer's first stage (2) and an open end with four flops against three (3).
# Chain 3 holds a spare flop, and of two spare flops off the chains only the one with its clock
# pin tied has a reason.
check-chains-selftest:
	@mkdir -p $(CHAINS_OUT)
	@python3 scripts/chain_map.py --def $(CHAINS_BAD_CASE)/mmp_shard.def --lef $(CHAINS_LEFS) \
	  --map $(CHAINS_OUT)/chains_selftest_map.txt > $(CHAINS_SELFTEST_OUT); \
	status=$$?; cat $(CHAINS_SELFTEST_OUT); \
	test $$status -eq 1 && test "$$(grep -c '^FAIL' $(CHAINS_SELFTEST_OUT))" -eq 11 \
	  && grep -q '^FAIL chain 0: clock change from f0a to f0b without a lockup latch' $(CHAINS_SELFTEST_OUT) \
	  && grep -q '^FAIL shard segment 1: hop of 40.00 um from f1a to f1b' $(CHAINS_SELFTEST_OUT) \
	  && grep -q '^FAIL chain 2: a segment ends on the synchronizer first stage u_x_sync.stage1' $(CHAINS_SELFTEST_OUT) \
	  && grep -q '^FAIL shard port scan_out\[3\] is not driven by a chain' $(CHAINS_SELFTEST_OUT) \
	  && grep -q '^FAIL chain 1: 3 flops, more than 1% short of the longest (4)' $(CHAINS_SELFTEST_OUT) \
	  && grep -q '^FAIL chain 3: spare spare_1_sdfhx1_0 is on the chain' $(CHAINS_SELFTEST_OUT) \
	  && grep -q '^FAIL shard: spare spare_0_sdfhx1_1 (SDFHx1_ASAP7_75t_R) is on no chain and its clock pin is not tied' \
	    $(CHAINS_SELFTEST_OUT) \
	  && grep -q 'spare_0_sdfhx1_0  (spare cell for metal-only ECOs, clock pin tied)' $(CHAINS_OUT)/chains_selftest_map.txt
	@rm -f $(CHAINS_SELFTEST_OUT)
	@echo "check-chains-selftest: the check failed on the bad case as expected"
