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

.PHONY: top-views top-synth top-floorplan top-pdn top-ir-grid top-scan top-global-place top-place top-early clean-top

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-ir-grid: $(TOP_BUILD)/ir_grid/summary.txt
top-scan: $(TOP_BUILD)/2_scan.odb
top-global-place: $(TOP_BUILD)/3_global_place.odb
top-place: $(TOP_BUILD)/3_place.odb

# PARTITION VIEWS
# The early abstract has the planned outline and the pins by edge, and the
# timing views are estimated from the ports. Once the partition's grid is
# built, the abstract takes the outline, pins and supply straps from the
# partition's database, and once its clock tree is built, the timing views are
# written from it. The databases are not prerequisites, so that the top never
# starts the partition flow: make top-views again after a partition run.
TOP_PARTITION_LAYOUT ?= $(wildcard build/partition/pdn.odb)
TOP_PARTITION_DB ?= $(firstword $(wildcard $(addprefix build/partition/,final.odb cts.odb)))

$(TOP_VIEWS)/fxm_partition.lef: $(call stamp,flow/top/partition_views.tcl) $(call stamp,flow/top/partition_abstract.tcl) $(call stamp,flow/top/partition_model.tcl) $(call stamp,$(TOP_RTL))
	mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	KIT_LIBS="$(TOP_KIT_LIBS)" PARTITION_FILES="$(TOP_RTL)" VIEW_DIR=$(TOP_VIEWS) \
		yosys -q -l $(TOP_LOGS)/partition_views.log -c flow/top/partition_views.tcl
	if [ -n "$(TOP_PARTITION_LAYOUT)" ]; then \
		PARTITION_DB=$(TOP_PARTITION_LAYOUT) VIEW_DIR=$(TOP_VIEWS) \
			$(TOP_OPENROAD) flow/top/partition_abstract.tcl > $(TOP_LOGS)/partition_abstract.log 2>&1; \
	fi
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
# Synthesis reads only the partition's ports, which follow the RTL, so a new
# abstract does not redo it.
$(TOP_BUILD)/1_synth.v: $(call stamp,$(TOP_RTL)) $(call stamp,flow/top/config.mk) $(call stamp,$(TOP_SDC)) | $(TOP_VIEWS)/fxm_partition.lef
	mkdir -p $(TOP_LOGS)
	$(ORFS_TOP) synth
	cp $(TOP_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(TOP_SYNTH_RESULTS)/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_SYNTH_REPORTS)/synth_stat.txt $(TOP_LOGS)/synth_stat.txt

# FLOORPLAN, GRID AND PLACEMENT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(call stamp,$(TOP_VIEWS)/fxm_partition.lef) $(call stamp,flow/top/floorplan.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_LOGS)/floorplan.log

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(call stamp,flow/top/pdn.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_LOGS)/pdn.log

$(TOP_BUILD)/ir_grid/summary.txt: $(TOP_BUILD)/2_pdn.odb $(call stamp,flow/top/ir_grid.tcl) $(call stamp,$(TOP_COMMON))
	mkdir -p $(TOP_BUILD)/ir_grid
	$(TOP_OPENROAD) flow/top/ir_grid.tcl 2>&1 | tee $(TOP_LOGS)/ir_grid.log

