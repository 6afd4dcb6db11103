SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LAYPNR ?= laypnr
FLAT_OUT ?= build/flat
FLAT_THREADS := 4
FLAT_MODES := func shift capture bist
FLAT_CORNERS := SS FF

# Liberty of both levels at each corner, with the shard's SRAMs and without its timing view
include flow/shard/config.mk
SHARD_SS_LIB_FILES := $(SS_LIB_FILES)
SHARD_FF_LIB_FILES := $(FF_LIB_FILES)
SHARD_MACROS := $(MACROS)
SHARD_BUILD := $(BUILD)
include flow/top/config.mk
TOP_BUILD := $(BUILD)
FLAT_SS_LIB_FILES := $(SHARD_SS_LIB_FILES) $(filter-out $(SHARD_SS_LIB_FILES) $(SHARD_SS_LIB),$(SS_LIB_FILES))
FLAT_FF_LIB_FILES := $(SHARD_FF_LIB_FILES) $(filter-out $(SHARD_FF_LIB_FILES) $(SHARD_FF_LIB),$(FF_LIB_FILES))

TOP_NETLIST := $(FLAT_OUT)/mmp_top.v
SHARD_NETLIST ?= $(SHARD_BUILD)/views/mmp_shard.v
TOP_SPEF ?= $(TOP_BUILD)/final.spef
SHARD_SPEF ?= $(SHARD_BUILD)/final.spef
FLAT_SHARDS := u_shard0 u_shard1 u_shard2 u_shard3
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_INPUTS := $(FLAT_SCRIPT) $(TOP_NETLIST) $(SHARD_NETLIST) $(TOP_SPEF) $(SHARD_SPEF) \
               $(wildcard constraints/mmp_top/*.sdc)

TOP_DESIGN := mmp_top
SHARD_DESIGN := mmp_shard
TOP_CONSTRAINTS := constraints/mmp_top
export TOP_DESIGN SHARD_DESIGN TOP_CONSTRAINTS TOP_NETLIST SHARD_NETLIST TOP_SPEF SHARD_SPEF \
       FLAT_SHARDS SHARD_MACROS CLOCK_OFFSET_LIMIT
export THREADS := $(FLAT_THREADS)

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_REPORTS := $(FLAT_RUNS:%=$(FLAT_OUT)/%.txt)
FLAT_SUMMARY := $(FLAT_OUT)/summary.txt

.PHONY: flat-timing flat-timing-selftest

# the routed top's netlist without fillers and taps, in which the shards are instances of a module
$(TOP_NETLIST): $(TOP_BUILD)/final.odb
	@mkdir -p $(FLAT_OUT)
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $< '$(FILL_CELLS) $(TAP_CELL)' $@ > $(FLAT_OUT)/netlist.tcl
	$(LAYPNR) -no_init -exit $(FLAT_OUT)/netlist.tcl > $(FLAT_OUT)/netlist.log 2>&1 || { tail -20 $(FLAT_OUT)/netlist.log; exit 1; }

# One session for each mode and corner. A run that ends without its verdict leaves no report.
# run: mode, corner, report, and further settings
define flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) LIB_FILES='$(FLAT_$(2)_LIB_FILES)' FLAT_REPORT=$(3).new FLAT_PATHS=$(basename $(3))_paths.txt $(4) \
	  $(LAYPNR) -threads $(FLAT_THREADS) -no_init -exit $(FLAT_SCRIPT) > $(basename $(3)).log 2>&1; \
	  status=$$?; grep -q '^\(PASS\|FAIL\) flat timing' $(3).new 2>/dev/null \
	  || { tail -20 $(basename $(3)).log; echo "$(1) $(2): stopped with status $$status before its verdict"; exit 1; }; \
	  mv $(3).new $(3); echo "$(1) $(2): status $$status, $$(tail -1 $(3))"
endef

$(FLAT_OUT)/%.txt: $(FLAT_INPUTS)
	@$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

# every mode at both corners, or the table says what is missing
flat-timing: $(FLAT_REPORTS)
	@{ echo "flat timing run of $$(date -u '+%Y-%m-%d %H:%M UTC'), tree at commit $$(git rev-parse --short HEAD)"; \
	  echo "layouts: $(TOP_BUILD)/final.odb of $$(date -u -r $(TOP_BUILD)/final.odb '+%Y-%m-%d %H:%M'), $(SHARD_BUILD)/final.odb of $$(date -u -r $(SHARD_BUILD)/final.odb '+%Y-%m-%d %H:%M')"; \
	  echo "offset: worst shard port register from the spine registers' mean (ps); slack: worst (ps), TNS (ps)"; \
	  { echo "mode corner offset setup tns hold tns link_setup link_hold stream_setup stream_hold purge_setup purge_hold config_setup config_hold ports_setup ports_hold result"; \
	    for run in $(FLAT_RUNS); do \
	      sed -n 's/^row //p' $(FLAT_OUT)/$$run.txt | grep . || echo "$${run%_*} $${run#*_} - - - - - - - - - - - - - - - FAIL"; \
	    done; } | column -t; \
	  grep -H '^FAIL' $(FLAT_REPORTS) | sed 's|^$(FLAT_OUT)/||' || true; \
	} > $(FLAT_SUMMARY)
	@cat $(FLAT_SUMMARY)
	@test "$$(awk 'NR > 4 && $$NF == "PASS"' $(FLAT_SUMMARY) | wc -l)" -eq $(words $(FLAT_RUNS)) \
	  && ! grep -q FAIL $(FLAT_SUMMARY)

# Shards whose clock comes 150 ps late must fail the offset and hold checks, and a missing SPEF and
# an unknown mode must fail before any timing.
FLAT_SELFTEST_CASE := tests/cases/flat_timing_late_shards.tcl
FLAT_SELFTEST := $(FLAT_OUT)/selftest
flat-timing-selftest: $(FLAT_INPUTS) $(FLAT_SELFTEST_CASE)
	@mkdir -p $(FLAT_SELFTEST)
	@rm -f $(FLAT_SELFTEST)/*.txt
	@$(call flat_run,func,FF,$(FLAT_SELFTEST)/late_shards.txt,FLAT_CASE=$(FLAT_SELFTEST_CASE))
	@grep -q '^FAIL flat timing' $(FLAT_SELFTEST)/late_shards.txt
	@test "$$(grep -c '^FAIL u_shard[0-3] port registers within' $(FLAT_SELFTEST)/late_shards.txt)" -eq 4
	@grep -q '^FAIL hold on link paths' $(FLAT_SELFTEST)/late_shards.txt
	@$(call flat_run,func,SS,$(FLAT_SELFTEST)/missing_spef.txt,TOP_SPEF=$(FLAT_SELFTEST)/absent.spef)
	@grep -q '^FAIL missing input: .*absent.spef' $(FLAT_SELFTEST)/missing_spef.txt
	@$(call flat_run,scan,SS,$(FLAT_SELFTEST)/missing_mode.txt)
	@grep -q '^FAIL no constraints for mode scan' $(FLAT_SELFTEST)/missing_mode.txt
	@echo "flat-timing-selftest: late shard clocks, a missing SPEF and an unknown mode failed as expected"
