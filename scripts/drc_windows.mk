SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PYTHON_EXE ?= python3
DRC_LEVEL ?= mmp_shard
DRC_RUNS ?= build/signoff/$(DRC_LEVEL) $(sort $(wildcard build/signoff/drc-$(DRC_LEVEL)-seed-*))
DRC_JOBS ?= 8
DRC_WINDOWS_OUT ?= build/signoff/drc_windows_$(DRC_LEVEL).txt
DRC_SELFTEST := build/signoff/drc_windows_selftest

.PHONY: drc-windows drc-windows-selftest drc-map

# the windows that the sign-off run and every further draw of one level checked, and their union
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --jobs $(DRC_JOBS) --out $(DRC_WINDOWS_OUT)

# the checked windows over the die, with the level's blocks and macros outlined
DRC_MAP ?= build/signoff/drc_map_$(DRC_LEVEL).png
DRC_MAP_DEF ?= build/$(DRC_LEVEL)/final.def
DRC_MAP_LEFS ?= build/mmp_shard/views/mmp_shard.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef)

drc-map:
	$(PYTHON_EXE) scripts/drc_map.py --windows $(DRC_WINDOWS_OUT) --def $(DRC_MAP_DEF) --lef $(DRC_MAP_LEFS) --block mmp_shard --out $(DRC_MAP)

# A run folder that lost one of its window files must fail, since the report names more windows.
drc-windows-selftest:
	@rm -rf $(DRC_SELFTEST); mkdir -p $(DRC_SELFTEST)/drc
	@first=$(firstword $(DRC_RUNS)); cp $$first/report.json $(DRC_SELFTEST)/; ln -s $$(realpath $$first/drc/window0.gds) $(DRC_SELFTEST)/drc/window0.gds
	@! $(PYTHON_EXE) scripts/drc_windows.py $(DRC_SELFTEST) > $(DRC_SELFTEST)/out.txt 2>&1 || { echo "FAIL drc_windows.py passed on a run with one window file"; exit 1; }
	@grep 'the report says' $(DRC_SELFTEST)/out.txt || { cat $(DRC_SELFTEST)/out.txt; echo "FAIL drc_windows.py did not report the missing windows"; exit 1; }
	@echo "drc-windows-selftest: a run folder with one window file failed as expected"
