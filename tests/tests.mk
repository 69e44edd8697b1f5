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

.PHONY: test test-xcheck test-clocks test-negative

test: test-xcheck test-clocks test-negative

test-xcheck:
	$(SIMULATE) $(TESTS_BUILD)/xcheck fxm_xcheck_tb XCHECK $(XCHECK_FILES) tests/fxm_xcheck_tb.sv

test-clocks:
	$(SIMULATE) $(TESTS_BUILD)/clocks fxm_clocks_tb CLOCKS $(CLOCKS_RTL) $(TEST_CELLS) tests/fxm_clocks_tb.sv

# NEGATIVE TESTS
# Each check runs on a copy of the RTL with one deliberate fault and must
# report it (status 1). A patch that no longer applies, or a bench that cannot
# run (status 2), fails the target.
NEGATIVE_BUILD := $(TESTS_BUILD)/negative
NEGATIVE_XCHECK := $(NEGATIVE_BUILD)/xcheck
NEGATIVE_CLOCKS := $(NEGATIVE_BUILD)/clocks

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
	cp -r rtl $(NEGATIVE_CLOCKS)/
	patch -s -p1 -d $(NEGATIVE_CLOCKS) < tests/cases/clocks_enable_from_retimed_request.patch
	@status=0; \
	$(SIMULATE) $(NEGATIVE_CLOCKS)/sim fxm_clocks_tb CLOCKS \
	  $(patsubst rtl/%,$(NEGATIVE_CLOCKS)/rtl/%,$(CLOCKS_RTL)) $(TEST_CELLS) \
	  tests/fxm_clocks_tb.sv || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "test-negative: the clock check missed scan_en_int taken from the retimed enable" >&2; \
	  exit 1; \
	fi
	@echo "test-negative: both checks failed on their faulty copies"

# NETLIST CHECKS
# These read the flow's databases and netlists, which CI does not build, so
# they are not part of make test. The databases are not prerequisites, so that
# a check never starts the flow, and each netlist is written again on every run.
NETLIST_BUILD := $(TESTS_BUILD)/netlist
PARTITION_TEST_DB ?= $(firstword $(wildcard $(addprefix build/partition/,final.odb route.odb cts.odb placed.odb)))
PARTITION_TEST_NETLIST := $(if $(PARTITION_TEST_DB),$(NETLIST_BUILD)/fxm_partition.v,build/partition/synth.v)
TOP_TEST_DB ?=
TOP_TEST_NETLIST ?= $(if $(TOP_TEST_DB),$(NETLIST_BUILD)/fxm_top.v,build/top/1_synth.v)
WRITTEN_NETLISTS := $(filter $(NETLIST_BUILD)/%,$(PARTITION_TEST_NETLIST) $(TOP_TEST_NETLIST))
SLVT_NETLISTS ?= $(PARTITION_TEST_NETLIST) $(TOP_TEST_NETLIST)
SLVT_LIMIT ?= 32

TEST_LIBERTY := $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*) $(ASAP7)/lib/NLDM/fakeram7_64x256.lib
TEST_LIBRARY := --liberty $(TEST_LIBERTY) --lef $(PARTITION_LEFS)
COMBINATIONAL_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_[LRS]*VT_TT_nldm_2*.lib.gz))
CELL_MODELS := $(NETLIST_BUILD)/cell_models.v
NETLIST_MODELS := $(CELL_MODELS) $(TEST_CELLS) $(XCHECK_MODELS)

.PHONY: check-scan-partition check-slvt check-strobe check-negative-netlist netlist-force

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

# SCAN SHIFT
SCAN_BUILD := $(TESTS_BUILD)/scan_partition

check-scan-partition: $(WRITTEN_NETLISTS) $(CELL_MODELS)
	mkdir -p $(SCAN_BUILD)
	python3 tests/scan_chains.py $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) \
	  --table $(SCAN_BUILD)/fxm_scan_chains.svh --elements $(SCAN_BUILD)/chains.txt
	$(SIMULATE) $(SCAN_BUILD) fxm_scan_tb SCAN $(NETLIST_MODELS) $(PARTITION_TEST_NETLIST) tests/fxm_scan_tb.sv -I$(SCAN_BUILD)

# SLVT SHARE
check-slvt: $(filter $(NETLIST_BUILD)/%,$(SLVT_NETLISTS))
	python3 tests/slvt_share.py $(SLVT_NETLISTS) --lef $(PARTITION_LEFS) --limit $(SLVT_LIMIT)

# STROBE PATH
check-strobe: $(WRITTEN_NETLISTS)
	python3 tests/strobe_path.py $(TOP_TEST_NETLIST) $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY)

# NEGATIVE NETLIST TESTS
# Each check runs on a copy of a netlist with one deliberate fault and must
# report it (status 1 and its own message). The scan enable fault leaves the
# traced chains intact, so that only the shift simulation can find it.
NEGATIVE_NETLIST := $(TESTS_BUILD)/negative_netlist
FAULT_CASE := PYTHONPATH=tests python3

check-negative-netlist: $(WRITTEN_NETLISTS) $(CELL_MODELS)
	rm -rf $(NEGATIVE_NETLIST)
	mkdir -p $(NEGATIVE_NETLIST)/scan
	python3 tests/scan_chains.py $(PARTITION_TEST_NETLIST) $(TEST_LIBRARY) \
	  --elements $(NEGATIVE_NETLIST)/chains.txt > $(NEGATIVE_NETLIST)/trace.log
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
	python3 tests/scan_chains.py $(NEGATIVE_NETLIST)/enable_low.v $(TEST_LIBRARY) \
	  --table $(NEGATIVE_NETLIST)/scan/fxm_scan_chains.svh > $(NEGATIVE_NETLIST)/enable_low.log
	@status=0; \
	$(SIMULATE) $(NEGATIVE_NETLIST)/scan fxm_scan_tb SCAN $(NETLIST_MODELS) $(NEGATIVE_NETLIST)/enable_low.v \
	  tests/fxm_scan_tb.sv -I$(NEGATIVE_NETLIST)/scan > $(NEGATIVE_NETLIST)/enable_low_simulation.log || status=$$?; \
	grep "bits wrong" $(NEGATIVE_NETLIST)/enable_low_simulation.log || true; \
	if [ $$status -ne 1 ] || ! grep -q "SCAN FAIL chain 5: .* bits wrong" $(NEGATIVE_NETLIST)/enable_low_simulation.log; then \
	  echo "check-negative-netlist: the shift simulation missed a flop with its scan enable low" >&2; \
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
	@echo "check-negative-netlist: all four faults were reported"
