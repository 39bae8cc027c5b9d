# Targets that sign-off does not measure, included by the Makefile

STA ?= sta
TARGETS_OUT := build/targets

.PHONY: targets layout-targets flat-timing flat-timing-dev targets-selftest

targets: layout-targets flat-timing

# Layout targets, on each level's final database unless named
ndp_rank_TARGETS_DB ?= build/ndp_rank/final.odb
craton_ndp_TARGETS_DB ?= build/craton_ndp/final.odb

layout-targets:
	@mkdir -p $(TARGETS_OUT)/ndp_rank $(TARGETS_OUT)/craton_ndp
	@status=0; \
	$(foreach block,ndp_rank craton_ndp, \
	  echo "layout targets of $(block) on $($(block)_TARGETS_DB)"; \
	  BLOCK=$(block) DB=$($(block)_TARGETS_DB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_targets.tcl \
	    > $(TARGETS_OUT)/$(block)/layout_targets.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL|layout_targets:)' $(TARGETS_OUT)/$(block)/layout_targets.log;) \
	exit $$status

# Flat timing from the sign-off output folders of both levels
FLAT_TOP_OUT ?= build/signoff/craton_ndp
FLAT_RANK_OUT ?= build/signoff/ndp_rank
FLAT_CLOCK_TREE ?= 1
FLAT_REPORT_DIR ?= $(TARGETS_OUT)/craton_ndp

flat-timing:
	@mkdir -p $(FLAT_REPORT_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(FLAT_REPORT_DIR)/flat_$${mode}_$${corner}.log; \
	    CORNER=$$corner MODE=$$mode TOP_OUT=$(FLAT_TOP_OUT) RANK_OUT=$(FLAT_RANK_OUT) \
	    CLOCK_TREE=$(FLAT_CLOCK_TREE) REPORT_DIR=$(FLAT_REPORT_DIR) THREADS=$(THREADS) \
	      $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    echo "flat timing, $$mode at $$corner: $$(grep -c '^PASS' $$log) passed, $$(grep -c '^FAIL' $$log) failed"; \
	    grep -E '^(FAIL|PLAN|flat_timing:)' $$log || true; \
	  done; \
	done; \
	exit $$status

# Development inputs from the placed databases, with estimated parasitics
# The estimate has one set of wire values for every corner, so the three
# SPEF names share one file. Neither level has a clock tree in its placed
# database, so the clocks stay ideal.
TARGETS_DEV := $(TARGETS_OUT)/dev
TARGETS_DEV_SCRIPT := 'source flow/openroad.tcl' 'read_views' 'read_corners SS' 'read_db $$::env(DB)' \
	'set_wire_estimates' 'estimate_parasitics -placement -spef_file $$::env(OUT)/parasitics/SS.spef' \
	'write_verilog -remove_cells {TAPCELL*} $$::env(OUT)/layout/final.v'

$(TARGETS_DEV)/%/layout/final.v: build/%/place.odb
	mkdir -p $(TARGETS_DEV)/$*/layout $(TARGETS_DEV)/$*/parasitics
	printf '%s\n' $(TARGETS_DEV_SCRIPT) > $(TARGETS_DEV)/$*/inputs.tcl
	BLOCK=$* DB=$< OUT=$(TARGETS_DEV)/$* $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(TARGETS_DEV)/$*/inputs.tcl \
	  > $(TARGETS_DEV)/$*/inputs.log 2>&1 || { tail -n 20 $(TARGETS_DEV)/$*/inputs.log; exit 1; }
	ln -sf SS.spef $(TARGETS_DEV)/$*/parasitics/TT.spef
	ln -sf SS.spef $(TARGETS_DEV)/$*/parasitics/FF.spef

flat-timing-dev: $(TARGETS_DEV)/ndp_rank/layout/final.v $(TARGETS_DEV)/craton_ndp/layout/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_TOP_OUT=$(TARGETS_DEV)/craton_ndp FLAT_RANK_OUT=$(TARGETS_DEV)/ndp_rank \
	  FLAT_CLOCK_TREE=0 FLAT_REPORT_DIR=$(TARGETS_DEV)/reports

# Each script must fail on its bad input, with the miss that the input holds
# and no other cause
SELFTEST := $(TARGETS_OUT)/selftest

targets-selftest:
	@mkdir -p $(SELFTEST)
	@if BLOCK=ndp_rank DB=tests/cases/layout_targets_slvt.def REPORT_DIR=$(SELFTEST)/layout \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_targets.tcl > $(SELFTEST)/layout.log 2>&1; then \
	  echo "layout_targets passed a layout with 5 SLVT cells of 12"; exit 1; \
	fi
	@grep -x 'FAIL slvt_share 41.67 35.0' $(SELFTEST)/layout.log || { echo "layout_targets failed for another reason, see $(SELFTEST)/layout.log"; exit 1; }
	@! grep -q 'cannot_run' $(SELFTEST)/layout.log
	@if CORNER=SS MODE=shift TOP_OUT=tests/cases/flat_timing_hold/craton_ndp RANK_OUT=tests/cases/flat_timing_hold/ndp_rank \
	    SDC=tests/cases/flat_timing_hold/shift.sdc REPORT_DIR=$(SELFTEST)/flat THREADS=$(THREADS) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(SELFTEST)/flat.log 2>&1; then \
	  echo "flat_timing passed a rank flop clocked 168 ps late"; exit 1; \
	fi
	@grep -E '^FAIL hold_shift_SS_scan_clk -[0-9.]+ 0.0$$' $(SELFTEST)/flat.log || { echo "flat_timing failed for another reason, see $(SELFTEST)/flat.log"; exit 1; }
	@! grep -q 'cannot_run' $(SELFTEST)/flat.log
	@echo "targets self-test: both scripts fail on their bad inputs"
