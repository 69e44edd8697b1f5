# POWER AND IR DROP
POWER_BUILD := build/power
ACTIVITY_BUILD := $(POWER_BUILD)/activity
ACTIVITY_SIM := $(ACTIVITY_BUILD)/sim/fxm_activity_tb
ACTIVITY_SOURCES := $(shell python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))" design.json) \
	model/fakeram7_64x256.sv $(TEST_CELLS) tests/fxm_activity_tb.sv

.PHONY: power-activity

# BENCH ACTIVITY
# The bench on RTL, with a SAIF dump of the whole design, for each candidate
# load of each mode. The summary ranks them by toggles in u_part0 and in the
# top's own logic within each run's power window.
power-activity: $(ACTIVITY_BUILD)/summary.txt

$(ACTIVITY_SIM): $(call stamp,$(ACTIVITY_SOURCES))
	mkdir -p $(@D)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
		-j 3 --top-module fxm_activity_tb -Mdir $(@D) -o fxm_activity_tb \
		$(ACTIVITY_SOURCES) > $(@D)/build.log 2>&1

$(ACTIVITY_BUILD)/summary.txt: $(ACTIVITY_SIM) $(call stamp,tests/activity.py)
	python3 tests/activity.py --list $(ACTIVITY_BUILD) | while read mode name plusargs; do \
		mkdir -p $(ACTIVITY_BUILD)/$$name; \
		for stop in start end; do \
			$(ACTIVITY_SIM) $$plusargs +stop=$$stop +saif=$(ACTIVITY_BUILD)/$$name/$$stop.saif \
				> $(ACTIVITY_BUILD)/$$name/$$stop.log 2>&1; \
			grep -q "ACTIVITY window_start_ns" $(ACTIVITY_BUILD)/$$name/$$stop.log; \
		done; \
		! grep -E "^mismatch|BENCH FAIL|ACTIVITY FAIL" $(ACTIVITY_BUILD)/$$name/*.log; \
	done
	python3 tests/activity.py $(ACTIVITY_BUILD)

# PARTITION FEED POINTS
# The points are committed, since the configuration reads them. Neither
# database is a prerequisite, so that this never starts a flow: make
# power-sources again when the partition's grid or the top's M7 straps move.
SOURCES_PARTITION_DB ?= $(firstword $(wildcard $(addprefix build/partition/,final.odb route.odb cts.odb placed.odb pdn.odb)))
SOURCES_TOP_DB ?= build/top/2_pdn.odb

.PHONY: power-sources

power-sources:
	mkdir -p $(POWER_BUILD)
	PARTITION_DB=$(SOURCES_PARTITION_DB) TOP_GRID_DB=$(SOURCES_TOP_DB) SOURCES_OUTPUT=signoff/fxm_partition.sources.toml \
		openroad -no_init -threads 3 -exit flow/power/partition_sources.tcl 2>&1 | tee $(POWER_BUILD)/sources.log

# SIGN-OFF POWER AND DROP
# Each level in each mode, the partition first, since the top counts each
# partition copy at the power of the partition's own run. The databases are the
# configurations' own, and are not prerequisites.
POWER_REPORT = build/signoff_power_$(1)/report.json

.PHONY: power-signoff power-partition-func power-partition-bist power-partition-shift power-top-func power-top-shift

power-signoff: power-partition-func power-partition-bist power-partition-shift power-top-func power-top-shift

# Sign-off compares the period of each clock over the whole run with the mode's,
# so the shift run gets the 5 ns of the shift clocks. The bench stops its core
# clock during shift, so this slows only the cycles outside the window.
SHIFT_POWER := -D power_mode=shift -D "power_run=+test=shift +seed=10 +period_ns=5"

power-partition-func:
	$(SIGNOFF) run signoff/fxm_partition.toml --only power,ir -j 3 --out build/signoff_power_partition_func

# BIST draws less than the ODU run but drops more on VDD, since its current
# gathers at the clock buffers beside the interleaver banks.
power-partition-bist:
	$(SIGNOFF) run signoff/fxm_partition.toml -D power_run=test=bist,seed=8 --only power,ir -j 3 \
		--out build/signoff_power_partition_bist

power-partition-shift:
	$(SIGNOFF) run signoff/fxm_partition.toml $(SHIFT_POWER) --only power,ir -j 3 --out build/signoff_power_partition_shift

power-top-func: power-partition-func
	$(SIGNOFF) run signoff/fxm_top.toml $(TOP_SIGNOFF_VARS) -D partition_report=$(call POWER_REPORT,partition_func) \
		--only power,ir -j 3 --out build/signoff_power_top_func

power-top-shift: power-partition-shift
	$(SIGNOFF) run signoff/fxm_top.toml $(TOP_SIGNOFF_VARS) $(SHIFT_POWER) -D partition_report=$(call POWER_REPORT,partition_shift) \
		--only power,ir -j 3 --out build/signoff_power_top_shift

# IR BUDGET
# Both levels' drops add, so each mode is held to the specification's 3% at
# 1.25 times its power on the sum, with the worst of each level's candidate
# loads on each rail. A missing or unread report fails.
IR_REPORTS = --partition-func $(call POWER_REPORT,partition_func) $(call POWER_REPORT,partition_bist) \
	--partition-shift $(call POWER_REPORT,partition_shift) \
	--top-func $(call POWER_REPORT,top_func) \
	--top-shift $(call POWER_REPORT,top_shift)

.PHONY: check-ir check-ir-fault

check-ir:
	python3 tests/ir_budget.py $(IR_REPORTS)

# The check must pass a set of reports within the budget, and fail on the same
# set with the top's VSS drop raised past it or with one report's ir check
# missing. The reports are written from the partition's func report.
IR_FAULT := $(POWER_BUILD)/ir_fault
IR_FAULT_SET = --partition-func $(IR_FAULT)/partition_func.json --partition-shift $(IR_FAULT)/partition_shift.json

check-ir-fault:
	rm -rf $(IR_FAULT)
	mkdir -p $(IR_FAULT)
	python3 tests/cases/ir_reports.py $(call POWER_REPORT,partition_func) $(IR_FAULT)
	python3 tests/ir_budget.py $(IR_FAULT_SET) --top-func $(IR_FAULT)/top_func.json --top-shift $(IR_FAULT)/top_shift.json \
	  > $(IR_FAULT)/clean.log
	@status=0; \
	python3 tests/ir_budget.py $(IR_FAULT_SET) --top-func $(IR_FAULT)/top_func_raised.json --top-shift $(IR_FAULT)/top_shift.json \
	  > $(IR_FAULT)/raised.log || status=$$?; \
	grep "FAIL" $(IR_FAULT)/raised.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "^IR func VSS: .*: FAIL$$" $(IR_FAULT)/raised.log; then \
	  echo "check-ir-fault: the IR check passed a top drop over the budget" >&2; \
	  exit 1; \
	fi
	@status=0; \
	python3 tests/ir_budget.py $(IR_FAULT_SET) --top-func $(IR_FAULT)/top_func.json --top-shift $(IR_FAULT)/top_shift_no_ir.json \
	  > $(IR_FAULT)/no_ir.log || status=$$?; \
	grep "FAIL" $(IR_FAULT)/no_ir.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "^IR FAIL shift top: unread report, .*: the ir check did not run$$" $(IR_FAULT)/no_ir.log; then \
	  echo "check-ir-fault: the IR check passed a report without its ir check" >&2; \
	  exit 1; \
	fi
	@echo "check-ir-fault: both faults were reported"

# DROP MAPS
# A map of each rail of each sign-off power run, over the outline of the layout
# that the run solved, with its peak printed. The maps are committed with their
# generator. Every map is tried, and a missing or unread file fails the target.
IR_MAP_FOLDER ?= doc/images
IR_MAP_RUNS ?= build/signoff_power_
IR_MAP_PARTITION_DEF ?= build/partition/final.def
IR_MAP_TOP_DEF ?= build/top/6_final.def
IR_MAP = python3 tests/ir_map.py $(IR_MAP_RUNS)$(1)_$(2) --def $(3) --level $(1) --mode $(2) \
	--limit-pct $(4) --out $(IR_MAP_FOLDER)

.PHONY: ir-maps

ir-maps:
	mkdir -p $(POWER_BUILD)
	@status=0; \
	{ \
	$(call IR_MAP,partition,func,$(IR_MAP_PARTITION_DEF),0.4) || status=1; \
	$(call IR_MAP,partition,bist,$(IR_MAP_PARTITION_DEF),0.4) || status=1; \
	$(call IR_MAP,partition,shift,$(IR_MAP_PARTITION_DEF),0.4) || status=1; \
	$(call IR_MAP,top,func,$(IR_MAP_TOP_DEF),2.0) || status=1; \
	$(call IR_MAP,top,shift,$(IR_MAP_TOP_DEF),2.0) || status=1; \
	} > $(POWER_BUILD)/ir_maps.log; \
	cat $(POWER_BUILD)/ir_maps.log; \
	if [ $$status -ne 0 ]; then echo "ir-maps: a map could not be drawn" >&2; exit 1; fi
