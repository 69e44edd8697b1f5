# PROJECT TESTS
TESTS_BUILD := build/tests
TEST_CELLS := $(wildcard tests/cells/*.v)
SIMULATE := tests/simulate.sh

# For netlists, XCHECK_FILES lists them with the two models below and the
# kit's cell models in place of tests/cells.
XCHECK_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" design.json)
XCHECK_MODELS := tb/fxm_fault_pkg.sv model/fakeram7_64x256.sv
XCHECK_FILES ?= $(XCHECK_RTL) $(XCHECK_MODELS) $(TEST_CELLS)

CLOCKS_RTL := rtl/fxm_sync.sv rtl/fxm_reset_sync.sv rtl/fxm_clock_mux.sv rtl/fxm_test_clocks.sv

.PHONY: test test-xcheck test-clocks test-cm-crossing test-cm-node test-negative

test: test-xcheck test-clocks test-cm-crossing test-cm-node test-negative

test-xcheck:
	$(SIMULATE) $(TESTS_BUILD)/xcheck fxm_xcheck_tb XCHECK $(XCHECK_FILES) tests/fxm_xcheck_tb.sv

test-clocks:
	$(SIMULATE) $(TESTS_BUILD)/clocks fxm_clocks_tb CLOCKS $(CLOCKS_RTL) $(TEST_CELLS) tests/fxm_clocks_tb.sv

# CM CROSSING
# The bench's run test=cm_reset with a checker bound into every ring node. The checker reads the
# node's own signals, which the bench that sign-off runs must not reach, so it runs here on the
# RTL alone. The run fails if the checker is not bound to all eight nodes.
CM_CROSSING_FILES := $(XCHECK_RTL) $(XCHECK_MODELS) $(TEST_CELLS) model/fxm_model.sv tb/fxm_tb.sv tb/fxm_cm_crossing_check.sv

test-cm-crossing:
	RUN_ARGS="+test=cm_reset +seed=13" tests/verilate.sh $(TESTS_BUILD)/cm_crossing fxm_tb BENCH $(CM_CROSSING_FILES)

# One ring node alone: core resets of every length from 1 to 40 clk edges at points stepped
# through the CM handshake, failing on any ring-side load less than one clk period after a change
# of cm_hold, whichever toggle the load answers.
CM_NODE_FILES := rtl/fxm_sync.sv rtl/fxm_ring_node.sv

test-cm-node:
	$(SIMULATE) $(TESTS_BUILD)/cm_node fxm_cm_node_tb CM_NODE $(CM_NODE_FILES) tests/fxm_cm_node_tb.sv

# NEGATIVE TESTS
# Each check runs on a copy of the RTL with one deliberate fault and must
# report it (status 1). A patch that no longer applies, or a bench that cannot
# run (status 2), fails the target.
NEGATIVE_BUILD := $(TESTS_BUILD)/negative
NEGATIVE_XCHECK := $(NEGATIVE_BUILD)/xcheck
NEGATIVE_CLOCKS := $(NEGATIVE_BUILD)/clocks
NEGATIVE_READY := $(NEGATIVE_BUILD)/ready
NEGATIVE_RESET := $(NEGATIVE_BUILD)/reset
NEGATIVE_ENABLE := $(NEGATIVE_BUILD)/enable
NEGATIVE_SELECT := $(NEGATIVE_BUILD)/select
NEGATIVE_SETTLE := $(NEGATIVE_BUILD)/settle
NEGATIVE_CM := $(NEGATIVE_BUILD)/cm_node

test-negative:
	rm -rf $(NEGATIVE_BUILD)
	mkdir -p $(NEGATIVE_XCHECK) $(NEGATIVE_CLOCKS)
	cp -r rtl $(NEGATIVE_XCHECK)/
	patch -s -p1 -d $(NEGATIVE_XCHECK) < tests/cases/xcheck_unreset_ring_busy.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_XCHECK)/sim fxm_xcheck_tb XCHECK \
	  $(patsubst rtl/%,$(NEGATIVE_XCHECK)/rtl/%,$(XCHECK_RTL)) $(XCHECK_MODELS) $(TEST_CELLS) \
	  tests/fxm_xcheck_tb.sv || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "test-negative: the X check missed the unreset ring register" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_READY) && mkdir -p $(NEGATIVE_READY)
	cp -r rtl $(NEGATIVE_READY)/
	patch -s -p1 -d $(NEGATIVE_READY) < tests/cases/xcheck_ready_set_in_reset.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_READY)/sim fxm_xcheck_tb XCHECK \
	  $(patsubst rtl/%,$(NEGATIVE_READY)/rtl/%,$(XCHECK_RTL)) $(XCHECK_MODELS) $(TEST_CELLS) \
	  tests/fxm_xcheck_tb.sv > $(NEGATIVE_READY)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "ready register high as its reset releases" $(NEGATIVE_READY)/sim.log; then \
	  echo "test-negative: the X check missed a ready register set in reset" >&2; \
	  exit 1; \
	fi
	cp -r rtl $(NEGATIVE_CLOCKS)/
	patch -s -p1 -d $(NEGATIVE_CLOCKS) < tests/cases/clocks_enable_from_retimed_request.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_CLOCKS)/sim fxm_clocks_tb CLOCKS \
	  $(patsubst rtl/%,$(NEGATIVE_CLOCKS)/rtl/%,$(CLOCKS_RTL)) $(TEST_CELLS) \
	  tests/fxm_clocks_tb.sv > $(NEGATIVE_CLOCKS)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "phase [0-3] high with scan_en_int low" $(NEGATIVE_CLOCKS)/sim.log; then \
	  echo "test-negative: the clock check missed scan_en_int taken from the retimed enable" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_ENABLE) && mkdir -p $(NEGATIVE_ENABLE)
	cp -r rtl $(NEGATIVE_ENABLE)/
	patch -s -p1 -d $(NEGATIVE_ENABLE) < tests/cases/clocks_enable_on_first_phase.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_ENABLE)/sim fxm_clocks_tb CLOCKS \
	  $(patsubst rtl/%,$(NEGATIVE_ENABLE)/rtl/%,$(CLOCKS_RTL)) $(TEST_CELLS) \
	  tests/fxm_clocks_tb.sv > $(NEGATIVE_ENABLE)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "phase 0 rose with scan_en_int low before the edge" $(NEGATIVE_ENABLE)/sim.log; then \
	  echo "test-negative: the clock check missed scan_en_int rising after the first phase 0 edge" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_SELECT) && mkdir -p $(NEGATIVE_SELECT)
	cp -r rtl $(NEGATIVE_SELECT)/
	patch -s -p1 -d $(NEGATIVE_SELECT) < tests/cases/clocks_select_without_retiming.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_SELECT)/sim fxm_clocks_tb CLOCKS \
	  $(patsubst rtl/%,$(NEGATIVE_SELECT)/rtl/%,$(CLOCKS_RTL)) $(TEST_CELLS) \
	  tests/fxm_clocks_tb.sv > $(NEGATIVE_SELECT)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "scan_en_settle: top_clk rose [0-9.]* ns after scan_en_int fell" $(NEGATIVE_SELECT)/sim.log; then \
	  echo "test-negative: the clock check missed the clock selects returning on the edge at which scan_en_int falls" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_SETTLE) && mkdir -p $(NEGATIVE_SETTLE)
	cp -r rtl $(NEGATIVE_SETTLE)/
	patch -s -p1 -d $(NEGATIVE_SETTLE) < tests/cases/clocks_enable_on_rising_edge.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_SETTLE)/sim fxm_clocks_tb CLOCKS \
	  $(patsubst rtl/%,$(NEGATIVE_SETTLE)/rtl/%,$(CLOCKS_RTL)) $(TEST_CELLS) \
	  tests/fxm_clocks_tb.sv > $(NEGATIVE_SETTLE)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "scan_en_settle: scan_en_int changed to . with clk_test 1" $(NEGATIVE_SETTLE)/sim.log || \
	    ! grep -q "scan_en_settle: .* rose 1.250 ns after scan_en_int" $(NEGATIVE_SETTLE)/sim.log; then \
	  echo "test-negative: scan_en_settle missed the scan_en_int register on the rising edge of clk_test" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_RESET) && mkdir -p $(NEGATIVE_RESET)
	cp -r rtl $(NEGATIVE_RESET)/
	patch -s -p1 -d $(NEGATIVE_RESET) < tests/cases/clocks_partition_reset_not_set.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_RESET)/sim fxm_clocks_tb CLOCKS \
	  $(patsubst rtl/%,$(NEGATIVE_RESET)/rtl/%,$(CLOCKS_RTL)) $(TEST_CELLS) \
	  tests/fxm_clocks_tb.sv > $(NEGATIVE_RESET)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "partition resets 00001000" $(NEGATIVE_RESET)/sim.log; then \
	  echo "test-negative: the clock check missed a partition reset repeater without its asynchronous set" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_CM) && mkdir -p $(NEGATIVE_CM)
	cp -r rtl $(NEGATIVE_CM)/
	patch -s -p1 -d $(NEGATIVE_CM) < tests/cases/cm_request_cleared_by_core_reset.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_CM)/sim fxm_cm_node_tb CM_NODE \
	  $(patsubst rtl/%,$(NEGATIVE_CM)/rtl/%,$(CM_NODE_FILES)) \
	  tests/fxm_cm_node_tb.sv > $(NEGATIVE_CM)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "loads cm_hold [0-9]* ps after it changed" $(NEGATIVE_CM)/sim.log; then \
	  echo "test-negative: the CM node check missed a request cleared by the core reset" >&2; \
	  exit 1; \
	fi
	@echo "test-negative: every check failed on its faulty copy"

# NETLIST CHECKS
# These read the flow's databases and netlists, which CI does not build, so
# they are not part of make test. The databases are not prerequisites, so that
# a check never starts the flow, and each netlist is written again on every run.
NETLIST_BUILD := $(TESTS_BUILD)/netlist
PARTITION_TEST_DB ?= $(firstword $(wildcard $(addprefix build/partition/,final.odb route.odb cts.odb placed.odb)))
PARTITION_TEST_NETLIST := $(if $(PARTITION_TEST_DB),$(NETLIST_BUILD)/fxm_partition.v,build/partition/synth.v)
TOP_TEST_DB ?= $(firstword $(wildcard $(addprefix build/top/,6_final.odb final.odb 5_route.odb 4_cts.odb)))
TOP_TEST_NETLIST ?= $(if $(TOP_TEST_DB),$(NETLIST_BUILD)/fxm_top.v,build/top/1_synth.v)
WRITTEN_NETLISTS := $(filter $(NETLIST_BUILD)/%,$(PARTITION_TEST_NETLIST) $(TOP_TEST_NETLIST))
SLVT_NETLISTS ?= $(PARTITION_TEST_NETLIST) $(TOP_TEST_NETLIST)
SLVT_LIMIT ?= 32

TEST_LIBERTY := $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*) $(ASAP7)/lib/NLDM/fakeram7_64x256.lib
TEST_LIBRARY := --liberty $(TEST_LIBERTY) --lef $(PARTITION_LEFS)
COMBINATIONAL_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_[LRS]*VT_TT_nldm_2*.lib.gz))
CELL_MODELS := $(NETLIST_BUILD)/cell_models.v
NETLIST_MODELS := $(CELL_MODELS) $(TEST_CELLS) $(XCHECK_MODELS)

.PHONY: check-scan-partition check-scan-top check-flat-timing check-slvt check-strobe
.PHONY: check-negative-netlist check-negative-top netlist-force

netlist-force:

$(NETLIST_BUILD)/fxm_partition.v: netlist-force
	mkdir -p $(NETLIST_BUILD)
	NETLIST_DB=$(PARTITION_TEST_DB) NETLIST_OUTPUT=$@ $(OPENROAD) tests/write_netlist.tcl > $(NETLIST_BUILD)/fxm_partition.log 2>&1
	@echo "Partition netlist written from $(PARTITION_TEST_DB)"

$(NETLIST_BUILD)/fxm_top.v: netlist-force
	mkdir -p $(NETLIST_BUILD)
	NETLIST_DB=$(TOP_TEST_DB) NETLIST_OUTPUT=$@ $(OPENROAD) tests/write_netlist.tcl > $(NETLIST_BUILD)/fxm_top.log 2>&1
	@echo "Top netlist written from $(TOP_TEST_DB)"

# The kit's cells get models from their Liberty functions, except the
# sequential and clock cells in tests/cells.
$(CELL_MODELS): tests/cell_models.py $(TEST_CELLS)
	mkdir -p $(@D)
	python3 tests/cell_models.py --cells $(TEST_CELLS) --liberty $(COMBINATIONAL_LIBERTY) --lef $(PARTITION_LEFS) --output $@

# SCAN DESCRIPTION
# Every chain of both levels, written from the netlists that the checks read.
# The shift simulations take their chains from it, and each records the
# description that it passed on. make scan-description copies into runs/ only
# a description that both passed on, written from the final databases.
SCAN_DESCRIPTION_BUILD := $(TESTS_BUILD)/scan_description
SCAN_DESCRIPTION := $(SCAN_DESCRIPTION_BUILD)/scan_description.json
SCAN_DESCRIPTION_PASSED := $(SCAN_DESCRIPTION_BUILD)/partition.passed $(SCAN_DESCRIPTION_BUILD)/top.passed
RELEASE_PARTITION_DB ?= build/partition/final.odb
RELEASE_TOP_DB ?= build/top/6_final.odb
DESCRIBE_SCAN := python3 tests/scan_description.py

.PHONY: scan-description

# A top that cannot be described yet (status 1) leaves its faults in the file
# for check-scan-top, so that the partition's check still runs.
$(SCAN_DESCRIPTION): $(WRITTEN_NETLISTS) netlist-force
	mkdir -p $(@D)
	@status=0; \
	$(DESCRIBE_SCAN) write --partition $(PARTITION_TEST_NETLIST) \
	  --partition-source $(or $(PARTITION_TEST_DB),$(PARTITION_TEST_NETLIST)) --top $(TOP_TEST_NETLIST) \
	  --top-source $(or $(TOP_TEST_DB),$(TOP_TEST_NETLIST)) $(TEST_LIBRARY) --output $@ \
	  > $(SCAN_DESCRIPTION_BUILD)/write.log 2>&1 || status=$$?; \
	tail -1 $(SCAN_DESCRIPTION_BUILD)/write.log; \
	[ $$status -le 1 ]

scan-description:
	$(DESCRIBE_SCAN) release $(SCAN_DESCRIPTION) --partition-source $(RELEASE_PARTITION_DB) \
	  --top-source $(RELEASE_TOP_DB) --passed $(SCAN_DESCRIPTION_PASSED) --output runs/scan_description.json

# SCAN SHIFT
SCAN_BUILD := $(TESTS_BUILD)/scan_partition

check-scan-partition: $(SCAN_DESCRIPTION) $(CELL_MODELS)
	rm -f $(SCAN_DESCRIPTION_BUILD)/partition.passed
	mkdir -p $(SCAN_BUILD)
	python3 tests/scan_chains.py $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) \
	  --memories $(SCAN_BUILD)/fxm_scan_memories.svh --elements $(SCAN_BUILD)/chains.txt
	$(DESCRIBE_SCAN) tables $(SCAN_DESCRIPTION) --level partition --folder $(SCAN_BUILD)
	$(SIMULATE) $(SCAN_BUILD) fxm_scan_tb SCAN $(NETLIST_MODELS) $(PARTITION_TEST_NETLIST) tests/fxm_scan_tb.sv -I$(SCAN_BUILD)
	$(DESCRIBE_SCAN) digest $(SCAN_DESCRIPTION) > $(SCAN_DESCRIPTION_BUILD)/partition.passed

# TOP SCAN SHIFT
# Both levels' netlists, the partition linked into all eight instances, with
# the phases made by the top's own generator from clk_test. The check fails
# while chains 16 to 23 are missing, and the shift simulation still runs on
# the chains that the description holds.
SCAN_TOP_BUILD := $(TESTS_BUILD)/scan_top
VERILATE := tests/verilate.sh

check-scan-top: $(SCAN_DESCRIPTION) $(CELL_MODELS)
	rm -f $(SCAN_DESCRIPTION_BUILD)/top.passed
	mkdir -p $(SCAN_TOP_BUILD)
	@sed -n '/^Top:/,/^Scan description/p' $(SCAN_DESCRIPTION_BUILD)/write.log | grep -v "^Chain\|^SCAN\|^Scan" || true; \
	trace=0; \
	$(DESCRIBE_SCAN) tables $(SCAN_DESCRIPTION) --level top --folder $(SCAN_TOP_BUILD) \
	  > $(SCAN_TOP_BUILD)/trace.log || trace=$$?; \
	grep -v "^Chain" $(SCAN_TOP_BUILD)/trace.log; \
	if [ $$trace -gt 1 ]; then exit 2; fi; \
	simulation=0; \
	$(VERILATE) $(SCAN_TOP_BUILD)/sim fxm_scan_top_tb SCAN $(NETLIST_MODELS) $(TOP_TEST_NETLIST) \
	  $(PARTITION_TEST_NETLIST) $(SCAN_TOP_BUILD)/fxm_scan_top_probes.sv tests/fxm_scan_top_tb.sv \
	  -I$(SCAN_TOP_BUILD) || simulation=$$?; \
	echo "check-scan-top: description status $$trace, simulation status $$simulation ($(TOP_TEST_NETLIST), $(PARTITION_TEST_NETLIST))"; \
	[ $$trace -eq 0 ] && [ $$simulation -eq 0 ] && $(DESCRIBE_SCAN) digest $(SCAN_DESCRIPTION) > $(SCAN_DESCRIPTION_BUILD)/top.passed

# BIST ON THE NETLISTS
# Both levels' final netlists, the partition linked into all eight instances,
# with the kit's cell models and the SRAM model of the RTL bench. BIST runs in
# all eight partitions through the ring, first clean and then once with a
# stuck cell in each bank of one partition, and the lane delay from the
# partition's lane register to the top's lane port is measured. The check
# writes its own copies of the netlists and cell models, so that it never
# changes the files that the other netlist checks are reading.
BIST_NETLIST_BUILD := $(TESTS_BUILD)/bist_netlist
BIST_PARTITION_DB ?= build/partition/final.odb
BIST_TOP_DB ?= build/top/6_final.odb
BIST_NETLIST_SECONDS ?= 3600
BIST_NETLISTS := $(BIST_NETLIST_BUILD)/fxm_top.v $(BIST_NETLIST_BUILD)/fxm_partition.v
BIST_CELL_MODELS := $(BIST_NETLIST_BUILD)/cell_models.v

.PHONY: check-bist-netlist

check-bist-netlist:
	rm -rf $(BIST_NETLIST_BUILD)
	mkdir -p $(BIST_NETLIST_BUILD)
	@for database in $(BIST_PARTITION_DB) $(BIST_TOP_DB); do \
	  if [ ! -f $$database ]; then echo "check-bist-netlist: FAIL, $$database is missing" >&2; exit 2; fi; \
	done
	NETLIST_DB=$(BIST_PARTITION_DB) NETLIST_OUTPUT=$(BIST_NETLIST_BUILD)/fxm_partition.v $(OPENROAD) \
	  tests/write_netlist.tcl > $(BIST_NETLIST_BUILD)/fxm_partition.log 2>&1
	NETLIST_DB=$(BIST_TOP_DB) NETLIST_OUTPUT=$(BIST_NETLIST_BUILD)/fxm_top.v $(OPENROAD) \
	  tests/write_netlist.tcl > $(BIST_NETLIST_BUILD)/fxm_top.log 2>&1
	python3 tests/cell_models.py --cells $(TEST_CELLS) --liberty $(COMBINATIONAL_LIBERTY) --lef $(PARTITION_LEFS) \
	  --output $(BIST_CELL_MODELS)
	@status=0; \
	timeout $(BIST_NETLIST_SECONDS) $(VERILATE) $(BIST_NETLIST_BUILD)/sim fxm_bist_netlist_tb BIST $(BIST_CELL_MODELS) \
	  $(TEST_CELLS) $(XCHECK_MODELS) $(BIST_NETLISTS) tests/fxm_bist_netlist_tb.sv || status=$$?; \
	grep "^FIGURE" $(BIST_NETLIST_BUILD)/sim/sim.log 2> /dev/null || true; \
	if [ $$status -eq 124 ]; then \
	  echo "check-bist-netlist: build and run stopped after $(BIST_NETLIST_SECONDS) s" >&2; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  echo "check-bist-netlist: FAIL, status $$status ($(BIST_TOP_DB), $(BIST_PARTITION_DB))"; \
	  exit 1; \
	fi; \
	echo "check-bist-netlist: PASS ($(BIST_TOP_DB), $(BIST_PARTITION_DB))"

# FLAT TIMING
# Two sessions for each mode and corner, three at a time, on the final
# netlists and SPEF of both levels: an openroad session of the top's own
# timing, with the partitions as cells, picks the port reference registers as
# sign-off does, and an sta session times the flat netlist against them. The
# chain crossings between clock trees come from the scan trace.
FLAT_BUILD := $(TESTS_BUILD)/flat_timing
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow typical fast
FLAT_JOBS ?= 3
FLAT_PARTITION_NETLIST ?= build/partition/final.v
FLAT_PARTITION_SPEF ?= build/partition/final.spef
FLAT_PARTITION_DB ?= build/partition/final.odb
FLAT_TOP_NETLIST ?= $(firstword $(wildcard build/top/6_final.v) $(TOP_TEST_NETLIST))
FLAT_TOP_SPEF ?= build/top/6_final.spef
FLAT_TOP_DB ?= build/top/6_final.odb
FLAT_VIEWS ?= $(PARTITION_VIEWS)
FLAT_INPUTS := FLAT_LIB_DIR=$(ASAP7)/lib/NLDM FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_TOP_DB=$(FLAT_TOP_DB) \
	FLAT_PARTITION_DB=$(FLAT_PARTITION_DB) FLAT_VIEWS=$(FLAT_VIEWS)

flat-timing-runs = printf '%s\n' $(foreach mode,$(1),$(foreach corner,$(2),$(mode)_$(corner))) | \
	xargs -P $(FLAT_JOBS) -I RUN sh -c 'mode=$${1%_*}; corner=$${1\#*_}; \
	  export FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(3)/$$1 FLAT_CROSSINGS=$(3)/crossings.txt \
	    FLAT_REFERENCE=$(3)/$${1}_reference.txt $(4) $(FLAT_INPUTS); \
	  openroad -no_init -threads 1 -exit tests/flat_reference.tcl > $(3)/$${1}_reference.log 2>&1; \
	  echo "$$1: reference status $$?"; \
	  sta -no_init -no_splash -exit tests/flat_timing.tcl > $(3)/$$1.log 2>&1; \
	  echo "$$1: sta status $$?"' run RUN

check-flat-timing: $(WRITTEN_NETLISTS)
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	python3 tests/top_scan_chains.py $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(TEST_LIBRARY) \
	  --crossings $(FLAT_BUILD)/crossings.txt > $(FLAT_BUILD)/trace.log || [ $$? -eq 1 ]
	$(call flat-timing-runs,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_BUILD))
	python3 tests/flat_timing.py $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --table $(FLAT_BUILD)/summary.txt

# SHIFT SKEW
# The rising edge at each partition's clk and clk_ring pins in shift, early
# and late after the common phase register, on the final top with the
# partition's views, one openroad session a corner. SKEW_DB=build/top/4_cts.odb
# SKEW_SPEF= measures the tree database on wires estimated from placement.
SKEW_BUILD := $(TESTS_BUILD)/shift_skew
SKEW_CORNERS ?= slow typical fast
SKEW_LIMIT ?= 100
SKEW_DB ?= build/top/6_final.odb
SKEW_SPEF ?= build/top/6_final.spef
SKEW_VIEWS ?= $(PARTITION_VIEWS)
SKEW_INPUTS = SKEW_LIB_DIR=$(ASAP7)/lib/NLDM SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_VIEWS=$(SKEW_VIEWS) \
	SKEW_LIMIT=$(SKEW_LIMIT)

# $(call shift-skew-runs,CORNERS,FOLDER,EXTRA)
shift-skew-runs = printf '%s\n' $(1) | xargs -P 3 -I @ sh -c 'export SKEW_CORNER=$$1 \
	  SKEW_OUTPUT=$(2)/$$1.txt $(3) $(SKEW_INPUTS); \
	  openroad -no_init -threads 1 -exit tests/shift_skew.tcl > $(2)/$$1.log 2>&1; \
	  echo "$$1: openroad status $$?"' run @

.PHONY: check-shift-skew

check-shift-skew:
	rm -rf $(SKEW_BUILD)
	mkdir -p $(SKEW_BUILD)
	$(call shift-skew-runs,$(SKEW_CORNERS),$(SKEW_BUILD))
	python3 tests/shift_skew.py $(SKEW_BUILD) --corners $(SKEW_CORNERS) --limit $(SKEW_LIMIT) \
	  --table $(SKEW_BUILD)/summary.txt

# SCAN ENABLE PATH
# The delay from the scan_en port into its synchronizer's first flop, which
# sign-off leaves untimed, at each corner on the final top, for the record of
# the test protocol's window (a report, not a check; tests/scan_en_path.tcl).
SCAN_EN_BUILD := $(TESTS_BUILD)/scan_en_path
SCAN_EN_CORNERS ?= slow typical fast

.PHONY: scan-en-path

scan-en-path:
	rm -rf $(SCAN_EN_BUILD)
	mkdir -p $(SCAN_EN_BUILD)
	printf '%s\n' $(SCAN_EN_CORNERS) | xargs -P 3 -I @ sh -c 'export SCAN_EN_CORNER=$$1 \
	  SCAN_EN_OUTPUT=$(SCAN_EN_BUILD)/$$1.txt SCAN_EN_LIB_DIR=$(ASAP7)/lib/NLDM SCAN_EN_DB=$(SKEW_DB) \
	  SCAN_EN_SPEF=$(SKEW_SPEF) SCAN_EN_VIEWS=$(SKEW_VIEWS); \
	  openroad -no_init -threads 1 -exit tests/scan_en_path.tcl > $(SCAN_EN_BUILD)/$$1.log 2>&1 || \
	  { tail -5 $(SCAN_EN_BUILD)/$$1.log; exit 1; }' run @
	cat $(addprefix $(SCAN_EN_BUILD)/,$(addsuffix .txt,$(SCAN_EN_CORNERS)))

# BOUNDARY BUDGETS
# Each partition port's delay in its own constraints beside what the top
# delivers at the worst of the eight partitions' pins, in every mode at SS and
# FF: an openroad session of the partition and one of the top for each mode
# and corner, three at a time. The table is written for the runs record.
BUDGET_BUILD := $(TESTS_BUILD)/boundary_budgets
BUDGET_MODES ?= func shift capture
BUDGET_CORNERS ?= slow fast
BUDGET_TABLE ?= $(BUDGET_BUILD)/boundary_budgets.rst
BUDGET_TOP_DB ?= build/top/6_final.odb
BUDGET_TOP_SPEF ?= build/top/6_final.spef
BUDGET_PARTITION_DB ?= build/partition/final.odb
BUDGET_PARTITION_SPEF ?= build/partition/final.spef
BUDGET_VIEWS ?= $(PARTITION_VIEWS)
BUDGET_INPUTS = commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints tests || echo ' with changes'), \
	the top's $(BUDGET_TOP_DB) with $(if $(BUDGET_TOP_SPEF),$(BUDGET_TOP_SPEF),wires estimated from its placement) \
	and the partition's views in $(BUDGET_VIEWS), and the partition's $(BUDGET_PARTITION_DB) with $(BUDGET_PARTITION_SPEF)
BUDGET_RUNS := $(foreach level,partition top,$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(level)_$(mode)_$(corner))))

.PHONY: boundary-budgets

boundary-budgets:
	rm -rf $(BUDGET_BUILD)
	mkdir -p $(BUDGET_BUILD)
	printf '%s\n' $(BUDGET_RUNS) | xargs -P 3 -I RUN sh -c 'level=$${1%%_*}; rest=$${1#*_}; \
	  export BUDGET_LEVEL=$$level BUDGET_MODE=$${rest%_*} BUDGET_CORNER=$${rest#*_} \
	    BUDGET_OUTPUT=$(BUDGET_BUILD)/$$1.txt BUDGET_LIB_DIR=$(ASAP7)/lib/NLDM BUDGET_VIEWS=$(BUDGET_VIEWS) \
	    BUDGET_TOP_DB=$(BUDGET_TOP_DB) BUDGET_TOP_SPEF=$(BUDGET_TOP_SPEF) \
	    BUDGET_PARTITION_DB=$(BUDGET_PARTITION_DB) BUDGET_PARTITION_SPEF=$(BUDGET_PARTITION_SPEF); \
	  openroad -no_init -threads 1 -exit tests/boundary_budgets.tcl > $(BUDGET_BUILD)/$$1.log 2>&1; \
	  echo "$$1: openroad status $$?"' run RUN
	python3 tests/boundary_budgets.py $(BUDGET_BUILD) --modes $(BUDGET_MODES) --corners $(BUDGET_CORNERS) \
	  --inputs "$(BUDGET_INPUTS)" --output $(BUDGET_TABLE)

# SLVT SHARE
check-slvt: $(filter $(NETLIST_BUILD)/%,$(SLVT_NETLISTS))
	python3 tests/slvt_share.py $(SLVT_NETLISTS) --lef $(PARTITION_LEFS) --limit $(SLVT_LIMIT)

# STROBE PATH
check-strobe: $(WRITTEN_NETLISTS)
	python3 tests/strobe_path.py $(TOP_TEST_NETLIST) $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY)

# NEGATIVE NETLIST TESTS
# Each check runs on a copy of a netlist with one deliberate fault and must
# report it (status 1 and its own message). The scan enable fault leaves the
# traced chains intact, so that only the shift simulation can find it. Two
# faults are in the scan description of the good netlist instead, each kept
# consistent within the description: a lockup latch of chain 8 one place late
# and chain 5 one flop longer. The shift simulation must report them on those
# chains alone.
NEGATIVE_NETLIST := $(TESTS_BUILD)/negative_netlist
FAULT_CASE := PYTHONPATH=tests python3

check-negative-netlist: $(WRITTEN_NETLISTS) $(CELL_MODELS)
	rm -rf $(NEGATIVE_NETLIST)
	mkdir -p $(NEGATIVE_NETLIST)/scan $(NEGATIVE_NETLIST)/memories
	python3 tests/scan_chains.py $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) --elements $(NEGATIVE_NETLIST)/chains.txt \
	  --memories $(NEGATIVE_NETLIST)/memories/fxm_scan_memories.svh > $(NEGATIVE_NETLIST)/trace.log
	$(FAULT_CASE) tests/cases/scan_crossed_heads.py $(PARTITION_TEST_NETLIST) $(NEGATIVE_NETLIST)/chains.txt \
	  $(NEGATIVE_NETLIST)/crossed_heads.v
	@status=0; \
	python3 tests/scan_chains.py $(NEGATIVE_NETLIST)/crossed_heads.v $(TEST_LIBRARY) \
	  > $(NEGATIVE_NETLIST)/crossed_heads.log || status=$$?; \
	grep "FAIL" $(NEGATIVE_NETLIST)/crossed_heads.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "chain 0 ends at scan_out\[1\]" $(NEGATIVE_NETLIST)/crossed_heads.log; then \
	  echo "check-negative-netlist: the chain trace missed crossed chain heads" >&2; \
	  exit 1; \
	fi
	$(FAULT_CASE) tests/cases/scan_enable_low.py $(PARTITION_TEST_NETLIST) $(NEGATIVE_NETLIST)/chains.txt \
	  $(NEGATIVE_NETLIST)/enable_low.v
	$(DESCRIBE_SCAN) write --partition $(NEGATIVE_NETLIST)/enable_low.v $(TEST_LIBRARY) \
	  --output $(NEGATIVE_NETLIST)/enable_low.json > $(NEGATIVE_NETLIST)/enable_low.log
	$(DESCRIBE_SCAN) tables $(NEGATIVE_NETLIST)/enable_low.json --level partition --folder $(NEGATIVE_NETLIST)/scan \
	  >> $(NEGATIVE_NETLIST)/enable_low.log
	@status=0; \
	$(SIMULATE) $(NEGATIVE_NETLIST)/scan fxm_scan_tb SCAN $(NETLIST_MODELS) $(NEGATIVE_NETLIST)/enable_low.v \
	  tests/fxm_scan_tb.sv -I$(NEGATIVE_NETLIST)/scan -I$(NEGATIVE_NETLIST)/memories \
	  > $(NEGATIVE_NETLIST)/enable_low_simulation.log || status=$$?; \
	grep "bits wrong" $(NEGATIVE_NETLIST)/enable_low_simulation.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN FAIL chain 5: .* bits wrong" $(NEGATIVE_NETLIST)/enable_low_simulation.log; then \
	  echo "check-negative-netlist: the shift simulation missed a flop with its scan enable low" >&2; \
	  exit 1; \
	fi
	$(DESCRIBE_SCAN) write --partition $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) \
	  --output $(NEGATIVE_NETLIST)/description.json > $(NEGATIVE_NETLIST)/description.log
	$(FAULT_CASE) tests/cases/scan_description_latch_moved.py $(NEGATIVE_NETLIST)/description.json \
	  $(NEGATIVE_NETLIST)/latch_moved.json
	mkdir -p $(NEGATIVE_NETLIST)/latch_moved
	$(DESCRIBE_SCAN) tables $(NEGATIVE_NETLIST)/latch_moved.json --level partition \
	  --folder $(NEGATIVE_NETLIST)/latch_moved > $(NEGATIVE_NETLIST)/latch_moved_tables.log
	@status=0; \
	$(SIMULATE) $(NEGATIVE_NETLIST)/latch_moved fxm_scan_tb SCAN $(NETLIST_MODELS) $(PARTITION_TEST_NETLIST) \
	  tests/fxm_scan_tb.sv -I$(NEGATIVE_NETLIST)/latch_moved -I$(NEGATIVE_NETLIST)/memories \
	  > $(NEGATIVE_NETLIST)/latch_moved.log || status=$$?; \
	grep -m 2 "SCAN FAIL" $(NEGATIVE_NETLIST)/latch_moved.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN FAIL chain 8: lockup latch " $(NEGATIVE_NETLIST)/latch_moved.log || \
	    grep "SCAN FAIL" $(NEGATIVE_NETLIST)/latch_moved.log | \
	    grep -qv "SCAN FAIL chain 8: \(lockup latch \|[0-9]* element contents\)"; then \
	  echo "check-negative-netlist: the shift simulation missed a lockup latch described one place late" >&2; \
	  exit 1; \
	fi
	$(FAULT_CASE) tests/cases/scan_description_long_chain.py $(NEGATIVE_NETLIST)/description.json \
	  $(NEGATIVE_NETLIST)/long_chain.json
	mkdir -p $(NEGATIVE_NETLIST)/long_chain
	$(DESCRIBE_SCAN) tables $(NEGATIVE_NETLIST)/long_chain.json --level partition \
	  --folder $(NEGATIVE_NETLIST)/long_chain > $(NEGATIVE_NETLIST)/long_chain_tables.log
	@status=0; \
	$(SIMULATE) $(NEGATIVE_NETLIST)/long_chain fxm_scan_tb SCAN $(NETLIST_MODELS) $(PARTITION_TEST_NETLIST) \
	  tests/fxm_scan_tb.sv -I$(NEGATIVE_NETLIST)/long_chain -I$(NEGATIVE_NETLIST)/memories \
	  > $(NEGATIVE_NETLIST)/long_chain.log || status=$$?; \
	grep -m 2 "SCAN FAIL chain 5: [0-9]* of\|SCAN FAIL chain 5: the pattern" $(NEGATIVE_NETLIST)/long_chain.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN FAIL chain 5: the pattern leaves scan_out after" $(NEGATIVE_NETLIST)/long_chain.log || \
	    grep "SCAN FAIL" $(NEGATIVE_NETLIST)/long_chain.log | grep -qv "SCAN FAIL chain 5: "; then \
	  echo "check-negative-netlist: the shift simulation passed chain 5 described one flop longer" >&2; \
	  exit 1; \
	fi
	sed -f tests/cases/slvt_rvt_swapped.sed $(PARTITION_TEST_NETLIST) > $(NEGATIVE_NETLIST)/slvt.v
	@status=0; \
	python3 tests/slvt_share.py $(NEGATIVE_NETLIST)/slvt.v --lef $(PARTITION_LEFS) --limit $(SLVT_LIMIT) \
	  > $(NEGATIVE_NETLIST)/slvt.log || status=$$?; \
	grep "FAIL" $(NEGATIVE_NETLIST)/slvt.log || true; \
	if [ $$status -ne 1 ]; then \
	  echo "check-negative-netlist: the SLVT check passed a netlist with every RVT cell made SLVT" >&2; \
	  exit 1; \
	fi
	$(FAULT_CASE) tests/cases/strobe_extra_register.py $(TOP_TEST_NETLIST) $(NEGATIVE_NETLIST)/strobe_top.v
	@status=0; \
	python3 tests/strobe_path.py $(NEGATIVE_NETLIST)/strobe_top.v $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) \
	  > $(NEGATIVE_NETLIST)/strobe.log || status=$$?; \
	grep "FAIL" $(NEGATIVE_NETLIST)/strobe.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "u_part3/.* is 3 cycles" $(NEGATIVE_NETLIST)/strobe.log; then \
	  echo "check-negative-netlist: the strobe check missed an extra register" >&2; \
	  exit 1; \
	fi
	@echo "check-negative-netlist: all six faults were reported"

# NEGATIVE TOP TESTS
# Two chains crossed between partitions must fail the trace. u_part6 and
# u_part7 on the port's scan_en must fail the shift simulation, with the chains
# intact. A clock 400 ps late inside u_part3 must fail flat hold timing by
# more than 200 ps on a path into u_part3, on the inputs of check-flat-timing.
# A functional D pin moved onto a scan_in net inside u_part6 must fail flat
# timing, because the scan_in false path set again there would hide it, and so
# must a scan_in pin that the SDC names but the run does not set false again.
# u_part3's clk_ring pin 150 ps late must fail the shift skew check there, and
# only there, on the inputs of check-shift-skew.
# The bench built for the scan_en fault then reads, through +chain_table, the
# description with partition chain 8's lockup latch one place late. Its probes
# are the same, and only chain 8 may report lockup latches wrong, since the
# scan_en fault changes the flops around each latch but not what it shows.
NEGATIVE_TOP := $(TESTS_BUILD)/negative_top

check-negative-top: $(WRITTEN_NETLISTS) $(CELL_MODELS)
	rm -rf $(NEGATIVE_TOP)
	mkdir -p $(NEGATIVE_TOP)/scan $(NEGATIVE_TOP)/flat
	$(FAULT_CASE) tests/cases/scan_top_crossed_chains.py $(TOP_TEST_NETLIST) $(NEGATIVE_TOP)/crossed.v
	@status=0; \
	python3 tests/top_scan_chains.py $(NEGATIVE_TOP)/crossed.v $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) \
	  > $(NEGATIVE_TOP)/crossed.log || status=$$?; \
	grep "ends at" $(NEGATIVE_TOP)/crossed.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "chain 4 ends at scan_out\[5\]" $(NEGATIVE_TOP)/crossed.log; then \
	  echo "check-negative-top: the top trace missed chains 4 and 5 crossed at u_part4" >&2; \
	  exit 1; \
	fi
	$(FAULT_CASE) tests/cases/scan_top_enable_from_port.py $(TOP_TEST_NETLIST) $(NEGATIVE_TOP)/enable.v
	$(DESCRIBE_SCAN) write --partition $(PARTITION_TEST_NETLIST) --top $(NEGATIVE_TOP)/enable.v $(TEST_LIBRARY) \
	  --output $(NEGATIVE_TOP)/enable.json > $(NEGATIVE_TOP)/enable_trace.log || [ $$? -eq 1 ]
	$(DESCRIBE_SCAN) tables $(NEGATIVE_TOP)/enable.json --level top --folder $(NEGATIVE_TOP)/scan \
	  >> $(NEGATIVE_TOP)/enable_trace.log || [ $$? -eq 1 ]
	@status=0; \
	$(VERILATE) $(NEGATIVE_TOP)/scan/sim fxm_scan_top_tb SCAN $(NETLIST_MODELS) $(NEGATIVE_TOP)/enable.v \
	  $(PARTITION_TEST_NETLIST) $(NEGATIVE_TOP)/scan/fxm_scan_top_probes.sv tests/fxm_scan_top_tb.sv \
	  -I$(NEGATIVE_TOP)/scan > $(NEGATIVE_TOP)/enable.log || status=$$?; \
	grep -m 4 "(u_part[67])" $(NEGATIVE_TOP)/enable.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN FAIL chain .*(u_part[67])" $(NEGATIVE_TOP)/enable.log || \
	    grep -q "SCAN FAIL chain .*(u_part[0-5])" $(NEGATIVE_TOP)/enable.log; then \
	  echo "check-negative-top: the shift simulation missed u_part6 and u_part7 on the port's scan_en" >&2; \
	  exit 1; \
	fi
	$(FAULT_CASE) tests/cases/scan_description_latch_moved.py $(NEGATIVE_TOP)/enable.json $(NEGATIVE_TOP)/latch_moved.json
	mkdir -p $(NEGATIVE_TOP)/latch_moved
	$(DESCRIBE_SCAN) tables $(NEGATIVE_TOP)/latch_moved.json --level top --folder $(NEGATIVE_TOP)/latch_moved \
	  > $(NEGATIVE_TOP)/latch_moved_tables.log || [ $$? -eq 1 ]
	@diff -q <(tail -n +2 $(NEGATIVE_TOP)/scan/fxm_scan_top_probes.sv) \
	    <(tail -n +2 $(NEGATIVE_TOP)/latch_moved/fxm_scan_top_probes.sv) > /dev/null && \
	  diff -q <(grep -v "^//\|TABLE" $(NEGATIVE_TOP)/scan/fxm_scan_top_sizes.svh) \
	    <(grep -v "^//\|TABLE" $(NEGATIVE_TOP)/latch_moved/fxm_scan_top_sizes.svh) > /dev/null || \
	  { echo "check-negative-top: the moved latch changed the probes or sizes of the bench built for the scan_en fault" >&2; \
	    exit 1; }
	@status=0; \
	$(NEGATIVE_TOP)/scan/sim/obj/sim +verilator+rand+reset+2 +verilator+seed+1 \
	  +chain_table=$(NEGATIVE_TOP)/latch_moved/chains.tab > $(NEGATIVE_TOP)/latch_moved.log 2>&1 || status=$$?; \
	grep "lockup latches wrong" $(NEGATIVE_TOP)/latch_moved.log | grep -v ", 0 of [0-9]* lockup" | head -4 || true; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN FAIL chain 8: .*, [1-9][0-9]* of [0-9]* lockup latches wrong" $(NEGATIVE_TOP)/latch_moved.log || \
	    grep -q "^SCAN FAIL chain \([0-79]\|1[0-9]\|2[0-3]\): .*, [1-9][0-9]* of [0-9]* lockup latches wrong" \
	      $(NEGATIVE_TOP)/latch_moved.log; then \
	  echo "check-negative-top: the shift simulation missed partition chain 8's lockup latch described one place late" >&2; \
	  exit 1; \
	fi
	$(call flat-timing-runs,func,fast,$(NEGATIVE_TOP)/flat,FLAT_FAULT=tests/cases/flat_late_partition_clock.tcl)
	@status=0; \
	python3 tests/flat_timing.py $(NEGATIVE_TOP)/flat --modes func --corners fast --table $(NEGATIVE_TOP)/flat/summary.txt \
	  > $(NEGATIVE_TOP)/flat.log || status=$$?; \
	grep "FAIL" $(NEGATIVE_TOP)/flat.log || true; \
	hold=$$(awk '$$1 == "hold_wns" {print $$2}' $(NEGATIVE_TOP)/flat/func_fast/summary.txt); \
	if [ $$status -ne 1 ] || ! awk -v slack="$$hold" 'BEGIN {exit !(slack != "" && slack < -200)}' || \
	    ! grep -q "^Endpoint: u_part3/" $(NEGATIVE_TOP)/flat/func_fast/hold.rpt; then \
	  echo "check-negative-top: flat timing missed the late clock at u_part3" >&2; \
	  exit 1; \
	fi
	mkdir -p $(NEGATIVE_TOP)/flat_scan_in
	$(call flat-timing-runs,func,fast,$(NEGATIVE_TOP)/flat_scan_in,FLAT_FAULT=tests/cases/flat_scan_in_functional.tcl)
	@status=0; \
	python3 tests/flat_timing.py $(NEGATIVE_TOP)/flat_scan_in --modes func --corners fast \
	  --table $(NEGATIVE_TOP)/flat_scan_in/summary.txt > $(NEGATIVE_TOP)/flat_scan_in.log || status=$$?; \
	grep "FAIL" $(NEGATIVE_TOP)/flat_scan_in.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "would hide the path to u_part6/.*/D (not a scan input)" $(NEGATIVE_TOP)/flat_scan_in.log; then \
	  echo "check-negative-top: flat timing missed a functional path through u_part6/scan_in[1]" >&2; \
	  exit 1; \
	fi
	rm -rf $(NEGATIVE_TOP)/flat_unrestated && mkdir -p $(NEGATIVE_TOP)/flat_unrestated
	cp -r $(NEGATIVE_TOP)/flat/func_fast $(NEGATIVE_TOP)/flat/func_fast.log $(NEGATIVE_TOP)/flat/func_fast_reference.log \
	  $(NEGATIVE_TOP)/flat/func_fast_reference.txt $(NEGATIVE_TOP)/flat_unrestated/
	sed -i '/ u_part3\/scan_in\[2\]$$/d' $(NEGATIVE_TOP)/flat_unrestated/func_fast/restated.rpt
	@status=0; \
	python3 tests/flat_timing.py $(NEGATIVE_TOP)/flat_unrestated --modes func --corners fast \
	  --table $(NEGATIVE_TOP)/flat_unrestated/summary.txt > $(NEGATIVE_TOP)/flat_unrestated.log || status=$$?; \
	grep "not set again" $(NEGATIVE_TOP)/flat_unrestated.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "exception to u_part3/scan_in\[2\] ends no path and is not set again" \
	    $(NEGATIVE_TOP)/flat_unrestated.log; then \
	  echo "check-negative-top: flat timing missed a scan_in exception that was not set again" >&2; \
	  exit 1; \
	fi
	mkdir -p $(NEGATIVE_TOP)/skew
	$(call shift-skew-runs,typical,$(NEGATIVE_TOP)/skew,SKEW_FAULT=tests/cases/skew_late_ring_clock.tcl)
	@status=0; \
	python3 tests/shift_skew.py $(NEGATIVE_TOP)/skew --corners typical --limit $(SKEW_LIMIT) \
	  --table $(NEGATIVE_TOP)/skew/summary.txt > $(NEGATIVE_TOP)/skew.log || status=$$?; \
	grep "FAIL" $(NEGATIVE_TOP)/skew.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "SHIFT SKEW FAIL typical: u_part3 late clk_ring - early clk" $(NEGATIVE_TOP)/skew.log || \
	    grep -q "SHIFT SKEW FAIL typical: u_part[0-24-7] " $(NEGATIVE_TOP)/skew.log; then \
	  echo "check-negative-top: the shift skew check missed u_part3/clk_ring 150 ps late, or failed elsewhere" >&2; \
	  exit 1; \
	fi
	@echo "check-negative-top: all seven faults were reported"

# SRAM PIN MARKERS
# The command's DRC of the top counts M4.W.3 markers on the SRAMs' own M4 pins
# inside the partition's GDS, which it leaves out where a block places the SRAM
# itself. Every such marker must lie on one of those pins, placed through the
# partition into the top.
DRC_TOP_DB ?= build/top/6_final.odb
DRC_PARTITION_DB ?= build/partition/final.odb
DRC_VIOLATIONS ?= build/signoff/fxm_top/drc/violations.txt
DRC_PINS = DRC_TOP_DB=$(DRC_TOP_DB) DRC_PARTITION_DB=$(DRC_PARTITION_DB) $(OPENROAD) tests/drc_sram_pins.tcl
DRC_PINS_FAULT := $(TESTS_BUILD)/drc_sram_pins_fault

.PHONY: check-drc-sram-pins check-drc-sram-pins-fault

check-drc-sram-pins:
	DRC_VIOLATIONS=$(DRC_VIOLATIONS) $(DRC_PINS)

# The two marker places that T11's DRC printed must pass, and the same list
# with one of them moved 5 um west, off the SRAM, must fail.
check-drc-sram-pins-fault:
	rm -rf $(DRC_PINS_FAULT)
	mkdir -p $(DRC_PINS_FAULT)
	DRC_VIOLATIONS=tests/cases/drc_recorded_markers.txt $(DRC_PINS) > $(DRC_PINS_FAULT)/recorded.log 2>&1 || \
	  { cat $(DRC_PINS_FAULT)/recorded.log; exit 1; }
	@status=0; \
	DRC_VIOLATIONS=tests/cases/drc_marker_off_pin.txt $(DRC_PINS) > $(DRC_PINS_FAULT)/off_pin.log 2>&1 || status=$$?; \
	grep "DRC SRAM PINS\|off pins" $(DRC_PINS_FAULT)/off_pin.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "^off pins: M4.W.3 22.76 237.312 22.76 237.408$$" $(DRC_PINS_FAULT)/off_pin.log || \
	    ! grep -q "FAIL: 1 of 2 M4.W.3 markers lie on no SRAM M4 pin" $(DRC_PINS_FAULT)/off_pin.log; then \
	  echo "check-drc-sram-pins-fault: the check passed a marker 5 um off the SRAM pins" >&2; \
	  exit 1; \
	fi
	@echo "check-drc-sram-pins-fault: the marker off the pins was reported"
