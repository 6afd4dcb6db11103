FLOW_CONFIG ?= flow/shard/config.mk
include $(FLOW_CONFIG)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GATESYN ?= gatesyn
LAYPNR ?= laypnr
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
PNR_SETTINGS ?= tools/layout_settings.tcl
FLOW_SCRIPTS := $(dir $(FLOW_CONFIG))
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
VIEWS := $(BUILD)/views

# The tree builder spends skew on timing unless -max_skew bounds it. Its slew aim is at SS and
# leaves the clock pins under 60 ps at TT.
CTS_ARGS ?= -max_skew 30 -max_slew 60

# hooks: scan stitching after global placement (empty until the integration names it, with the
# files that it sources), and the repair of the routed shard at both corners
POST_GLOBAL_PLACE_TCL ?=
POST_GLOBAL_PLACE_INPUTS ?=
ROUTED_REPAIR_TCL ?= tools/routed_repair.tcl

export PNR_SETTINGS DESIGN BUILD PLATFORM_DIR THREADS SYNTH_DIR SDC_FILE VIEWS_SDC_FILE VIEWS
export RTL_FILES RTL_PARAMETERS DONT_USE_CELLS SS_LIB_FILES FF_LIB_FILES TT_LIB_FILES
export TECH_LEF CELL_LEFS MACRO_LEFS MACROS
export CORE_UTILIZATION LINK_PIN_SPAN CORE_WIDTH CORE_HEIGHT SCAN_FLOP PLAIN_FLOPS
export TAP_CELL TAP_DISTANCE MACRO_HALO MACRO_CHANNEL BANK_PAIR_GAP BANK_ROW_NORTH BANK_ROW_MIDDLE BANK_ROW_SOUTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PIN_TABLE PLACE_DENSITY
export CLOCK_PORT CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ARGS SRAM_CLOCK_BUFFER SRAM_CLOCK_BUFFER_OFFSET SRAM_CLOCK_LEVELS_UP
export HOLD_CELLS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT FILL_CELLS RCX_RULES
export POST_GLOBAL_PLACE_TCL ROUTED_REPAIR_TCL
export SPARE_PREFIX SPARE_PITCH SPARE_REACH SPARE_STEP SPARE_CELLS SPARE_FLOPS SPARE_TIE_LOW SPARE_TIE_FANOUT

LAYOUT_STAGES := floorplan macros pins taps pdn scan global_place spares resize detail_place repair cts grt drt fill final
SDC_SOURCES := $(wildcard constraints/$(DESIGN)/*.sdc)
settings = $(foreach name,$(1),$(name)=$($(name)))

.PHONY: synth place route views gds picture cell_report $(LAYOUT_STAGES) FORCE
FORCE:

# A stamp holds the hashes of a step's inputs and is rewritten only when they change, so a
# step reruns when its inputs differ in content, whatever their dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(RTL_FILES) $(SDC_SOURCES),$(RTL_PARAMETERS) $(DONT_USE_CELLS) $(SS_LIB_FILES) $(CELL_LEFS) $(MACRO_LEFS))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SDC_FILE=$(SYNTH_SDC_FILE) $(GATESYN) tools/synth.tcl 2>&1 | tee $(LOGS)/synth.log

synth: $(SYNTH_DIR)/$(DESIGN).v

# layout stages, each from the database of the one before
previous_floorplan := $(SYNTH_DIR)/$(DESIGN).v
previous_macros := $(BUILD)/floorplan.odb
previous_pins := $(BUILD)/macros.odb
previous_taps := $(BUILD)/pins.odb
previous_pdn := $(BUILD)/taps.odb
previous_scan := $(BUILD)/pdn.odb
previous_global_place := $(BUILD)/scan.odb
previous_spares := $(BUILD)/global_place.odb
previous_resize := $(BUILD)/spares.odb
previous_detail_place := $(BUILD)/resize.odb
previous_repair := $(BUILD)/detail_place.odb
previous_cts := $(BUILD)/repair.odb
previous_grt := $(BUILD)/cts.odb
previous_drt := $(BUILD)/grt.odb
previous_fill := $(BUILD)/drt.odb
previous_final := $(BUILD)/fill.odb

# what a stage reads besides its script, the configuration, the constraints and the settings
inputs_global_place := $(POST_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_INPUTS)
inputs_drt := $(ROUTED_REPAIR_TCL)
inputs_spares := flow/spares.tcl
inputs_pins := flow/pin_table.tcl $(PIN_TABLE)
settings_cts := CTS_ARGS

define layout_stage
$(STAMPS)/$(1).sum: $(previous_$(1)) FORCE
	$$(call stamp,$(previous_$(1)) $(FLOW_SCRIPTS)$(1).tcl $(FLOW_SCRIPTS)common.tcl $(FLOW_CONFIG) $(SDC_SOURCES) $(PNR_SETTINGS) $(inputs_$(1)),$(CORE_WIDTH) $(CORE_HEIGHT) $(call settings,$(settings_$(1))))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	STAGE=$(1) $(LAYPNR) -exit $(FLOW_SCRIPTS)$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

place: repair
route: drt
final: gds views

# GDS by the platform's KLayout merge; the fake SRAMs have no layout and stay empty cells
KLAYOUT_TECH := $(BUILD)/klayout.lyt
CELL_GDS := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD)

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.odb $(KLAYOUT_TECH)
	@mkdir -p $(VIEWS) $(LOGS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

gds: $(VIEWS)/$(DESIGN).gds

# abstract, timing views and parasitics of the shard for the top, one session a corner
VIEW_SOURCE ?= final
VIEW_CORNERS := SS TT FF
export VIEW_SOURCE

$(STAMPS)/views.sum: $(BUILD)/$(VIEW_SOURCE).odb FORCE
	$(call stamp,$(BUILD)/$(VIEW_SOURCE).odb $(FLOW_SCRIPTS)views.tcl $(FLOW_SCRIPTS)common.tcl $(FLOW_CONFIG) $(VIEWS_SDC_FILE) $(SDC_SOURCES),$(VIEW_SOURCE) $(VIEW_CORNERS))

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sum
	@mkdir -p $(LOGS)
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(LAYPNR) -exit $(FLOW_SCRIPTS)views.tcl 2>&1 | tee $(LOGS)/views_$(corner).log &&) true

views: $(VIEWS)/$(DESIGN).lef

# clock, hold-buffer and Vt figures of a stage at SS and FF, each corner in a session of its own
REPORT_SOURCE ?= cts
REPORT_CORNERS := SS FF
REPORT_PARASITICS ?= placement
export REPORT_PARASITICS

# It reads the stage as it stands and never rebuilds it.
cell_report:
	@mkdir -p $(BUILD)/reports
	@status=0; for corner in $(REPORT_CORNERS); do \
	  report=$(BUILD)/reports/$(REPORT_SOURCE)_$$corner.txt; \
	  REPORT_LAYOUT=$(BUILD)/$(REPORT_SOURCE).odb REPORT_CORNER=$$corner $(LAYPNR) -exit scripts/shard_cell_report.tcl > $$report 2>&1 || status=1; \
	  grep -E '^(layout|corner|clock|setup|hold|cells|SLVT|PASS|FAIL)' $$report; \
	done; exit $$status

# picture of a stage for the run records
PICTURE_SOURCE ?= repair
PICTURE ?= $(BUILD)/$(PICTURE_SOURCE).png
export PICTURE_SOURCE PICTURE

picture: $(BUILD)/$(PICTURE_SOURCE).odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_SCRIPTS)picture.tcl > $(LOGS)/picture.log 2>&1
