TOP_LAYOUT_STAGES := floorplan macros keepout pins taps pdn scan spares global_place resize detail_place repair \
                     cts grt drt fill final
TOP_TARGETS := top-synth top-place top-route top-gds top-bumps top-picture top-clock-report \
               top-clock-report-selftest top-slack top-views top-views-compare top-views-selftest top-clean \
               $(addprefix top-,$(TOP_LAYOUT_STAGES))

# The top's settings use the same names as the shard's, so its stages run in a make of their own.
ifndef TOP_FLOW

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	@$(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 $@

else

TOP_CONFIG := flow/top/config.mk
include $(TOP_CONFIG)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GATESYN ?= gatesyn
LAYPNR ?= laypnr
KLAYOUT ?= klayout
PYTHON ?= python3
SIGNOFF ?= signoff
PNR_SETTINGS ?= tools/layout_settings.tcl
TOP_SCRIPTS := $(dir $(TOP_CONFIG))
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

# The tree builder spends skew on timing unless -max_skew bounds it.
CTS_ARGS ?= -max_skew 30 -max_slew 60

# Repair of the routed top at both corners: it repairs on extracted wires, reroutes and takes back
# a round that made things worse. The shard's hook serves, since it reads only the settings below.
ROUTED_REPAIR_TCL ?= tools/routed_repair.tcl

TOP_SETTINGS := DESIGN BUILD PLATFORM_DIR THREADS SYNTH_DIR SDC_FILE RTL_FILES RTL_PARAMETERS \
                DONT_USE_CELLS DONT_TOUCH_INSTANCES SS_LIB_FILES FF_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS \
                SITE EDGE_MARGIN SHARD_CHANNEL MACRO_HALO KEEPOUT_SIZE KEEPOUT_CHANNEL SPINE_ROW_CHANNEL \
                MEMBERSHIP_PIN_CHANNEL BANK_PIN_CHANNEL BANK_BACK_CHANNEL PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PIN_TABLE \
                TAP_CELL TAP_DISTANCE BUMP_PITCH BUMP_SIZE BUMP_OFFSET SCAN_SKIP_CLOCKS \
                MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PNR_SETTINGS \
                SHARD_SS_LIB SHARD_FF_LIB CLOCK_WIRE_LAYER MIN_CLOCK_ROUTING_LAYER CTS_BUFFERS CTS_ARGS \
                TRUNK_BUFFER NORTH_TRUNK_BUFFER TAP_BUFFER TAP_BUFFERS BALANCE_BUFFER PORT_BUFFER SRAM_CLOCK_BUFFER CLOCK_PIN_OFFSET \
                CLOCK_OFFSET_LIMIT CLOCK_OFFSET_GUARD CLOCK_SHARD_AIM SHARD_SS_PORTS SHARD_FF_PORTS \
                HOLD_CELLS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN GRT_HOLD_SLACK_MARGIN ROUTING_ADJUSTMENT RCX_RULES FILL_CELLS ROUTED_REPAIR_TCL \
                SPARE_PREFIX SPARE_PITCH SPARE_REACH SPARE_STEP SPARE_CELLS SPARE_FLOPS SPARE_TIE_LOW SPARE_TIE_FANOUT
export $(TOP_SETTINGS) MAX_HOLD_BUFFER_PCT MAX_SLVT_PCT
settings = $(foreach name,$(1),$(name)=$($(name)))

SDC_SOURCES := $(wildcard $(dir $(SDC_FILE))*.sdc)

.PHONY: $(TOP_TARGETS) FORCE
FORCE:

# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a
# step reruns when its inputs differ in content, whatever their dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis by the shard's script, the shards being library cells from their abstract
SYNTH_SS_LIB_FILES := $(filter-out $(SHARD_SS_LIB),$(SS_LIB_FILES)) $(SYNTH_SHARD_SS_LIB)
SYNTH_MACRO_LEFS := $(filter-out $(SHARD_LEF),$(MACRO_LEFS)) $(SYNTH_SHARD_LEF)

$(STAMPS)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(TOP_CONFIG) $(RTL_FILES) $(SDC_SOURCES) $(SYNTH_SS_LIB_FILES) $(SYNTH_MACRO_LEFS),$(call settings,RTL_FILES RTL_PARAMETERS DONT_USE_CELLS SYNTH_SS_LIB_FILES SDC_FILE))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SS_LIB_FILES='$(SYNTH_SS_LIB_FILES)' MACRO_LEFS='$(SYNTH_MACRO_LEFS)' $(GATESYN) tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }

