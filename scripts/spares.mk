SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SPARE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELL_LEFS := $(SPARE_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SHARD_ABSTRACT ?= build/mmp_shard/views/mmp_shard.lef
SPARE_SHARD_LEFS := $(SPARE_CELL_LEFS) \
  $(foreach m,fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256,$(SPARE_LEF_DIR)/$(m).lef)
SPARE_TOP_LEFS := $(SPARE_CELL_LEFS) $(foreach m,fakeregfile_64x64 fakeram_256x128,$(SPARE_LEF_DIR)/$(m).lef) \
  $(SHARD_ABSTRACT)
SHARD_SPARE_DEF ?= build/mmp_shard/final.def
TOP_SPARE_DEF ?= build/mmp_top/final.def
SPARE_MAX_DISTANCE ?= 30
SPARE_OUT ?= build/spare_report
PYTHON_EXE ?= python3

.PHONY: spare-report spare-picture spare-report-selftest

spare-report:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	python3 scripts/spare_report.py --level mmp_shard --def $(SHARD_SPARE_DEF) --lef $(SPARE_SHARD_LEFS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --out $(SPARE_OUT)/mmp_shard.txt || status=1; \
	python3 scripts/spare_report.py --level mmp_top --def $(TOP_SPARE_DEF) --lef $(SPARE_TOP_LEFS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --out $(SPARE_OUT)/mmp_top.txt || status=1; \
	exit $$status

# drawn with KLayout's module, which PYTHON_EXE must hold. The picture script imports the report's
# readers, and no bytecode is left in scripts/ for them.
spare-picture:
	@mkdir -p $(SPARE_OUT)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) scripts/spare_picture.py --def $(SHARD_SPARE_DEF) --lef $(SPARE_SHARD_LEFS) \
	  --out $(SPARE_OUT)/mmp_shard_spares.png
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) scripts/spare_picture.py --def $(TOP_SPARE_DEF) --lef $(SPARE_TOP_LEFS) \
	  --out $(SPARE_OUT)/mmp_top_spares.png

# Bad copies of the shard's DEF: an input taken off its tie net, the cells and tie nets of a whole
# cluster deleted, one kind deleted from another cluster, and a component without a readable place.
# Without cluster 4 the cells south-west of the macros lie 47 um from the nearest cluster in
# build/mmp_shard/spares.def.
SPARE_SELFTEST := $(SPARE_OUT)/selftest
SPARE_SELFTEST_DEF ?= build/mmp_shard/spares.def
SPARE_SELFTEST_CLUSTER ?= 4
SPARE_SELFTEST_KIND ?= nand2x1
SPARE_DROP = awk -v drop='^ *- $(1)' '$$0 ~ drop { skip = 1 } !skip { print } skip && /;[[:space:]]*$$/ { skip = 0 }'

define spare_expect_fail
	@python3 scripts/spare_report.py --level mmp_shard --def $(SPARE_SELFTEST)/$(1).def --lef $(SPARE_SHARD_LEFS) \
	  --out $(SPARE_SELFTEST)/$(1).txt > $(SPARE_SELFTEST)/$(1).out; \
	status=$$?; grep -E '^(FAIL|WARN)' $(SPARE_SELFTEST)/$(1).out; \
	test $$status -eq 1 && grep -q '$(2)' $(SPARE_SELFTEST)/$(1).out
endef

spare-report-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	sed -E 's/ \( spare_0_invx2_0 A \)//' $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/untied.def
	$(call SPARE_DROP,spare_$(SPARE_SELFTEST_CLUSTER)_) $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/far.def
	$(call SPARE_DROP,spare_7_$(SPARE_SELFTEST_KIND)_) $(SPARE_SELFTEST_DEF) \
	  | sed -E 's/ \( spare_7_$(SPARE_SELFTEST_KIND)_[0-9]+ [A-Z0-9]+ \)//g' > $(SPARE_SELFTEST)/kind.def
	sed -E 's/^( *- spare_0_invx2_0 \S+) .*;$$/\1 + PLACED ( 12 ) N ;/' $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/unparsed.def
	$(call spare_expect_fail,untied,^FAIL spare inputs tied: 1 not on a tie net. first spare_0_invx2_0/A open)
	$(call spare_expect_fail,far,^FAIL coverage: worst [0-9.]* um from)
	$(call spare_expect_fail,kind,^FAIL cluster kinds: [0-9]* missing. first cluster 7 lacks $(SPARE_SELFTEST_KIND))
	$(call spare_expect_fail,unparsed,^FAIL mmp_shard input: Unparsed: .*COMPONENTS: - spare_0_invx2_0 )
	@rm -f $(SPARE_SELFTEST)/*.def
	@echo "spare-report-selftest: the report failed on all four bad copies as expected"
