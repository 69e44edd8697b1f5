SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES := 4
export NUM_CORES

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
SIGNOFF := signoff

# CONTENT STAMPS
# A source enters a rule through its stamp, which is rewritten only when the
# file's content changes, so a checkout laid anew over a kept build/ does not
# redo finished stages. A first stamp is dated back, since a build without
# stamps is taken as current; an empty build/ is rebuilt anyway.
stamp = $(patsubst %,build/stamps/%.sha1,$(1))

build/stamps/%.sha1: % FORCE
	@mkdir -p $(dir $@)
	@if [ ! -f $@ ]; then sha1sum $< > $@; touch -d @0 $@; \
	elif ! sha1sum $< | cmp -s - $@; then sha1sum $< > $@; fi

.PHONY: FORCE
FORCE:

# PARTITION
PARTITION_BUILD := build/partition
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_ORFS := $(CURDIR)/$(PARTITION_BUILD)/orfs
PARTITION_SYNTH_RESULTS := $(PARTITION_ORFS)/results/asap7/fxm_partition/base
PARTITION_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/fxm_partition.json)
PARTITION_SDC := $(wildcard constraints/partition_*.sdc) constraints/partition_ports.tcl
PARTITION_COMMON := flow/scripts/partition_common.tcl $(PARTITION_SDC)
PARTITION_VIEWS := $(PARTITION_BUILD)/views

