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
