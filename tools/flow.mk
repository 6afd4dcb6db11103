FLOW_CONFIG ?= flow/shard/config.mk
include $(FLOW_CONFIG)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GATESYN ?= gatesyn
LAYPNR ?= laypnr
PNR_SETTINGS ?= tools/layout_settings.tcl
FLOW_SCRIPTS := $(dir $(FLOW_CONFIG))
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export PNR_SETTINGS DESIGN BUILD PLATFORM_DIR THREADS SYNTH_DIR SDC_FILE VIEWS_SDC_FILE
export RTL_FILES RTL_PARAMETERS DONT_USE_CELLS SS_LIB_FILES FF_LIB_FILES TT_LIB_FILES
export TECH_LEF CELL_LEFS MACRO_LEFS MACROS
export CORE_UTILIZATION LINK_PIN_SPAN CORE_WIDTH CORE_HEIGHT SCAN_FLOP PLAIN_FLOPS
export TAP_CELL TAP_DISTANCE MACRO_HALO MACRO_CHANNEL BANK_ROW_NORTH BANK_ROW_MIDDLE BANK_ROW_SOUTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL PLACE_DENSITY

LAYOUT_STAGES := floorplan macros pins taps pdn scan global_place resize detail_place repair
SDC_SOURCES := $(wildcard constraints/$(DESIGN)/*.sdc)

.PHONY: synth place views $(LAYOUT_STAGES) FORCE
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
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(LOGS)/synth.log

synth: $(SYNTH_DIR)/$(DESIGN).v

# layout stages, each from the database of the one before
previous_floorplan := $(SYNTH_DIR)/$(DESIGN).v
previous_macros := $(BUILD)/floorplan.odb
previous_pins := $(BUILD)/macros.odb
previous_taps := $(BUILD)/pins.odb
previous_pdn := $(BUILD)/taps.odb
previous_scan := $(BUILD)/pdn.odb
previous_global_place := $(BUILD)/scan.odb
previous_resize := $(BUILD)/global_place.odb
previous_detail_place := $(BUILD)/resize.odb
previous_repair := $(BUILD)/detail_place.odb

define layout_stage
$(STAMPS)/$(1).sum: $(previous_$(1)) FORCE
	$$(call stamp,$(previous_$(1)) $(FLOW_SCRIPTS)$(1).tcl $(FLOW_SCRIPTS)common.tcl $(FLOW_CONFIG) $(SDC_SOURCES) $(PNR_SETTINGS),$(CORE_WIDTH) $(CORE_HEIGHT))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	STAGE=$(1) $(LAYPNR) -exit $(FLOW_SCRIPTS)$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

place: repair

# abstract and timing views of the placed shard for the top
VIEW_SOURCE ?= repair
VIEW_CORNERS := SS TT FF
export VIEW_SOURCE

$(STAMPS)/views.sum: $(BUILD)/$(VIEW_SOURCE).odb FORCE
	$(call stamp,$(BUILD)/$(VIEW_SOURCE).odb $(FLOW_SCRIPTS)views.tcl $(FLOW_SCRIPTS)common.tcl $(VIEWS_SDC_FILE) $(SDC_SOURCES),$(VIEW_CORNERS))

$(BUILD)/views/$(DESIGN).lef: $(STAMPS)/views.sum
	@mkdir -p $(LOGS)
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(LAYPNR) -exit $(FLOW_SCRIPTS)views.tcl 2>&1 | tee $(LOGS)/views_$(corner).log &&) true

views: $(BUILD)/views/$(DESIGN).lef

# picture of a stage for the run records
PICTURE_SOURCE ?= repair
PICTURE ?= $(BUILD)/$(PICTURE_SOURCE).png
export PICTURE_SOURCE PICTURE

picture: $(BUILD)/$(PICTURE_SOURCE).odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_SCRIPTS)picture.tcl > $(LOGS)/picture.log 2>&1
