DESIGN := mmp_top
BUILD := build/$(DESIGN)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# the shards are read as their abstract (LEF and Liberty), not as RTL
RTL_FILES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
RTL_PARAMETERS :=
SDC_FILE := constraints/$(DESIGN)/flow.sdc
VIEWS_SDC_FILE := constraints/$(DESIGN)/views.sdc
SHARD_VIEWS := build/mmp_shard/views
SHARD_LEF := $(SHARD_VIEWS)/mmp_shard.lef
SHARD_SS_LIB := $(SHARD_VIEWS)/mmp_shard_SS.lib
SHARD_FF_LIB := $(SHARD_VIEWS)/mmp_shard_FF.lib
SHARD_TT_LIB := $(SHARD_VIEWS)/mmp_shard_TT.lib

# Synthesis reads the shard's views of release 1.1 (make release-base), whose pins and function
# the shard keeps. The top's netlist, and the spine's congestion that follows from its placement,
# then do not change with each rebuild of the shard. The stages time against the shard's own views.
RELEASE_SHARD_VIEWS := build/release-1.1/build/mmp_shard/views
SYNTH_SHARD_SS_LIB := $(RELEASE_SHARD_VIEWS)/mmp_shard_SS.lib
SYNTH_SHARD_LEF := $(RELEASE_SHARD_VIEWS)/mmp_shard.lef

# libraries, first threshold first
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
MACROS := fakeregfile_64x64 fakeram_256x128
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
SS_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call ss_libs,$(vt))) $(MACRO_LIBS) $(SHARD_SS_LIB)
FF_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call ff_libs,$(vt))) $(MACRO_LIBS) $(SHARD_FF_LIB)
TT_LIB_FILES := $(foreach vt,$(VT_ORDER),$(call tt_libs,$(vt))) $(MACRO_LIBS) $(SHARD_TT_LIB)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_ORDER),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef) $(SHARD_LEF)

# synthesis
DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# the test-mode SDCs put case analysis on this buffer's output, so repair must not remove it
DONT_TOUCH_INSTANCES := *u_test_mode_buf

# floorplan
SITE := asap7sc7p5t
EDGE_MARGIN := 4.32
SHARD_CHANNEL := 4.32
MACRO_HALO := 2

# keep-out and spine
KEEPOUT_SIZE := 40 30
KEEPOUT_CHANNEL := 11.5
SPINE_ROW_CHANNEL := 8.64
MEMBERSHIP_PIN_CHANNEL := 10.8
BANK_PIN_CHANNEL := 8.64
BANK_BACK_CHANNEL := 2.16

# pins; the south ones as release 1.1 placed them (scripts/release_pins.py)
PIN_LAYERS_HORIZONTAL := M4
PIN_LAYERS_VERTICAL := M5
PIN_TABLE := flow/top/release-1.1-pins.txt

# taps
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25

# power grid
BUMP_PITCH := 50
BUMP_SIZE := 20
BUMP_OFFSET := 25

# scan
SCAN_SKIP_CLOCKS := tck

# placement
PLACE_DENSITY := 0.75
THREADS := 4

# clock trees: a trunk up the spine from the clk pin, with a tap for the spine's registers and one
# for each shard. The shard taps are delayed until each shard's port registers, at the insertion
# delay of its view, meet the spine registers' mean arrival at SS and FF, and each shard tap then
# takes the buffer that puts all its port registers within the limit less the guard at both
# corners. The balance chains are SLVT, whose delay scales from FF to SS as the trunk and the
# shards' own trees do (LVT chains left the north shards 13 ps late at FF, run 624).
CLOCK_WIRE_LAYER := M5
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TRUNK_BUFFER := BUFx16f_ASAP7_75t_L
NORTH_TRUNK_BUFFER := BUFx16f_ASAP7_75t_R
TAP_BUFFER := BUFx12_ASAP7_75t_L
TAP_BUFFERS := $(foreach size,4 6f 8 10 12 12f 16f 24,$(foreach vt,SL L R,BUFx$(size)_ASAP7_75t_$(vt)))
BALANCE_BUFFER := BUFx4_ASAP7_75t_SL
SHARD_SS_PORTS := $(SHARD_VIEWS)/mmp_shard_SS.ports
SHARD_FF_PORTS := $(SHARD_VIEWS)/mmp_shard_FF.ports
PORT_BUFFER := BUFx4_ASAP7_75t_R
CLOCK_OFFSET_LIMIT := 30
CLOCK_OFFSET_GUARD := 1
# The shards' port registers are centred 5 ps ahead of the spine registers' mean. The north
# shards' scan outputs leave half a cycle late through the shards' lockup latches and cross the die
# to the south edge, and the links into the shards had some 30 ps of setup to give (run 625).
CLOCK_SHARD_AIM := -5
SRAM_CLOCK_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_PIN_OFFSET := 3.0

# clock report limits, in percent: hold-buffer area of the cell area, SLVT cells of all cells
MAX_HOLD_BUFFER_PCT := 7
MAX_SLVT_PCT := 28

# Hold repair at FF, and the setup slack that the repairs aim for. Hold at the global routes
# takes only what misses there by over 80 ps, since the global routes put the spine's tree some
# 55 ps late at FF against the extracted wires: with release 1.1's settings the top's link inputs
# got 230 ps of delay cells and sign-off missed by 164 ps (run 621), and with 35 ps seven delay
# cells ahead of a purge output cost it 12 ps of setup at SS (run 625).
HOLD_CELLS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
HOLD_SLACK_MARGIN := 10
SETUP_SLACK_MARGIN := 15
GRT_HOLD_SLACK_MARGIN := -80

# routing
MIN_ROUTING_LAYER := M2
MIN_CLOCK_ROUTING_LAYER := M4
MAX_ROUTING_LAYER := M7
# Capacity held back at global routing, by layer. The spine's cut at the south membership pair has
# about 2,400 nets to take across 64 um, so the vertical layers M5 and M7 are given in full.
ROUTING_ADJUSTMENT := M2 0.2 M3 0.05 M4 0.2 M5 0.0 M6 0.1 M7 0.0
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# fill, in each threshold's implant; decap cells placed after routing can break spacing to the wires
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Spare cells for metal-only ECOs, in clusters fixed ahead of global placement, in the spine, the
# channels and the edge strips. The strips are narrow, so a pitch of 40 um with extra clusters past
# 26 um keeps every cell within 30 um of one. One cell of each kind keeps the clusters near 1% of
# the top's cell area; its registers are SDFHx1 on clk and aclk and DFFHQNx1 on tck.
SPARE_PREFIX := spare_
SPARE_PITCH := 40
SPARE_REACH := 26
SPARE_STEP := 2
SPARE_CELLS := INVx2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
               AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 \
               XOR2x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
SPARE_FLOPS := ^(SDF|DFF)
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
SPARE_TIE_FANOUT := 12
