# TOP
TOP_BUILD := build/top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_ORFS := $(CURDIR)/$(TOP_BUILD)/orfs
TOP_SYNTH_RESULTS := $(TOP_ORFS)/results/asap7/fxm_top/base
TOP_SYNTH_REPORTS := $(TOP_ORFS)/reports/asap7/fxm_top/base
TOP_VIEWS := $(TOP_BUILD)/partition
TOP_RTL ?= rtl/fxm_pkg.sv $(filter-out rtl/fxm_pkg.sv,$(wildcard rtl/*.sv))
TOP_SDC := $(wildcard constraints/top_*.sdc) constraints/top_common.tcl
TOP_COMMON := flow/top/top_common.tcl $(TOP_SDC)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_OPENROAD := openroad -no_init -threads 4 -exit

# The views of the partition are read in its worst corner, with the kit cells
# that its RTL instantiates.
TOP_KIT_LIBS := $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

ORFS_TOP := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_ORFS) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	TOP_VIEWS=$(abspath $(TOP_VIEWS))

.PHONY: top-views top-synth top-floorplan top-pdn top-ir-grid top-place top-early clean-top

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-ir-grid: $(TOP_BUILD)/ir_grid/summary.txt
top-place: $(TOP_BUILD)/3_place.odb

# PARTITION VIEWS
# The abstract has the planned outline and the pins by edge. The timing views
# are estimated from the ports, and replaced by ones written from the
# partition's latest placed database when there is one. The database is not a
# prerequisite, so that the top never starts the partition flow: make
# top-views again after a partition run.
TOP_PARTITION_DB ?= $(firstword $(wildcard $(addprefix build/partition/,final.odb cts.odb placed.odb)))

$(TOP_VIEWS)/fxm_partition.lef: $(call stamp,flow/top/partition_views.tcl) $(call stamp,flow/top/partition_model.tcl) $(call stamp,$(TOP_RTL))
	mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	KIT_LIBS="$(TOP_KIT_LIBS)" PARTITION_FILES="$(TOP_RTL)" VIEW_DIR=$(TOP_VIEWS) \
		yosys -q -l $(TOP_LOGS)/partition_views.log -c flow/top/partition_views.tcl
	if [ -n "$(TOP_PARTITION_DB)" ]; then \
		for corner in SS TT FF; do \
			PARTITION_DB=$(TOP_PARTITION_DB) VIEW_DIR=$(TOP_VIEWS) CORNER=$$corner \
				$(TOP_OPENROAD) flow/top/partition_model.tcl > $(TOP_LOGS)/partition_model_$$corner.log 2>&1; \
		done; \
	fi

top-views:
	rm -f $(TOP_VIEWS)/fxm_partition.lef
	$(MAKE) --no-print-directory $(TOP_VIEWS)/fxm_partition.lef

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(call stamp,$(TOP_RTL)) $(call stamp,flow/top/config.mk) $(call stamp,$(TOP_SDC)) $(TOP_VIEWS)/fxm_partition.lef
	mkdir -p $(TOP_LOGS)
	$(ORFS_TOP) synth
	cp $(TOP_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(TOP_SYNTH_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_SYNTH_REPORTS)/synth_stat.txt $(TOP_LOGS)/synth_stat.txt

# FLOORPLAN, GRID AND PLACEMENT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(call stamp,flow/top/floorplan.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(call stamp,flow/top/pdn.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_LOGS)/pdn.log

$(TOP_BUILD)/ir_grid/summary.txt: $(TOP_BUILD)/2_pdn.odb $(call stamp,flow/top/ir_grid.tcl) $(call stamp,$(TOP_COMMON))
	mkdir -p $(TOP_BUILD)/ir_grid
	$(TOP_OPENROAD) flow/top/ir_grid.tcl 2>&1 | tee $(TOP_LOGS)/ir_grid.log

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb $(call stamp,flow/top/place.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_LOGS)/place.log

top-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/fxm_top.toml --early $< --out build/signoff_early_top

CI_TOP := top-synth

clean-top:
	rm -rf $(TOP_BUILD)

# FLOORPLAN CHECK
# Column, channels, margins, pin sides and routing layers of the top, and the
# same check failing on a column with one channel too wide.
top-check: $(TOP_BUILD)/2_floorplan.odb
	$(TOP_OPENROAD) flow/top/check_floorplan.tcl 2>&1 | tee $(TOP_LOGS)/check_floorplan.log

top-check-fault: $(TOP_BUILD)/2_floorplan.odb
	mkdir -p $(TOP_BUILD)/tests
	FAULT_INPUT=$< FAULT_OUTPUT=$(TOP_BUILD)/tests/wide_channel.odb $(TOP_OPENROAD) tests/cases/top_wide_channel.tcl
	if FLOORPLAN_DB=$(TOP_BUILD)/tests/wide_channel.odb $(TOP_OPENROAD) flow/top/check_floorplan.tcl \
	    > $(TOP_LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "The top floorplan check passed a wide channel"; exit 1; fi
	grep "channel below u_part7" $(TOP_LOGS)/check_floorplan_fault.log
