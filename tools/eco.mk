ECO_LEVEL ?= mmp_top
ifeq ($(ECO_LEVEL),mmp_top)
ECO_CONFIG := flow/top/config.mk
else ifeq ($(ECO_LEVEL),mmp_shard)
ECO_CONFIG := flow/shard/config.mk
else
$(error ECO_LEVEL is mmp_top or mmp_shard, not '$(ECO_LEVEL)')
endif
include $(ECO_CONFIG)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LAYPNR ?= laypnr
KLAYOUT ?= klayout
PYTHON ?= python3
SIGNOFF ?= signoff
PNR_SETTINGS ?= tools/layout_settings.tcl

ECO_SOURCE ?= $(BUILD)/final.odb
ECO_EDITS ?=
ECO_OUT ?= $(BUILD)/eco
ECO := $(ECO_OUT)/$(DESIGN)

export DESIGN PLATFORM_DIR THREADS SDC_FILE SS_LIB_FILES PNR_SETTINGS RCX_RULES FILL_CELLS TAP_CELL \
       MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT
export SPARE_PREFIX ECO_SOURCE ECO_EDITS ECO_OUT

.PHONY: eco eco-gds eco-frozen-selftest

# edits on the routed, filled database, and the touched nets routed again
$(ECO).odb: $(ECO_SOURCE) $(ECO_EDITS) flow/eco.tcl $(ECO_CONFIG)
	@test -n "$(ECO_EDITS)" || { echo "ECO_EDITS names no edit file"; exit 1; }
	@mkdir -p $(ECO_OUT)
	$(LAYPNR) -threads $(THREADS) -no_init -exit flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1; \
	  status=$$?; cat $(ECO_OUT)/eco.rpt 2>/dev/null || tail -20 $(ECO_OUT)/eco.log; exit $$status

eco: $(ECO).odb

# GDS by the platform's KLayout merge, with the shard's GDS at the top. The technology file
# names the LEFs relative to the DEF's folder.
CELL_GDS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
BLOCK_GDS := $(if $(filter mmp_top,$(ECO_LEVEL)),$(SHARD_VIEWS)/mmp_shard.gds)

$(ECO_OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO_OUT)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --reference-dir $(ECO_OUT)

$(ECO).gds: $(ECO).odb $(ECO_OUT)/klayout.lyt $(BLOCK_GDS)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO).def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(ECO_OUT)/gds.log || true

eco-gds: $(ECO).gds

# An edit that moves one spare cell must fail the stage's own check and the sign-off's frozen
# base layers, on a copy of the ECO's sign-off configuration that names the moved layout and,
# as its start, the DEF beside ECO_SOURCE.
ECO_SIGNOFF ?= signoff/$(ECO_LEVEL)-eco.toml
SELFTEST_OUT := $(ECO_OUT)/selftest
eco-frozen-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@rm -f $(SELFTEST_OUT)/eco.rpt $(SELFTEST_OUT)/$(DESIGN).def
	@! $(MAKE) --no-print-directory -f tools/eco.mk eco ECO_EDITS=tests/cases/eco_moved_cell.tcl \
	  ECO_OUT=$(SELFTEST_OUT) > $(SELFTEST_OUT)/make.log 2>&1
	@grep -q '^FAIL the base layers changed' $(SELFTEST_OUT)/eco.rpt
	awk '/^\[/ { table = $$0 } table == "[files]" && /^(def|gds) *=/ { next } \
	  table == "[frozen]" && /^start *=/ { print "start = \"$(basename $(ECO_SOURCE)).def\""; next } { print } \
	  $$0 == "[files]" { print "def = \"$(SELFTEST_OUT)/$(DESIGN).def\"" }' $(ECO_SIGNOFF) > $(SELFTEST_OUT)/signoff.toml
	! $(SIGNOFF) run $(SELFTEST_OUT)/signoff.toml --only frozen --out $(SELFTEST_OUT)/signoff 2>&1 \
	  | tee $(SELFTEST_OUT)/signoff.log
	@grep -E '^ +fail base_layers:' $(SELFTEST_OUT)/signoff.log
	@echo "eco-frozen-selftest: the moved cell failed the ECO's check and the frozen base layers as expected"
