ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/unit
RTL := $(ROOT)/rtl

MODELS := $(wildcard $(RTL)/models/*.v)
SRAM := $(RTL)/common/bist_march.sv $(wildcard $(RTL)/common/sram_*.sv) $(MODELS)
SYNC := $(RTL)/common/sync_2ff.sv $(RTL)/common/reset_sync.sv
CELLS := $(ROOT)/tb/unit/cells.v

SRC_tb_sram := $(SRAM)
SRC_tb_shard_bist := $(SRAM) $(RTL)/shard/shard_bist_ctrl.sv
SRC_tb_top_bist := $(SYNC) $(CELLS) $(RTL)/shard/shard_bist_ctrl.sv $(RTL)/top/top_bist_ctrl.sv $(RTL)/top/mmp_tap.sv
SRC_tb_tap := $(SYNC) $(CELLS) $(RTL)/top/mmp_tap.sv
SRC_tb_common := $(SYNC) $(CELLS) $(RTL)/common/clock_gate.sv
SRC_tb_shard_rearm := $(SRAM) $(CELLS) $(RTL)/common/clock_gate.sv $(wildcard $(RTL)/shard/*.sv)

# Icarus does not read the shard's RTL, so the shard's own bench runs in Verilator only
FOUR_STATE_BENCHES := tb_sram tb_shard_bist tb_top_bist tb_tap tb_common
BENCHES := $(FOUR_STATE_BENCHES) tb_shard_rearm
# the RTL that synthesis reads: the macros are black boxes from their Liberty, as in the flow
DESIGN := $(RTL)/common/bist_march.sv $(wildcard $(RTL)/common/sram_*.sv) $(SYNC) \
	$(RTL)/common/clock_gate.sv $(RTL)/shard/shard_bist_ctrl.sv $(RTL)/top/top_bist_ctrl.sv $(RTL)/top/mmp_tap.sv
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram_256x128

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style
IVERILOG_FLAGS := -g2012

.PHONY: all verilator iverilog lint read $(BENCHES)

all: lint read verilator iverilog

verilator: $(BENCHES)

$(BENCHES):
	@mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/$@/obj \
		$(SRC_$@) $(ROOT)/tb/unit/$@.sv > $(BUILD)/$@/build.log 2>&1 || { cat $(BUILD)/$@/build.log; exit 1; }
	$(BUILD)/$@/obj/V$@ | tee $(BUILD)/$@/run.log
	@grep -q "^PASS $@" $(BUILD)/$@/run.log

# four-state runs, where the X checks of the models and the TAP take effect
iverilog: $(addprefix four_state_,$(FOUR_STATE_BENCHES))

four_state_%:
	@mkdir -p $(BUILD)/iverilog
	echo "+timescale+1ns/1ps" > $(BUILD)/iverilog/timescale.cf
	iverilog $(IVERILOG_FLAGS) -c $(BUILD)/iverilog/timescale.cf -s $* -o $(BUILD)/iverilog/$*.vvp $(SRC_$*) $(ROOT)/tb/unit/$*.sv
	vvp -n $(BUILD)/iverilog/$*.vvp | tee $(BUILD)/iverilog/$*.log
	@grep -q "^PASS $*" $(BUILD)/iverilog/$*.log

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module sram_1r1w_128x64 $(ROOT)/tb/unit/models.vlt $(SRAM)
	verilator --lint-only -Wall --top-module sram_1r1w_64x64 $(ROOT)/tb/unit/models.vlt $(SRAM)
	verilator --lint-only -Wall --top-module sram_1rw_256x32 $(ROOT)/tb/unit/models.vlt $(SRAM)
	verilator --lint-only -Wall --top-module sram_1rw_64x256 $(ROOT)/tb/unit/models.vlt $(SRAM)
	verilator --lint-only -Wall --top-module sram_1rw_256x128 $(ROOT)/tb/unit/models.vlt $(SRAM)
	verilator --lint-only -Wall --top-module shard_bist_ctrl $(RTL)/shard/shard_bist_ctrl.sv
	verilator --lint-only -Wall --top-module top_bist_ctrl $(SYNC) $(RTL)/top/top_bist_ctrl.sv
	verilator --lint-only -Wall --top-module mmp_tap $(SYNC) $(CELLS) $(RTL)/top/mmp_tap.sv
	verilator --lint-only -Wall --top-module clock_gate $(CELLS) $(RTL)/common/clock_gate.sv
	verilator --lint-only -Wall --top-module sync_2ff $(RTL)/common/sync_2ff.sv
	verilator --lint-only -Wall --top-module reset_sync $(RTL)/common/reset_sync.sv

# kit cells and macros as black boxes from the platform's Liberty
LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
read:
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/read.log -p "read_liberty -lib $(LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
		read_liberty -lib $(LIBERTY)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; \
		$(foreach macro,$(MACROS),read_liberty -lib $(LIBERTY)/$(macro).lib;) \
		read_slang $(DESIGN); hierarchy -check"