# The GDS is streamed by the platform's KLayout technology, whose layer map is
# kept, with LEF paths counted from the DEF's folder.
ASAP7 := $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram7_64x256.lef
PARTITION_CELL_GDS := $(foreach flavour,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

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
.PHONY: partition-global-place partition-place partition-check partition-check-fault partition-eco-fault partition-early
.PHONY: partition-cts partition-global-route partition-route partition-eco partition-final partition-views partition-image partition-picture
.PHONY: ci-partition ci clean-partition

partition-synth: $(PARTITION_BUILD)/synth.v
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb
partition-pdn: $(PARTITION_BUILD)/pdn.odb
partition-scan: $(PARTITION_BUILD)/scan.odb
partition-global-place: $(PARTITION_BUILD)/global_place.odb
partition-place: $(PARTITION_BUILD)/placed.odb
partition-cts: $(PARTITION_BUILD)/cts.odb
partition-global-route: $(PARTITION_BUILD)/global_route.odb
partition-route: $(PARTITION_BUILD)/route.odb
partition-eco: $(PARTITION_BUILD)/eco.odb
partition-final: $(PARTITION_BUILD)/final.gds
partition-views: $(PARTITION_VIEWS)/fxm_partition.lef
partition-image: $(PARTITION_BUILD)/partition.png

$(PARTITION_LOGS):
	mkdir -p $@

$(PARTITION_BUILD)/synth.v: $(call stamp,$(PARTITION_RTL)) $(call stamp,designs/fxm_partition.json) $(call stamp,flow/partition/config.mk) | $(PARTITION_LOGS)
	$(ORFS_PARTITION) synth
	cp $(PARTITION_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(PARTITION_ORFS)/reports/asap7/fxm_partition/base/synth_stat.txt $(PARTITION_LOGS)/synth_stat.txt

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/synth.v $(call stamp,flow/scripts/partition_floorplan.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_floorplan.tcl 2>&1 | tee $(PARTITION_LOGS)/floorplan.log

$(PARTITION_BUILD)/pdn.odb: $(PARTITION_BUILD)/floorplan.odb $(call stamp,flow/scripts/partition_pdn.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_pdn.tcl 2>&1 | tee $(PARTITION_LOGS)/pdn.log

$(PARTITION_BUILD)/scan.odb: $(PARTITION_BUILD)/pdn.odb $(call stamp,flow/scripts/partition_scan.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_scan.tcl 2>&1 | tee $(PARTITION_LOGS)/scan.log

$(PARTITION_BUILD)/global_place.odb: $(PARTITION_BUILD)/scan.odb $(call stamp,flow/scripts/partition_global_place.tcl) $(call stamp,flow/scripts/partition_stitch.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_global_place.tcl 2>&1 | tee $(PARTITION_LOGS)/global_place.log

$(PARTITION_BUILD)/placed.odb: $(PARTITION_BUILD)/global_place.odb $(call stamp,flow/scripts/partition_place.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_place.tcl 2>&1 | tee $(PARTITION_LOGS)/place.log

$(PARTITION_BUILD)/cts.odb: $(PARTITION_BUILD)/placed.odb $(call stamp,flow/scripts/partition_cts.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_cts.tcl 2>&1 | tee $(PARTITION_LOGS)/cts.log

$(PARTITION_BUILD)/global_route.odb: $(PARTITION_BUILD)/cts.odb $(call stamp,flow/scripts/partition_global_route.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_global_route.tcl 2>&1 | tee $(PARTITION_LOGS)/global_route.log

$(PARTITION_BUILD)/route.odb: $(PARTITION_BUILD)/global_route.odb $(call stamp,flow/scripts/partition_detail_route.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_detail_route.tcl 2>&1 | tee $(PARTITION_LOGS)/detail_route.log

# Hold and slew are repaired once more on the extracted routed database. The
# edits are chosen in one session, made and placed in a second, and routed in
# a third.
$(PARTITION_BUILD)/eco.odb: $(PARTITION_BUILD)/route.odb $(call stamp,flow/scripts/partition_eco.tcl) $(call stamp,flow/scripts/partition_eco_apply.tcl) $(call stamp,flow/scripts/partition_eco_route.tcl flow/scripts/held_wiring.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_eco.tcl 2>&1 | tee $(PARTITION_LOGS)/eco.log
	$(OPENROAD) flow/scripts/partition_eco_apply.tcl 2>&1 | tee $(PARTITION_LOGS)/eco_apply.log
	$(OPENROAD) flow/scripts/partition_eco_route.tcl 2>&1 | tee $(PARTITION_LOGS)/eco_route.log

$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/eco.odb $(call stamp,flow/scripts/partition_final.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	$(OPENROAD) flow/scripts/partition_final.tcl 2>&1 | tee $(PARTITION_LOGS)/final.log

# The SRAM has no layout in the kit, so its cell stays empty in the GDS.
$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.odb | $(PARTITION_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ASAP7)/KLayout/asap7.lyt \
		--output $(PARTITION_BUILD)/klayout.lyt \
		--lef-files $(PARTITION_LEFS) \
		--reference-dir $(PARTITION_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
		-rd design_name=fxm_partition \
		-rd in_def=$(PARTITION_BUILD)/final.def \
		-rd in_files="$(PARTITION_CELL_GDS)" \
		-rd seal_file= \
		-rd layer_map= \
		-rd tech_file=$(PARTITION_BUILD)/klayout.lyt \
		-rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PARTITION_LOGS)/gds.log

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, and the abstract last.
$(PARTITION_VIEWS)/fxm_partition.lef: $(PARTITION_BUILD)/final.gds $(call stamp,flow/scripts/partition_views.tcl) $(call stamp,flow/scripts/partition_abstract.tcl) $(call stamp,$(PARTITION_COMMON)) | $(PARTITION_LOGS)
	mkdir -p $(PARTITION_VIEWS)
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(PARTITION_VIEWS) $(OPENROAD) flow/scripts/partition_views.tcl \
			2>&1 | tee $(PARTITION_LOGS)/views_$$corner.log; \
	done
	cp $(PARTITION_BUILD)/final.gds $(PARTITION_VIEWS)/fxm_partition.gds
	cp $(PARTITION_BUILD)/final.v $(PARTITION_VIEWS)/fxm_partition.v
	cp $(PARTITION_BUILD)/final.spef $(PARTITION_VIEWS)/fxm_partition.spef
	VIEW_DIR=$(PARTITION_VIEWS) $(OPENROAD) flow/scripts/partition_abstract.tcl 2>&1 | tee $(PARTITION_LOGS)/abstract.log

$(PARTITION_BUILD)/partition.png: $(PARTITION_BUILD)/final.gds $(call stamp,flow/scripts/layout_image.py)
	klayout -zz -rd input=$< -rd output=$@ -r flow/scripts/layout_image.py

# The README's picture: cells coloured by unit, macros grey.
PICTURE_DB ?= $(PARTITION_BUILD)/placed.odb

partition-picture: $(PICTURE_DB) flow/scripts/placement_dump.tcl flow/scripts/placement_picture.py
	PICTURE_DB=$(PICTURE_DB) PICTURE_CSV=$(PARTITION_BUILD)/picture.csv $(OPENROAD) flow/scripts/placement_dump.tcl
	python3 flow/scripts/placement_picture.py $(PARTITION_BUILD)/picture.csv doc/images/fxm_partition.png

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

# The ECO route's guard must reject a hidden shape on a new wire.
partition-eco-fault: $(PARTITION_BUILD)/eco.odb
	$(OPENROAD) tests/cases/eco_hidden_wire.tcl 2>&1 | tee $(PARTITION_LOGS)/eco_hidden_wire.log
	grep "guard stopped: ECO route: .* new wires come too close" $(PARTITION_LOGS)/eco_hidden_wire.log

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
-include tests/power.mk

# VIEWS
# Each level's views go into a folder of their own, with a manifest of every
# file in runs/. The flows' outputs are not prerequisites, so that this never
# starts a flow: make partition-views and top-final first. The partition's
# flow writes no constraints, so each mode's SDC is written here from its
# final database. A missing or stale view stops the target before the
# manifest; sources changed since the build, or partition views other than
# those the top was built and signed off on, fail it after the manifest.
HANDOFF ?= build/handoff
HANDOFF_LEVELS ?= fxm_partition fxm_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift capture
VIEWS_MANIFEST ?= runs/views_manifest.rst
RUN_NAME ?=

.PHONY: views check-top-views check-partition-views check-view-timing-fault

views:
	@[ -n "$(RUN_NAME)" ] || { echo "views: name the run the views come from, as in make views RUN_NAME=M4" >&2; exit 1; }
	@[ -n "$(strip $(HANDOFF))" ] || { echo "views: HANDOFF names no folder" >&2; exit 1; }
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS)
ifneq ($(filter fxm_partition,$(HANDOFF_LEVELS)),)
	python3 flow/scripts/views_manifest.py collect fxm_partition --source $(PARTITION_VIEWS) \
		--database $(PARTITION_BUILD)/final.odb --to $(HANDOFF)/fxm_partition \
		--written $(foreach mode,$(HANDOFF_MODES),fxm_partition_$(mode).sdc)
	for mode in $(HANDOFF_MODES); do \
		VIEW_MODE=$$mode VIEW_DIR=$(HANDOFF)/fxm_partition $(OPENROAD) flow/scripts/partition_mode_sdc.tcl \
			> $(HANDOFF_LOGS)/partition_sdc_$$mode.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/partition_sdc_$$mode.log; exit 1; }; \
	done
endif
ifneq ($(filter fxm_top,$(HANDOFF_LEVELS)),)
	python3 flow/scripts/views_manifest.py collect fxm_top --source $(TOP_HANDOFF) \
		--database $(TOP_BUILD)/6_final.odb --to $(HANDOFF)/fxm_top
endif
	python3 flow/scripts/views_manifest.py manifest $(HANDOFF_LEVELS) --handoff $(HANDOFF) \
		--run "$(RUN_NAME)" --output $(VIEWS_MANIFEST) --stamps build/stamps --rules $(ASAP7)/rcx_patterns.rules \
		--tree-views $(TOP_TREE_VIEWS) --tree-database $(TOP_BUILD)/4_tree.odb \
		--early-abstract $(TOP_VIEWS)/fxm_partition.lef \
		--signoff-config signoff/fxm_top.toml --signoff-vars "$(TOP_SIGNOFF_VARS)" \
		--source fxm_partition=$(PARTITION_VIEWS) fxm_top=$(TOP_HANDOFF)

# VIEW TIMING
# Each level's abstract and Liberty views on one instance in a wrapper, under
# the level's hand-off constraints of each mode, at each corner. The results
# go into the manifest that make views wrote.
VIEW_TIMING_BUILD ?= build/tests/view_timing

# The top has a Liberty view for each mode, the partition one for them all.
VIEW_MODE_LEVELS := fxm_top

# $(call view-liberty,LEVEL,MODE,CORNER)
view-liberty = $(1)$(if $(filter $(1),$(VIEW_MODE_LEVELS)),_$(2))_$(3).lib

# $(call view-timing,LEVEL)
define view-timing
	rm -rf $(VIEW_TIMING_BUILD)/$(1)
	mkdir -p $(VIEW_TIMING_BUILD)/$(1)
	status=0; \
	for mode in $(HANDOFF_MODES); do \
		for corner in SS TT FF; do \
			VIEW_TIMING_CELL=$(1) VIEW_TIMING_DIR=$(HANDOFF)/$(1) VIEW_TIMING_BUILD=$(VIEW_TIMING_BUILD)/$(1) \
				VIEW_TIMING_LIBERTY=$(call view-liberty,$(1),$${mode},$${corner}) \
				VIEW_TIMING_MODE=$$mode VIEW_TIMING_CORNER=$$corner $(OPENROAD) tests/view_timing.tcl \
				> $(VIEW_TIMING_BUILD)/$(1)/$${mode}_$$corner.log 2>&1 || status=1; \
			grep "VIEW $(1)" $(VIEW_TIMING_BUILD)/$(1)/$${mode}_$$corner.log || \
				tail -3 $(VIEW_TIMING_BUILD)/$(1)/$${mode}_$$corner.log; \
		done; \
	done; \
	python3 flow/scripts/views_manifest.py timing $(1) --logs $(VIEW_TIMING_BUILD)/$(1) \
		--output $(VIEWS_MANIFEST) || status=1; \
	exit $$status
endef

check-top-views:
	$(call view-timing,fxm_top)

check-partition-views:
	$(call view-timing,fxm_partition)

# The view timing must stop on a Liberty view cut short, on an abstract with
# one pin renamed, and on the top's functional view alone, as the release
# before the views of each mode wrote it, checked in shift and capture.
VIEW_FAULT_LEVEL ?= fxm_top
VIEW_FAULT_BUILD := $(VIEW_TIMING_BUILD)/fault
VIEW_FAULT_LIBERTY := $(call view-liberty,$(VIEW_FAULT_LEVEL),func,SS)
VIEW_FAULT_FILES := $(addprefix $(HANDOFF)/$(VIEW_FAULT_LEVEL)/,$(VIEW_FAULT_LEVEL).lef $(VIEW_FAULT_LIBERTY) $(VIEW_FAULT_LEVEL)_func.sdc)
VIEW_FAULT_FUNCTIONAL := $(VIEW_FAULT_BUILD)/functional

check-view-timing-fault:
	rm -rf $(VIEW_FAULT_BUILD)
	mkdir -p $(VIEW_FAULT_BUILD)/cut $(VIEW_FAULT_BUILD)/renamed $(VIEW_FAULT_FUNCTIONAL)
	cp $(VIEW_FAULT_FILES) $(VIEW_FAULT_BUILD)/cut/
	cp $(VIEW_FAULT_FILES) $(VIEW_FAULT_BUILD)/renamed/
	head -c 20000 $(HANDOFF)/$(VIEW_FAULT_LEVEL)/$(VIEW_FAULT_LIBERTY) > $(VIEW_FAULT_BUILD)/cut/$(VIEW_FAULT_LIBERTY)
	sed -i 's/^\( *\)\(PIN\|END\) scan_out\[3\]$$/\1\2 scan_spare[3]/' $(VIEW_FAULT_BUILD)/renamed/$(VIEW_FAULT_LEVEL).lef
	cp $(addprefix $(HANDOFF)/fxm_top/,fxm_top.lef fxm_top_shift.sdc fxm_top_capture.sdc) $(VIEW_FAULT_FUNCTIONAL)/
	for mode in shift capture; do \
		sed "1s/(fxm_top_func_SS)/(fxm_top_$${mode}_SS)/" $(HANDOFF)/fxm_top/fxm_top_func_SS.lib \
			> $(VIEW_FAULT_FUNCTIONAL)/fxm_top_$${mode}_SS.lib; \
	done
	@for fault in cut renamed; do \
		if VIEW_TIMING_CELL=$(VIEW_FAULT_LEVEL) VIEW_TIMING_LIBERTY=$(VIEW_FAULT_LIBERTY) \
			VIEW_TIMING_DIR=$(VIEW_FAULT_BUILD)/$$fault VIEW_TIMING_BUILD=$(VIEW_FAULT_BUILD)/$$fault \
			VIEW_TIMING_MODE=func VIEW_TIMING_CORNER=SS $(OPENROAD) tests/view_timing.tcl > $(VIEW_FAULT_BUILD)/$$fault.log 2>&1; then \
			echo "check-view-timing-fault: the view timing passed the $$fault view"; exit 1; \
		fi; \
	done
	@for mode in shift capture; do \
		if VIEW_TIMING_CELL=fxm_top VIEW_TIMING_LIBERTY=fxm_top_$${mode}_SS.lib \
			VIEW_TIMING_DIR=$(VIEW_FAULT_FUNCTIONAL) VIEW_TIMING_BUILD=$(VIEW_FAULT_FUNCTIONAL) \
			VIEW_TIMING_MODE=$$mode VIEW_TIMING_CORNER=SS $(OPENROAD) tests/view_timing.tcl \
			> $(VIEW_FAULT_BUILD)/functional_$$mode.log 2>&1; then \
			echo "check-view-timing-fault: the view timing passed the functional view in $$mode"; exit 1; \
		fi; \
	done
	grep "ERROR STA-[0-9]*\] .*$(VIEW_FAULT_LIBERTY)" $(VIEW_FAULT_BUILD)/cut.log
	grep "scan_out\[3\] has no pin in the abstract" $(VIEW_FAULT_BUILD)/renamed.log
	for mode in shift capture; do \
		grep "VIEW fxm_top $$mode SS \(untimed\|budgets on\)" $(VIEW_FAULT_BUILD)/functional_$$mode.log; \
		grep "FAIL: [0-9]* ports with a budget end no path in the model" $(VIEW_FAULT_BUILD)/functional_$$mode.log; \
	done
	@echo "check-view-timing-fault: the cut, renamed and functional-only views were refused"

# SIGN-OFF
# Both levels are rebuilt to GDS and views, then the sign-off command runs on
# every configuration, power and drop run in func and in shift at both levels,
# and the project's own checks run on the final netlists.
# A miss does not stop the rest: each verdict goes to verdicts.txt, and the
# target fails if any configuration fails or any own check does.
SIGNOFF_BUILD := build/signoff
# The sign-off command's jobs change no figure, only its time: the top's DRC
# of 515 windows took 37 minutes at twelve jobs in M1.
SIGNOFF_JOBS ?= 12

# The top is judged on the partition's hand-off views and on the abstract that
# its layout was built on. The configuration's own paths are the placement
# views, which are all that exist where only the early runs are made.
TOP_SIGNOFF_VARS = -D partition_views=$(PARTITION_VIEWS) -D partition_abstract=$(TOP_TREE_VIEWS)
SIGNOFF_CONFIGS ?= signoff/fxm_partition.toml signoff/fxm_top.toml
OWN_CHECKS ?= test partition-check top-check check-scan-partition check-scan-top check-flat-timing \
	check-slvt check-strobe check-negative-netlist check-negative-top check-ir check-ir-fault \
	check-drc-sram-pins check-drc-sram-pins-fault check-shift-skew check-partition-views check-top-views \
	check-view-timing-fault check-bist-netlist
# The power and drop runs (three at a time, three jobs each: the partition's
# modes side by side, then the top's) go beside the own checks; only the IR
# checks, which read their reports, wait for them.
POWER_SIGNOFF_JOBS ?= 3
OWN_CHECKS_AFTER_POWER := $(filter check-ir check-ir-fault,$(OWN_CHECKS))
OWN_CHECKS_BESIDE_POWER := $(filter-out $(OWN_CHECKS_AFTER_POWER),$(OWN_CHECKS))

.PHONY: signoff signoff-build signoff-run

signoff: signoff-build
	$(MAKE) --no-print-directory signoff-run SIGNOFF_PRERUN=fxm_partition

# The partition's sign-off needs nothing of the top, so it runs beside the
# top's build, at SIGNOFF_BESIDE_JOBS jobs, and signoff-run takes its verdict
# from there. The hand-off views are collected once both levels are built,
# under the name of the run (RUN_NAME, make-signoff unless given).
SIGNOFF_BESIDE_JOBS ?= 4
# SIGNOFF_RECORD=--record writes each level's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff-build:
	$(MAKE) --no-print-directory partition-views partition-image
	mkdir -p $(SIGNOFF_BUILD)
	rm -f $(SIGNOFF_BUILD)/fxm_partition.status $(SIGNOFF_BUILD)/fxm_partition.log
	{ $(SIGNOFF) run signoff/fxm_partition.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_BESIDE_JOBS) --out $(SIGNOFF_BUILD)/fxm_partition \
	    > $(SIGNOFF_BUILD)/fxm_partition.log 2>&1; echo $$? > $(SIGNOFF_BUILD)/fxm_partition.status; } & \
	partition_pid=$$!; \
	status=0; $(MAKE) --no-print-directory top-final top-image || status=1; \
	wait $$partition_pid; exit $$status
	$(MAKE) --no-print-directory views RUN_NAME=$(or $(RUN_NAME),make-signoff)

signoff-run:
	mkdir -p $(SIGNOFF_BUILD)
	: > $(SIGNOFF_BUILD)/verdicts.txt
	rm -f $(SIGNOFF_BUILD)/power-signoff.status $(SIGNOFF_BUILD)/checks.txt
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  vars=; [ $$name = fxm_top ] && vars="$(TOP_SIGNOFF_VARS) -D partition_report=$(SIGNOFF_BUILD)/fxm_partition/report.json"; \
	  if echo " $(SIGNOFF_PRERUN) " | grep -q " $$name "; then \
	    [ "$$(cat $(SIGNOFF_BUILD)/$$name.status 2>/dev/null)" = 0 ] || status=1; \
	  else \
	    $(SIGNOFF) run $$config $$vars $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/$$name > $(SIGNOFF_BUILD)/$$name.log 2>&1 || status=1; \
	  fi; \
	  echo "$$name: $$(grep '^SIGNOFF' $(SIGNOFF_BUILD)/$$name.log | tail -1)" >> $(SIGNOFF_BUILD)/verdicts.txt; \
	done; \
	{ if $(MAKE) --no-print-directory -j $(POWER_SIGNOFF_JOBS) power-signoff > $(SIGNOFF_BUILD)/power-signoff.log 2>&1; \
	  then echo 0; else echo 1; fi > $(SIGNOFF_BUILD)/power-signoff.status; } & \
	power_pid=$$!; \
	: > $(SIGNOFF_BUILD)/checks.txt; \
	for check in $(OWN_CHECKS_BESIDE_POWER); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_BUILD)/$$check.log 2>&1; then \
	    echo "$$check: pass" >> $(SIGNOFF_BUILD)/checks.txt; \
	  else \
	    echo "$$check: FAIL" >> $(SIGNOFF_BUILD)/checks.txt; status=1; \
	  fi; \
	done; \
	wait $$power_pid || true; \
	if [ "$$(cat $(SIGNOFF_BUILD)/power-signoff.status 2>/dev/null)" = 0 ]; then \
	  echo "power-signoff: ran" >> $(SIGNOFF_BUILD)/verdicts.txt; \
	else \
	  echo "power-signoff: FAIL" >> $(SIGNOFF_BUILD)/verdicts.txt; status=1; \
	fi; \
	cat $(SIGNOFF_BUILD)/checks.txt >> $(SIGNOFF_BUILD)/verdicts.txt; \
	for check in $(OWN_CHECKS_AFTER_POWER); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_BUILD)/$$check.log 2>&1; then \
	    echo "$$check: pass" >> $(SIGNOFF_BUILD)/verdicts.txt; \
	  else \
	    echo "$$check: FAIL" >> $(SIGNOFF_BUILD)/verdicts.txt; status=1; \
	  fi; \
	done; \
	cat $(SIGNOFF_BUILD)/verdicts.txt; \
	exit $$status