top-synth: $(SYNTH_DIR)/$(DESIGN).v

# layout stages, each from the database of the one before
previous_floorplan := $(SYNTH_DIR)/$(DESIGN).v
previous_macros := $(BUILD)/floorplan.odb
previous_keepout := $(BUILD)/macros.odb
previous_pins := $(BUILD)/keepout.odb
previous_taps := $(BUILD)/pins.odb
previous_pdn := $(BUILD)/taps.odb
previous_scan := $(BUILD)/pdn.odb
previous_spares := $(BUILD)/scan.odb
previous_global_place := $(BUILD)/spares.odb
previous_resize := $(BUILD)/global_place.odb
previous_detail_place := $(BUILD)/resize.odb
previous_repair := $(BUILD)/detail_place.odb
previous_cts := $(BUILD)/repair.odb
previous_grt := $(BUILD)/cts.odb
previous_drt := $(BUILD)/grt.odb
previous_fill := $(BUILD)/drt.odb
previous_final := $(BUILD)/fill.odb

# What a stage reads besides its script, the configuration, the constraints, the LEFs and the
# settings. The shard's timing views are read from global placement on, and the tree is built
# to the insertion delay that they give at each corner.
SHARD_VIEWS_READ := $(SHARD_SS_LIB) $(SHARD_FF_LIB) $(SHARD_SS_PORTS) $(SHARD_FF_PORTS)
inputs_global_place := flow/scan/chains.tcl flow/scan/stitch_top.tcl $(SHARD_VIEWS_READ)
$(foreach stage,resize detail_place repair cts grt fill final,$(eval inputs_$(stage) := $(SHARD_VIEWS_READ)))
inputs_spares := flow/spares.tcl $(SHARD_VIEWS_READ)
inputs_pdn := flow/pin_table.tcl $(PIN_TABLE)
inputs_drt := $(SHARD_VIEWS_READ) $(ROUTED_REPAIR_TCL)

define layout_stage
$(STAMPS)/$(1).sum: $(previous_$(1)) FORCE
	$$(call stamp,$(previous_$(1)) $(TOP_SCRIPTS)$(1).tcl $(TOP_SCRIPTS)common.tcl $(TOP_CONFIG) $(SDC_SOURCES) $(MACRO_LEFS) $(PNR_SETTINGS) $(inputs_$(1)),$(call settings,$(TOP_SETTINGS)))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	STAGE=$(1) $(LAYPNR) -threads $(THREADS) -no_init -exit $(TOP_SCRIPTS)$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }

top-$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

top-place: top-repair
top-route: top-drt

# sign-off's power.sources: points on the M9 straps under each bump
$(BUILD)/power_sources.toml: $(BUILD)/pdn.odb $(TOP_SCRIPTS)bump_sources.py
	$(PYTHON) $(TOP_SCRIPTS)bump_sources.py $(BUILD)/pdn.def $@

top-bumps: $(BUILD)/power_sources.toml

