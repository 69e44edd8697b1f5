SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES := 4
export NUM_CORES

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
SIGNOFF := signoff

# PARTITION
PARTITION_BUILD := build/partition
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_ORFS := $(CURDIR)/$(PARTITION_BUILD)/orfs
PARTITION_SYNTH_RESULTS := $(PARTITION_ORFS)/results/asap7/fxm_partition/base
PARTITION_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/fxm_partition.json)
PARTITION_SDC := $(wildcard constraints/partition_*.sdc) constraints/partition_ports.tcl
PARTITION_COMMON := flow/scripts/partition_common.tcl $(PARTITION_SDC)

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list
# is given on the command line.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_PARTITION := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/partition/config.mk \
	WORK_HOME=$(PARTITION_ORFS) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(PARTITION_DONT_USE)"

.PHONY: partition-synth partition-floorplan partition-pdn partition-scan
.PHONY: partition-global-place partition-place partition-check partition-check-fault partition-early
.PHONY: ci-partition ci clean-partition

partition-synth: $(PARTITION_BUILD)/synth.v
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-pdn: $(PARTITION_BUILD)/pdn.odb
partition-scan: $(PARTITION_BUILD)/scan.odb
partition-global-place: $(PARTITION_BUILD)/global_place.odb
partition-place: $(PARTITION_BUILD)/placed.odb

$(PARTITION_LOGS):
	mkdir -p $@

$(PARTITION_BUILD)/synth.v: $(PARTITION_RTL) designs/fxm_partition.json flow/partition/config.mk | $(PARTITION_LOGS)
	$(ORFS_PARTITION) synth
	cp $(PARTITION_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(PARTITION_ORFS)/reports/asap7/fxm_partition/base/synth_stat.txt $(PARTITION_LOGS)/synth_stat.txt

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/synth.v flow/scripts/partition_floorplan.tcl $(PARTITION_COMMON) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_floorplan.tcl 2>&1 | tee $(PARTITION_LOGS)/floorplan.log

$(PARTITION_BUILD)/pdn.odb: $(PARTITION_BUILD)/floorplan.odb flow/scripts/partition_pdn.tcl $(PARTITION_COMMON) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_pdn.tcl 2>&1 | tee $(PARTITION_LOGS)/pdn.log

$(PARTITION_BUILD)/scan.odb: $(PARTITION_BUILD)/pdn.odb flow/scripts/partition_scan.tcl $(PARTITION_COMMON) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_scan.tcl 2>&1 | tee $(PARTITION_LOGS)/scan.log

$(PARTITION_BUILD)/global_place.odb: $(PARTITION_BUILD)/scan.odb flow/scripts/partition_global_place.tcl flow/scripts/partition_stitch.tcl $(PARTITION_COMMON) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_global_place.tcl 2>&1 | tee $(PARTITION_LOGS)/global_place.log

$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/global_place.odb flow/scripts/partition_place.tcl $(PARTITION_COMMON) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_place.tcl 2>&1 | tee $(PARTITION_LOGS)/place.log

partition-check: $(PARTITION_BUILD)/placed.odb | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 | tee $(PARTITION_LOGS)/check_floorplan.log

# The check must reject a database with one bank turned the wrong way.
partition-check-fault: $(PARTITION_BUILD)/placed.odb
	mkdir -p $(PARTITION_BUILD)/tests
	FAULT_INPUT=$< FAULT_OUTPUT=$(PARTITION_BUILD)/tests/rotated_macro.odb $(OPENROAD) tests/cases/rotated_macro.tcl
	if PLACED_DB=$(PARTITION_BUILD)/tests/rotated_macro.odb $(OPENROAD) flow/scripts/check_floorplan.tcl \
	    > $(PARTITION_LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "The floorplan check passed a rotated bank"; exit 1; fi
	grep "is R0, expected MY" $(PARTITION_LOGS)/check_floorplan_fault.log

partition-early: $(PARTITION_BUILD)/placed.odb
	$(SIGNOFF) run signoff/fxm_partition.toml --early $< --out build/signoff_early_partition

# Legal placement is a minute past global placement, and the floorplan check
# needs it, since global placement leaves cells over the keep-outs.
ci-partition: partition-check partition-early

clean-partition:
	rm -rf $(PARTITION_BUILD)

# TOP
-include flow/top.mk

ci: ci-partition $(CI_TOP)

# PROJECT TESTS
-include tests/tests.mk
