DESIGN := mmp_shard
BUILD ?= build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/shard/*.sv))
RTL_PARAMETERS ?=
# Synthesis reads the flow's constraints, the layout stages those with the port groups held too.
SYNTH_SDC_FILE := constraints/$(DESIGN)/flow.sdc
SDC_FILE := constraints/$(DESIGN)/layout.sdc
VIEWS_SDC_FILE := constraints/$(DESIGN)/views.sdc

# libraries, one set for each threshold voltage
VT_ORDER := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
ff_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz
tt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz
MACROS := fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
SS_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call ss_libs,$(vt))) $(MACRO_LIBS)
FF_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call ff_libs,$(vt))) $(MACRO_LIBS)
TT_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call tt_libs,$(vt))) $(MACRO_LIBS)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_ORDER),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# synthesis
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# floorplan
CORE_UTILIZATION := 62
LINK_PIN_SPAN := 30
CORE_WIDTH ?= 199.80
CORE_HEIGHT ?= 199.80
SCAN_FLOP := SDFHx1_ASAP7_75t_R
PLAIN_FLOPS := DFFHQN*
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
MACRO_HALO := 2
MACRO_CHANNEL := 18.36
BANK_PAIR_GAP := 0.54
BANK_ROW_NORTH ?= g_bank\[0\]\.u_class
BANK_ROW_MIDDLE ?= \.u_group
BANK_ROW_SOUTH ?= g_bank\[1\]\.u_class

# pins as release 1.1 placed them (scripts/release_pins.py)
PIN_TABLE := flow/shard/release-1.1-pins.txt

# scan stitching after global placement
POST_GLOBAL_PLACE_TCL := flow/scan/stitch_shard.tcl
POST_GLOBAL_PLACE_INPUTS := flow/scan/chains.tcl

# routing
MIN_ROUTING_LAYER := M2
MIN_CLOCK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M6
ROUTING_ADJUSTMENT := 0.25
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# placement
PLACE_DENSITY := 0.70
THREADS := 8

# clock tree
CLOCK_PORT := clk
CLOCK_WIRE_LAYER := M5
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
SRAM_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
SRAM_CLOCK_BUFFER_OFFSET := 3.0
SRAM_CLOCK_LEVELS_UP := 2

# hold repair, at FF
HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
HOLD_SLACK_MARGIN := 10

# setup slack that the routed repair aims for, the project's margin over the specification's bar
SETUP_SLACK_MARGIN := 10

# Fill and stream. Decap cells placed after routing can break spacing to the wires, and each
# threshold voltage needs fillers of its own implant.
FILL_CELLS := $(foreach vt,$(VT_ORDER),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
GDS_ALLOW_EMPTY := fake.*

# Spare cells for metal-only ECOs, in clusters after scan stitching. The mix follows the shard's
# own: inverters and AND-OR gates lead, and every register is SDFHx1 without a reset.
SPARE_PREFIX := spare_
SPARE_PITCH := 33.3
SPARE_REACH := 25
SPARE_STEP := 2
SPARE_CELLS := INVx2_ASAP7_75t_R 8 BUFx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 \
               AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 \
               AO21x1_ASAP7_75t_R 3 OA21x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 \
               SDFHx1_ASAP7_75t_R 4 TIEHIx1_ASAP7_75t_R 1
SPARE_FLOPS := ^(SDF|DFF)
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
SPARE_TIE_FANOUT := 12
