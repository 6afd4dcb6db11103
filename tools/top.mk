TOP_LAYOUT_STAGES := floorplan macros keepout pins taps pdn scan global_place resize detail_place repair
TOP_TARGETS := top-synth top-place top-bumps top-picture top-clean $(addprefix top-,$(TOP_LAYOUT_STAGES))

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
PYTHON ?= python3
PNR_SETTINGS ?= tools/layout_settings.tcl
TOP_SCRIPTS := $(dir $(TOP_CONFIG))
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

TOP_SETTINGS := DESIGN BUILD PLATFORM_DIR THREADS SYNTH_DIR SDC_FILE RTL_FILES RTL_PARAMETERS \
                DONT_USE_CELLS DONT_TOUCH_INSTANCES SS_LIB_FILES FF_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS \
                SITE EDGE_MARGIN SHARD_CHANNEL MACRO_HALO KEEPOUT_SIZE KEEPOUT_CHANNEL SPINE_ROW_CHANNEL \
                MEMBERSHIP_PIN_CHANNEL BANK_PIN_CHANNEL BANK_BACK_CHANNEL PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL \
                TAP_CELL TAP_DISTANCE BUMP_PITCH BUMP_SIZE BUMP_OFFSET SCAN_SKIP_CLOCKS \
                MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PNR_SETTINGS
export $(TOP_SETTINGS)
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
$(STAMPS)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(TOP_CONFIG) $(RTL_FILES) $(SDC_SOURCES) $(SS_LIB_FILES) $(MACRO_LEFS),$(call settings,RTL_FILES RTL_PARAMETERS DONT_USE_CELLS SS_LIB_FILES SDC_FILE))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(GATESYN) tools/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

top-synth: $(SYNTH_DIR)/$(DESIGN).v

# layout stages, each from the database of the one before
previous_floorplan := $(SYNTH_DIR)/$(DESIGN).v
previous_macros := $(BUILD)/floorplan.odb
previous_keepout := $(BUILD)/macros.odb
previous_pins := $(BUILD)/keepout.odb
previous_taps := $(BUILD)/pins.odb
previous_pdn := $(BUILD)/taps.odb
previous_scan := $(BUILD)/pdn.odb
previous_global_place := $(BUILD)/scan.odb
previous_resize := $(BUILD)/global_place.odb
previous_detail_place := $(BUILD)/resize.odb
previous_repair := $(BUILD)/detail_place.odb

define layout_stage
$(STAMPS)/$(1).sum: $(previous_$(1)) FORCE
	$$(call stamp,$(previous_$(1)) $(TOP_SCRIPTS)$(1).tcl $(TOP_SCRIPTS)common.tcl $(TOP_CONFIG) $(SDC_SOURCES) $(MACRO_LEFS) $(PNR_SETTINGS),$(call settings,$(TOP_SETTINGS)))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(LOGS)
	STAGE=$(1) $(LAYPNR) -threads $(THREADS) -no_init -exit $(TOP_SCRIPTS)$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LOGS)/$(1).log; exit 1; }

top-$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(TOP_LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

top-place: top-repair

# sign-off's power.sources: points on the M9 straps under each bump
$(BUILD)/power_sources.toml: $(BUILD)/pdn.odb $(TOP_SCRIPTS)bump_sources.py
	$(PYTHON) $(TOP_SCRIPTS)bump_sources.py $(BUILD)/pdn.def $@

top-bumps: $(BUILD)/power_sources.toml

# a picture of the placed top, drawn by OpenROAD's viewer
$(BUILD)/layout.png: $(BUILD)/repair.odb $(TOP_SCRIPTS)picture.tcl
	DEF_FILE=$(BUILD)/repair.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_SCRIPTS)picture.tcl > $(LOGS)/picture.log 2>&1

top-picture: $(BUILD)/layout.png

top-clean:
	rm -rf $(BUILD)

endif