# SCAN AND PLACEMENT
# Flops become scan flops on the grid's database, and the top's own chains are
# stitched by location after global placement.
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_pdn.odb $(call stamp,flow/top/scan.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/scan.tcl 2>&1 | tee $(TOP_LOGS)/scan.log

$(TOP_BUILD)/3_global_place.odb: $(TOP_BUILD)/2_scan.odb $(call stamp,flow/top/global_place.tcl) $(call stamp,flow/top/stitch.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/global_place.tcl 2>&1 | tee $(TOP_LOGS)/global_place.log

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_global_place.odb $(call stamp,flow/top/place.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_LOGS)/place.log

# VIEWS FOR THE TREE
# The clock tree and every later stage are built on the partition's hand-off
# views once they exist, and on the early views until then. The copies are
# rewritten only when their content changes, so that the views' arrival redoes
# the tree and what follows it, and nothing before it.
TOP_TREE_VIEWS := $(TOP_BUILD)/tree_views
TOP_TREE_SOURCE := $(if $(wildcard $(PARTITION_VIEWS)/fxm_partition.lef),$(PARTITION_VIEWS),$(TOP_VIEWS))
TOP_TREE_FILES := $(addprefix $(TOP_TREE_VIEWS)/,fxm_partition.lef fxm_partition_SS.lib fxm_partition_TT.lib fxm_partition_FF.lib)
TOP_STAGE := TOP_VIEWS=$(TOP_TREE_VIEWS) $(TOP_OPENROAD)

$(TOP_TREE_VIEWS)/%: FORCE | $(TOP_VIEWS)/fxm_partition.lef
	@mkdir -p $(@D)
	@cmp -s $(TOP_TREE_SOURCE)/$* $@ || { cp $(TOP_TREE_SOURCE)/$* $@; echo "Tree view $* from $(TOP_TREE_SOURCE)"; }

# CLOCK TREE, ROUTING AND FILL
$(TOP_BUILD)/4_tree.odb: $(TOP_BUILD)/3_place.odb $(TOP_TREE_FILES) $(call stamp,flow/top/cts.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_STAGE) flow/top/cts.tcl 2>&1 | tee $(TOP_LOGS)/cts.log

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_tree.odb $(call stamp,flow/top/cts_repair.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_STAGE) flow/top/cts_repair.tcl 2>&1 | tee $(TOP_LOGS)/cts_repair.log

# Hold in shift, then capture, then the functional mode again.
$(TOP_BUILD)/4_modes.odb: $(TOP_BUILD)/4_cts.odb $(call stamp,flow/top/mode_hold.tcl) $(call stamp,$(TOP_COMMON))
	HOLD_MODE=shift HOLD_FROM=4_cts HOLD_TO=4_shift $(TOP_STAGE) flow/top/mode_hold.tcl 2>&1 | tee $(TOP_LOGS)/hold_shift.log
	HOLD_MODE=capture HOLD_FROM=4_shift HOLD_TO=4_capture $(TOP_STAGE) flow/top/mode_hold.tcl 2>&1 | tee $(TOP_LOGS)/hold_capture.log
	HOLD_MODE=func HOLD_FROM=4_capture HOLD_TO=4_modes $(TOP_STAGE) flow/top/mode_hold.tcl 2>&1 | tee $(TOP_LOGS)/hold_func.log

$(TOP_BUILD)/5_global_route.odb: $(TOP_BUILD)/4_modes.odb $(call stamp,flow/top/global_route.tcl flow/top/global_route_layers.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_STAGE) flow/top/global_route.tcl 2>&1 | tee $(TOP_LOGS)/global_route.log

# Detailed routing takes twelve threads, with the machine to itself.
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_global_route.odb $(call stamp,flow/top/detail_route.tcl) $(call stamp,$(TOP_COMMON))
	TOP_VIEWS=$(TOP_TREE_VIEWS) openroad -no_init -threads 12 -exit flow/top/detail_route.tcl 2>&1 | tee $(TOP_LOGS)/detail_route.log

# POST-ROUTE ECO
# One session for each mode and corner that missed in sign-off, on the wires
# extracted from the routed top, then the changed nets are routed again. The
# last round, on the wires of the first, mends the slews and port registers
# that the first left and repairs setup before its hold sessions.
TOP_ECO_SESSIONS := \
	func:slow:5_route:5_eco_func_slow:first \
	func:fast:5_eco_func_slow:5_eco_func_fast:none \
	shift:fast:5_eco_func_fast:5_eco_shift_fast:none \
	capture:fast:5_eco_shift_fast:5_eco_capture_fast:none \
	func:slow:5_eco_capture_fast:5_eco_edits:none
TOP_ECO_LAST_SESSIONS := \
	func:slow:5_eco:5_eco_last_func_slow:last \
	func:fast:5_eco_last_func_slow:5_eco_last_func_fast:none \
	shift:fast:5_eco_last_func_fast:5_eco_last_shift_fast:none \
	capture:fast:5_eco_last_shift_fast:5_eco_last_edits:none

# $(call eco-sessions,SESSIONS,SPEF)
define eco-sessions
	set -e; for session in $(1); do \
		IFS=: read mode corner from to fixes <<< "$$session"; \
		ECO_MODE=$$mode ECO_CORNER=$$corner ECO_STEP=$$to ECO_FROM=$$from ECO_TO=$$to ECO_SPEF=$(2) \
			ECO_FIXES=$$fixes $(TOP_STAGE) flow/top/eco.tcl > $(TOP_LOGS)/$$to.log 2>&1 || \
			{ tail -20 $(TOP_LOGS)/$$to.log; exit 1; }; \
		grep "^ECO " $(TOP_LOGS)/$$to.log; \
	done
endef

# The changed nets get new guides and the cells new pin access in one session,
# and the detailed router runs in a second, with the other nets held. Nets
# that the route leaves shorted against held wires get a second pair of
# sessions of their own.
# $(call eco-route,FROM,NET LISTS,TO)
TOP_ECO_ROUTE := TOP_VIEWS=$(TOP_TREE_VIEWS) openroad -no_init -threads 12 -exit flow/top/eco_route.tcl

define eco-route
	ECO_FROM=$(1) ECO_NETS='$(2)' ECO_TO=$(3)_guides $(TOP_STAGE) flow/top/eco_guides.tcl 2>&1 | \
		tee $(TOP_LOGS)/$(3)_guides.log
	ECO_FROM=$(3)_guides ECO_TO=$(3)_routed ECO_LAST=0 $(TOP_ECO_ROUTE) 2>&1 | tee $(TOP_LOGS)/$(3)_route.log
	if [ -s $(TOP_BUILD)/eco/shorted.txt ]; then \
		ECO_FROM=$(3)_routed ECO_NETS=shorted.txt ECO_TO=$(3)_guides_shorted $(TOP_STAGE) flow/top/eco_guides.tcl 2>&1 | \
			tee $(TOP_LOGS)/$(3)_guides_shorted.log; \
		ECO_FROM=$(3)_guides_shorted ECO_TO=$(3) ECO_LAST=1 $(TOP_ECO_ROUTE) 2>&1 | tee $(TOP_LOGS)/$(3)_route_shorted.log; \
	else \
		cp $(TOP_BUILD)/$(3)_routed.odb $(TOP_BUILD)/$(3).odb; \
	fi
endef

TOP_ECO_SCRIPTS := flow/top/eco.tcl flow/top/eco_fixes.tcl flow/top/eco_last_fixes.tcl flow/top/port_registers.tcl
TOP_ECO_ROUTE_SCRIPTS := flow/top/eco_guides.tcl flow/top/global_route_layers.tcl flow/top/eco_route.tcl flow/scripts/held_wiring.tcl

$(TOP_BUILD)/eco/route.spef: $(TOP_BUILD)/5_route.odb $(call stamp,flow/top/eco_extract.tcl)
	ECO_EXTRACT_FROM=5_route ECO_SPEF=route.spef $(TOP_STAGE) flow/top/eco_extract.tcl 2>&1 | \
		tee $(TOP_LOGS)/eco_extract.log

$(TOP_BUILD)/5_eco_edits.odb: $(TOP_BUILD)/eco/route.spef $(call stamp,$(TOP_ECO_SCRIPTS)) $(call stamp,$(TOP_COMMON))
	rm -f $(TOP_BUILD)/eco/changed_*.txt
	$(call eco-sessions,$(TOP_ECO_SESSIONS),route.spef)

$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_eco_edits.odb $(call stamp,$(TOP_ECO_ROUTE_SCRIPTS)) $(call stamp,$(TOP_COMMON))
	$(call eco-route,5_eco_edits,changed_5_eco_*.txt,5_eco)

$(TOP_BUILD)/eco/eco.spef: $(TOP_BUILD)/5_eco.odb $(call stamp,flow/top/eco_extract.tcl)
	ECO_EXTRACT_FROM=5_eco ECO_SPEF=eco.spef $(TOP_STAGE) flow/top/eco_extract.tcl 2>&1 | \
		tee $(TOP_LOGS)/eco_last_extract.log

$(TOP_BUILD)/5_eco_last_edits.odb: $(TOP_BUILD)/eco/eco.spef $(call stamp,$(TOP_ECO_SCRIPTS)) $(call stamp,$(TOP_COMMON))
	rm -f $(TOP_BUILD)/eco/changed_5_eco_last_*.txt
	$(call eco-sessions,$(TOP_ECO_LAST_SESSIONS),eco.spef)

$(TOP_BUILD)/5_eco_last_held.odb: $(TOP_BUILD)/5_eco_last_edits.odb $(call stamp,$(TOP_ECO_ROUTE_SCRIPTS)) $(call stamp,$(TOP_COMMON))
	$(call eco-route,5_eco_last_edits,changed_5_eco_last_*.txt,5_eco_last_held)

# LEFTOVER ROUND
# The ECO routes touch only changed nets, so a violation that detailed routing
# kept to its last pass stays. The nets of such violations are routed again
# after the last ECO round, with every other net held and with strips of M2
# blockage beside the partitions, which kept the ring reset net off the M2
# obstruction at u_part3's east edge in S7 but cost lane nets their east-edge
# pins when every net was routed under them. A round that does not end clean
# is dropped, and the last ECO route's database goes on.
$(TOP_BUILD)/5_eco_last.odb: $(TOP_BUILD)/5_eco_last_held.odb
	if [ -f $(TOP_LOGS)/route_drc.rpt ]; then grep -o 'net:[^ ]*' $(TOP_LOGS)/route_drc.rpt || true; fi | \
		cut -c5- | sort -u > $(TOP_BUILD)/eco/leftover.txt
	if [ ! -s $(TOP_BUILD)/eco/leftover.txt ]; then \
		cp $(TOP_BUILD)/5_eco_last_held.odb $@; \
	elif ECO_EDGE_STRIPS=M2 ECO_FROM=5_eco_last_held ECO_NETS=leftover.txt ECO_TO=5_leftover_guides \
			$(TOP_STAGE) flow/top/eco_guides.tcl > $(TOP_LOGS)/leftover_guides.log 2>&1 && \
		ECO_EDGE_STRIPS=M2 ECO_FROM=5_leftover_guides ECO_TO=5_leftover ECO_LAST=1 \
			$(TOP_ECO_ROUTE) > $(TOP_LOGS)/leftover_route.log 2>&1; then \
		grep -h "^ECO route" $(TOP_LOGS)/leftover_guides.log $(TOP_LOGS)/leftover_route.log; \
		cp $(TOP_BUILD)/5_leftover.odb $@; \
	else \
		tail -3 $(TOP_LOGS)/leftover_guides.log $(TOP_LOGS)/leftover_route.log; \
		echo "LEFTOVER ROUND DROPPED: $$(wc -l < $(TOP_BUILD)/eco/leftover.txt) nets not routed clean"; \
		cp $(TOP_BUILD)/5_eco_last_held.odb $@; \
	fi

# LAST SWAPS
# Setup misses that the last route leaves are mended on its extracted wires by
# moving buffers on their paths to the SLVT flavour, which keeps every wire,
# and each mode's fast corner and the slow one are then checked.
TOP_SWAP_CHECKS := func:fast capture:fast shift:fast func:slow capture:slow shift:slow

$(TOP_BUILD)/5_swap.odb: $(TOP_BUILD)/5_eco_last.odb $(call stamp,flow/top/eco_swap.tcl) $(call stamp,flow/top/eco_extract.tcl) $(call stamp,$(TOP_COMMON))
	ECO_EXTRACT_FROM=5_eco_last ECO_SPEF=last.spef $(TOP_STAGE) flow/top/eco_extract.tcl 2>&1 | \
		tee $(TOP_LOGS)/swap_extract.log
	SWAP_STEP=choose SWAP_MODE=func SWAP_CORNER=slow $(TOP_STAGE) flow/top/eco_swap.tcl > $(TOP_LOGS)/swap.log 2>&1 || \
		{ tail -20 $(TOP_LOGS)/swap.log; rm -f $@; exit 1; }
	grep "^SWAP" $(TOP_LOGS)/swap.log
	set -e; for check in $(TOP_SWAP_CHECKS); do \
		IFS=: read mode corner <<< "$$check"; \
		SWAP_STEP=check SWAP_MODE=$$mode SWAP_CORNER=$$corner $(TOP_STAGE) flow/top/eco_swap.tcl \
			> $(TOP_LOGS)/swap_check_$${mode}_$$corner.log 2>&1 || \
			{ tail -5 $(TOP_LOGS)/swap_check_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
		grep "^SWAP" $(TOP_LOGS)/swap_check_$${mode}_$$corner.log; \
	done

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_swap.odb $(call stamp,flow/top/final.tcl) $(call stamp,$(TOP_COMMON))
	$(TOP_STAGE) flow/top/final.tcl 2>&1 | tee $(TOP_LOGS)/final.log

# GDS
# The partitions are merged from the partition's own GDS once it exists. The
# SRAMs have no layout in the kit, so their cells stay empty, and so does the
# partition's until its GDS is written.
TOP_PARTITION_GDS := $(wildcard $(PARTITION_VIEWS)/fxm_partition.gds)
TOP_EMPTY_CELLS := $(if $(TOP_PARTITION_GDS),fakeram.*,(fakeram.*|fxm_partition))

$(TOP_BUILD)/partition_cells.gds: $(TOP_PARTITION_GDS) $(call stamp,flow/top/partition_cells.py)
	klayout -zz -rd input=$< -rd output=$@ -r flow/top/partition_cells.py

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(if $(TOP_PARTITION_GDS),$(TOP_BUILD)/partition_cells.gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt \
		--lef-files $(PARTITION_LEFS) $(TOP_TREE_VIEWS)/fxm_partition.lef \
		--reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='$(TOP_EMPTY_CELLS)' klayout -zz \
		-rd design_name=fxm_top \
		-rd in_def=$(TOP_BUILD)/6_final.def \
		-rd in_files="$(PARTITION_CELL_GDS) $(if $(TOP_PARTITION_GDS),$(TOP_BUILD)/partition_cells.gds)" \
		-rd seal_file= \
		-rd layer_map= \
		-rd tech_file=$(TOP_BUILD)/klayout.lyt \
		-rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_LOGS)/gds.log

# HAND-OFF VIEWS
# Each timing view, one for every mode and corner, is written in a session of
# its own, then the abstract, the netlist, the parasitics and the constraints
# of every mode.
TOP_HANDOFF := $(TOP_BUILD)/views
TOP_VIEW_MODES := func shift capture

$(TOP_HANDOFF)/fxm_top.lef: $(TOP_BUILD)/6_final.gds $(call stamp,flow/top/views.tcl flow/top/mode_sdc.tcl flow/top/abstract.tcl) $(call stamp,$(TOP_COMMON))
	mkdir -p $(TOP_HANDOFF)
	for mode in $(TOP_VIEW_MODES); do \
		for corner in slow typical fast; do \
			VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(TOP_HANDOFF) $(TOP_STAGE) flow/top/views.tcl \
				2>&1 | tee $(TOP_LOGS)/views_$${mode}_$$corner.log; \
		done; \
	done
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/fxm_top.gds
	cp $(TOP_BUILD)/6_final.v $(TOP_HANDOFF)/fxm_top.v
	cp $(TOP_BUILD)/6_final.spef $(TOP_HANDOFF)/fxm_top.spef
	cp $(TOP_BUILD)/scan_chains.txt $(TOP_HANDOFF)/fxm_top_scan_chains.txt
	for mode in $(TOP_VIEW_MODES); do \
		VIEW_MODE=$$mode VIEW_DIR=$(TOP_HANDOFF) $(TOP_STAGE) flow/top/mode_sdc.tcl \
			2>&1 | tee $(TOP_LOGS)/sdc_$$mode.log; \
	done
	VIEW_DIR=$(TOP_HANDOFF) $(TOP_STAGE) flow/top/abstract.tcl 2>&1 | tee $(TOP_LOGS)/abstract.log

# The README's picture of the routed top.
$(TOP_BUILD)/fxm_top.png: $(TOP_BUILD)/6_final.gds $(call stamp,flow/top/layout_image.py)
	klayout -zz -rd input=$< -rd output=$@ -r flow/top/layout_image.py
	cp $@ doc/images/fxm_top_routed.png

.PHONY: top-tree top-cts top-modes top-global-route top-route top-eco top-final top-gds top-image
top-tree: $(TOP_BUILD)/4_tree.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-modes: $(TOP_BUILD)/4_modes.odb
top-global-route: $(TOP_BUILD)/5_global_route.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-final: $(TOP_HANDOFF)/fxm_top.lef
top-image: $(TOP_BUILD)/fxm_top.png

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

# CHAIN CHECK
# The top's own chains on the placed database, and the same check failing on a
# chain whose lockup latch between the core and ring trees is taken out.
CHAIN_DB ?= $(TOP_BUILD)/3_place.odb

top-check-chains:
	CHAIN_DB=$(CHAIN_DB) $(TOP_OPENROAD) flow/top/check_chains.tcl 2>&1 | tee $(TOP_LOGS)/check_chains.log

top-check-chains-fault:
	mkdir -p $(TOP_BUILD)/tests
	FAULT_INPUT=$(CHAIN_DB) FAULT_OUTPUT=$(TOP_BUILD)/tests/missing_lockup.odb $(TOP_OPENROAD) tests/cases/top_missing_lockup.tcl
	if CHAIN_DB=$(TOP_BUILD)/tests/missing_lockup.odb $(TOP_OPENROAD) flow/top/check_chains.tcl \
	    > $(TOP_LOGS)/check_chains_fault.log 2>&1; then \
	  echo "The chain check passed a chain without its lockup latch"; exit 1; fi
	grep "without a lockup latch" $(TOP_LOGS)/check_chains_fault.log

.PHONY: top-check-chains top-check-chains-fault

# ADDED CELLS
# The cells that the flow added to the synthesized netlist, by cause, from a
# finished build (TOP_BUILD), with the hold buffers of each stage and mode.
top-added-cells:
	@if [ -z "$(RUN_NAME)" ]; then echo "top-added-cells needs RUN_NAME, the run of $(TOP_BUILD) (RUN_NAME=T16)"; exit 1; fi
	python3 flow/scripts/added_cells.py --build $(TOP_BUILD) --run $(RUN_NAME) \
		--lef $(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		--eco-sessions "$(TOP_ECO_SESSIONS) $(TOP_ECO_LAST_SESSIONS)" \
		--output runs/top_added_cells.rst

.PHONY: top-added-cells
