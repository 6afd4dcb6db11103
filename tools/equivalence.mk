EQCHECK_TARGETS := equivalence equivalence-selftest eqcheck-shard eqcheck-top eqcheck-selftest

# Each level reads its own flow configuration, whose names clash, so it runs in a make of its own.
ifndef EQ_LEVEL

SHARD_LAYOUT_STAGE ?= final
TOP_LAYOUT_STAGE ?= final

.PHONY: $(EQCHECK_TARGETS)
equivalence: eqcheck-shard eqcheck-top
equivalence-selftest: eqcheck-selftest

eqcheck-shard:
	@$(MAKE) --no-print-directory -f tools/equivalence.mk EQ_LEVEL=shard LAYOUT_STAGE=$(SHARD_LAYOUT_STAGE) level

eqcheck-top:
	@$(MAKE) --no-print-directory -f tools/equivalence.mk EQ_LEVEL=top LAYOUT_STAGE=$(TOP_LAYOUT_STAGE) level

eqcheck-selftest:
	@$(MAKE) --no-print-directory -f tools/equivalence.mk EQ_LEVEL=top level-selftest

else

include flow/$(EQ_LEVEL)/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
PYTHON ?= python3
EQ_THREADS := 4
EQ_BUDGET_S ?= 1800

# eqcheck refuses a path through a symbolic link, and build/ is one
EQ_DIR := $(shell mkdir -p build/eqcheck/$(EQ_LEVEL)/in && realpath build/eqcheck/$(EQ_LEVEL))
EQ_IN := $(EQ_DIR)/in
HELPERS := tools/eqcheck

# level settings
ifeq ($(EQ_LEVEL),shard)
REF_SOURCES := $(RTL_FILES)
REF_OPTIONS :=
EQ_LIBS := $(SS_LIB_FILES)
SCAN_WIRING :=
else
REF_SOURCES := $(RTL_FILES) rtl/shard/mmp_shard.sv
REF_OPTIONS := --blackbox mmp_shard
EQ_LIBS := $(filter-out $(SHARD_SS_LIB),$(SS_LIB_FILES))
# The placed top feeds each shard's scan_in from its own chain segments through lockup latches.
# The copy gives the pins back the top's scan_in bits as the RTL has them, so the chains are left
# to the scan shift simulation.
SCAN_WIRING := --connect 'u_shard0/scan_in=scan_in[3:0]' --connect 'u_shard1/scan_in=scan_in[7:4]' \
               --connect 'u_shard2/scan_in=scan_in[11:8]' --connect 'u_shard3/scan_in=scan_in[15:12]'
endif

comma := ,
space := $() $()
LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(realpath $(EQ_LIBS)),'$(lib)'))

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
LAYOUT_DB := $(BUILD)/$(LAYOUT_STAGE).odb

.PHONY: level level-selftest FORCE
FORCE:

# reference from the current RTL, the shard a box at the top; the list catches a file removed
$(EQ_IN)/sources.txt: FORCE
	@echo $(REF_SOURCES) $(EQ_LIBS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_IN)/ref.v: $(EQ_IN)/sources.txt $(REF_SOURCES) $(EQ_LIBS)
	$(GATESYN) ref --threads $(EQ_THREADS) --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(REF_OPTIONS) --remove-port scan_out \
	  --findings $(EQ_IN)/findings.txt -o $@ $(REF_SOURCES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@grep -vE '^(wire|module|file) ' $(EQ_IN)/findings.txt | sed 's/^/eqcheck $(EQ_LEVEL) reference: /'

# netlists in functional mode
$(EQ_IN)/synth.v: $(SYNTH_NETLIST) $(HELPERS)/functional_netlist.py
	$(PYTHON) $(HELPERS)/functional_netlist.py $< $@ --top $(DESIGN) --drop-output scan_out

$(EQ_IN)/layout_source.txt: FORCE
	@echo $(LAYOUT_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQ_IN)/layout_full.v: $(LAYOUT_DB) $(EQ_IN)/layout_source.txt $(HELPERS)/write_netlist.tcl
	LAYOUT_DB=$< NETLIST=$@ $(LAYPNR) -threads $(EQ_THREADS) -no_init -exit $(HELPERS)/write_netlist.tcl \
	  > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }

$(EQ_IN)/layout.v: $(EQ_IN)/layout_full.v $(HELPERS)/functional_netlist.py
	$(PYTHON) $(HELPERS)/functional_netlist.py $< $@ --top $(DESIGN) --drop-output scan_out $(SCAN_WIRING)

# jobs: what is compared, then the level's keys, then the run's
job_kind_synth := rtl
job_kind_layout := netlist
job_kind_miswired := rtl

$(EQ_DIR)/%.yaml: FORCE
	@{ sed "s|@NETLIST@|$*|" $(HELPERS)/$(job_kind_$*).yaml; cat $(HELPERS)/$(EQ_LEVEL).yaml; \
	  echo "liberty_files: [$(LIBERTY)]"; echo "threads: $(EQ_THREADS)"; echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: '$*.json'"; echo "log_file: '$*.log'"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A proof leaves a pass file, so make proves again only when the reference, the netlist or the
# job has changed. Only exit 0 passes; 2 is no answer and fails like 1.
define prove
	@rm -f $@
	@start=$$(date +%s); cd $(EQ_DIR) && $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	  grep -E '\] (Verdict|diagnosis|Found difference)' $(1).out | sed 's/^.*\[eqcheck\] /eqcheck $(EQ_LEVEL) $(1): /'; \
	  echo "eqcheck $(EQ_LEVEL) $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	@touch $@
endef

$(EQ_DIR)/synth.pass: $(EQ_IN)/ref.v $(EQ_IN)/synth.v $(EQ_DIR)/synth.yaml $(HELPERS)/rtl.yaml $(HELPERS)/$(EQ_LEVEL).yaml
	$(call prove,synth)

$(EQ_DIR)/layout.pass: $(EQ_DIR)/synth.pass $(EQ_IN)/layout.v $(EQ_DIR)/layout.yaml $(HELPERS)/netlist.yaml
	$(call prove,layout)

level: $(EQ_DIR)/synth.pass $(EQ_DIR)/layout.pass
	@echo "eqcheck $(EQ_LEVEL): the synthesized and $(LAYOUT_STAGE) netlists are equivalent to the RTL"

# bad input: the synthesized netlist with shard 0's fill_valid taken from shard 1
$(EQ_IN)/miswired.v: $(EQ_IN)/synth.v $(HELPERS)/functional_netlist.py
	$(PYTHON) $(HELPERS)/functional_netlist.py $< $@ --top $(DESIGN) --connect 'u_shard0/fill_valid=s1_fill_valid'

level-selftest: $(EQ_IN)/ref.v $(EQ_IN)/miswired.v $(EQ_DIR)/miswired.yaml
	@cd $(EQ_DIR) && $(EQCHECK) --config miswired.yaml > miswired.out 2>&1; status=$$?; \
	  grep -E '\] (Verdict|Found difference)' miswired.out | sed 's/^.*\[eqcheck\] /eqcheck-selftest: /'; \
	  test $$status -eq 1 && grep -q 'Found difference for PO: u_shard0.fill_valid' miswired.out
	@echo "eqcheck-selftest: the miswired netlist was found not equivalent at u_shard0.fill_valid"

endif