# shard offsets, SRAM and aclk arrivals, hold-buffer area and SLVT share of a stage
CLOCK_REPORT_SOURCE ?= cts
CLOCK_REPORT ?= $(REPORTS)/clock_$(CLOCK_REPORT_SOURCE).txt
top-clock-report: $(BUILD)/$(CLOCK_REPORT_SOURCE).odb $(TOP_SCRIPTS)clock_report.tcl
	@mkdir -p $(REPORTS)
	REPORT_STAGE=$(CLOCK_REPORT_SOURCE) REPORT_FILE=$(CLOCK_REPORT) \
	  $(LAYPNR) -threads $(THREADS) -no_init -exit $(TOP_SCRIPTS)clock_report.tcl > $(LOGS)/clock_report_$(CLOCK_REPORT_SOURCE).log 2>&1; \
	  status=$$?; cat $(CLOCK_REPORT) 2>/dev/null || tail -20 $(LOGS)/clock_report_$(CLOCK_REPORT_SOURCE).log; exit $$status

# the placed top has no tree, and shard port registers 56 ps later than the views give must fail
top-clock-report-selftest: $(BUILD)/repair.odb $(BUILD)/cts.odb
	@! $(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 top-clock-report CLOCK_REPORT_SOURCE=repair \
	  CLOCK_REPORT=$(REPORTS)/clock_selftest.txt > $(LOGS)/clock_report_selftest.log 2>&1
	@grep -q '^FAIL clk has no tree' $(REPORTS)/clock_selftest.txt
	@echo "top-clock-report-selftest: the check failed on the placed top as expected"
	@! $(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 top-clock-report CLOCK_REPORT_SOURCE=cts \
	  SHARD_SS_PORTS=tests/cases/shard_ports_late.ports CLOCK_REPORT=$(REPORTS)/clock_selftest_late.txt \
	  > $(LOGS)/clock_report_selftest_late.log 2>&1
	@grep -q '^FAIL u_shard0 port registers .* at SS' $(REPORTS)/clock_selftest_late.txt
	@echo "top-clock-report-selftest: port registers 56 ps late at SS failed as expected"

# Abstract, timing views and parasitics of the routed top for the chip, one session a corner. The
# shard's views of the same corner are read in each.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
SHARD_VIEWS_ALL := $(SHARD_LEF) $(SHARD_SS_LIB) $(SHARD_TT_LIB) $(SHARD_FF_LIB)
export VIEWS VIEWS_SDC_FILE TT_LIB_FILES

$(STAMPS)/views.sum: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.odb $(TOP_SCRIPTS)views.tcl $(TOP_SCRIPTS)common.tcl $(TOP_CONFIG) $(SDC_SOURCES) $(SHARD_VIEWS_ALL),$(VIEW_CORNERS))

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS) $(LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  VIEW_CORNER=$$corner $(LAYPNR) -threads $(THREADS) -no_init -exit $(TOP_SCRIPTS)views.tcl > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  echo "views $$corner: $$(( $$(date +%s) - start )) s"; \
	done

top-views: $(VIEWS)/$(DESIGN).lef

# Each corner's view against the routed top in the same corner: the layout's arcs in one session,
# then the view's in a netlist of its own under the same constraints, and the table.
COMPARE_SCRIPT := scripts/compare_views.tcl
COMPARE_OUT ?= $(BUILD)/compare
COMPARE_CORNERS ?= $(VIEW_CORNERS)

# corner, view to judge, output folder
define compare_views
	@mkdir -p $(3)
	@rm -f $(3)/$(1)_*.txt
	COMPARE_SIDE=layout COMPARE_CORNER=$(1) COMPARE_LAYOUT=$(BUILD)/final.odb COMPARE_SPEF=$(VIEWS)/$(DESIGN)_$(1).spef \
	  COMPARE_ARCS=$(3)/$(1)_layout.txt $(LAYPNR) -threads $(THREADS) -no_init -exit $(COMPARE_SCRIPT) \
	  > $(3)/$(1)_layout.log 2>&1 || { tail -20 $(3)/$(1)_layout.log; exit 1; }
	COMPARE_SIDE=view COMPARE_CORNER=$(1) COMPARE_VIEW=$(2) COMPARE_ARCS=$(3)/$(1)_view.txt \
	  COMPARE_REFERENCE=$(3)/$(1)_layout.txt COMPARE_TABLE=$(3)/$(1)_table.txt \
	  $(LAYPNR) -threads $(THREADS) -no_init -exit $(COMPARE_SCRIPT) > $(3)/$(1)_view.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(3)/$(1)_table.txt 2>/dev/null || tail -20 $(3)/$(1)_view.log; exit $$status
endef

top-views-compare: $(VIEWS)/$(DESIGN).lef
	@failed=; for corner in $(COMPARE_CORNERS); do \
	  $(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 compare-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "top-views-compare: failed at$$failed"; exit 1; fi

compare-%:
	$(call compare_views,$*,$(VIEWS)/$(DESIGN)_$*.lib,$(COMPARE_OUT))

# The slow view judged against the fast layout must fail its arcs, and a missing view must fail
# before any timing.
SELFTEST_OUT := $(COMPARE_OUT)/selftest
top-views-selftest: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(LOGS)
	@! $(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 compare-selftest-corner > $(LOGS)/compare_selftest.log 2>&1
	@grep -q '^FAIL .* port arcs differ from the layout at FF' $(SELFTEST_OUT)/corner/FF_table.txt
	@! $(MAKE) --no-print-directory -f tools/top.mk TOP_FLOW=1 compare-selftest-missing >> $(LOGS)/compare_selftest.log 2>&1
	@grep -q '^FAIL missing input: .*absent.lib' $(SELFTEST_OUT)/missing/FF_table.txt
	@grep -h '^FAIL' $(SELFTEST_OUT)/corner/FF_table.txt $(SELFTEST_OUT)/missing/FF_table.txt
	@echo "top-views-selftest: the slow view against the fast layout and a missing view failed as expected"

compare-selftest-corner:
	$(call compare_views,FF,$(VIEWS)/$(DESIGN)_SS.lib,$(SELFTEST_OUT)/corner)

compare-selftest-missing:
	$(call compare_views,FF,$(SELFTEST_OUT)/absent.lib,$(SELFTEST_OUT)/missing)

# GDS by the platform's KLayout merge. The fake SRAMs have no layout, and the shard has none until
# its routed views hold a GDS, so until then it stays an empty cell of the size of its LEF.
SHARD_GDS := $(wildcard $(SHARD_VIEWS)/mmp_shard.gds)
GDS_ALLOW_EMPTY := fake.*$(if $(SHARD_GDS),,|mmp_shard)
KLAYOUT_TECH := $(BUILD)/klayout.lyt
CELL_GDS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt $(MACRO_LEFS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --reference-dir $(BUILD)

$(BUILD)/final.gds: $(BUILD)/final.odb $(KLAYOUT_TECH) $(SHARD_GDS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS) $(SHARD_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(LOGS)/gds.log || true

top-gds: $(BUILD)/final.gds

# slack, limits and clocks of the routed top, from a copy of its sign-off configuration that names
# the routed layout
SLACK_OUT ?= build/signoff/top_slack
$(BUILD)/signoff_routed.toml: signoff/mmp_top.toml FORCE
	awk '/^\[/ { files = ($$0 == "[files]") } files && /^(def|odb|gds) *=/ { next } { print } \
	  $$0 == "[files]" { print "def = \"$(BUILD)/final.def\""; print "gds = \"$(BUILD)/final.gds\"" }' $< > $@

top-slack: $(BUILD)/signoff_routed.toml $(BUILD)/final.gds
	$(SIGNOFF) run $< -j $(THREADS) --only slack,electrical,clocks --out $(SLACK_OUT) 2>&1 | tee $(LOGS)/signoff_slack.log

# a picture of a stage, drawn by OpenROAD's viewer
PICTURE_SOURCE ?= repair
PICTURE ?= $(BUILD)/layout.png
$(PICTURE): $(BUILD)/$(PICTURE_SOURCE).odb $(TOP_SCRIPTS)picture.tcl
	DEF_FILE=$(BUILD)/$(PICTURE_SOURCE).def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_SCRIPTS)picture.tcl > $(LOGS)/picture.log 2>&1

top-picture: $(PICTURE)

top-clean:
	rm -rf $(BUILD)

endif
