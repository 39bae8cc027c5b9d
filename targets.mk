# Targets that sign-off does not measure, included by the Makefile

STA ?= sta
TARGETS_OUT := build/targets

.PHONY: targets layout-targets flat-timing flat-timing-dev hold-buffers-dev targets-selftest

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
	    grep -E '^(FAIL|PLAN|FIGURE (insertion|skew|rank_pin)|flat_timing:)' $$log || true; \
	  done; \
	done; \
	exit $$status

# Development inputs from a stage database of each level, with estimated
# parasitics
# DEV_STAGE names the stage of both levels (place, cts, global_route or a
# later one), and ndp_rank_DEV_STAGE or craton_ndp_DEV_STAGE one level's.
# Placed databases are estimated on their placement with ideal clocks, the
# tree stage on its placement with propagated clocks, and later stages on
# their global routes, whose guides load with the database. The estimate
# has one set of wire values for every corner, so the three SPEF names share
# one file. The flat run propagates the clocks only when both levels have
# their trees.
DEV_STAGE ?= place
ndp_rank_DEV_STAGE ?= $(DEV_STAGE)
craton_ndp_DEV_STAGE ?= $(DEV_STAGE)
ndp_rank_DEV_DB ?= build/ndp_rank/$(ndp_rank_DEV_STAGE).odb
craton_ndp_DEV_DB ?= build/craton_ndp/$(craton_ndp_DEV_STAGE).odb
DEV_LEVELS ?= ndp_rank craton_ndp
TARGETS_DEV := $(TARGETS_OUT)/dev
DEV_UNBUILT_TREE := global_place place
dev_dir = $(TARGETS_DEV)/$(1)_$($(1)_DEV_STAGE)
dev_tree = $(if $(filter $(DEV_UNBUILT_TREE),$($(1)_DEV_STAGE)),0,1)
dev_estimate = $(if $(filter $(DEV_UNBUILT_TREE) cts,$($(1)_DEV_STAGE)),-placement,-global_routing)

# With a tree the constraints go in ahead of the estimate, so that the
# propagated clock nets take the clock layer's wire values. An estimate
# leaves ideal clock nets out, and the flat run needs every net annotated,
# so a placed database is estimated without constraints.
TARGETS_DEV_SCRIPT := 'source flow/openroad.tcl' 'read_views' 'read_corners SS' 'read_db $$::env(DB)' \
	'if {$$::env(CLOCK_TREE)} {set ::clock_tree_built 1; read_constraints $$::env(SDC)}' \
	'set_wire_estimates' 'estimate_parasitics $$::env(ESTIMATE) -spef_file $$::env(OUT)/parasitics/SS.spef' \
	'write_verilog -remove_cells {TAPCELL*} $$::env(OUT)/layout/final.v'

# The database is named by its absolute path, so that make takes it as it
# stands and never reruns its stage here
define dev_input_rules
$(call dev_dir,$(1))/layout/final.v: $$(abspath $$($(1)_DEV_DB)) $$($(1)_SDC)
	mkdir -p $(call dev_dir,$(1))/layout $(call dev_dir,$(1))/parasitics
	printf '%s\n' $$(TARGETS_DEV_SCRIPT) > $(call dev_dir,$(1))/inputs.tcl
	BLOCK=$(1) DB=$$($(1)_DEV_DB) SDC=$$($(1)_SDC) CLOCK_TREE=$(call dev_tree,$(1)) ESTIMATE=$(call dev_estimate,$(1)) \
	  OUT=$(call dev_dir,$(1)) $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit $(call dev_dir,$(1))/inputs.tcl \
	  > $(call dev_dir,$(1))/inputs.log 2>&1 || { tail -n 20 $(call dev_dir,$(1))/inputs.log; exit 1; }
	ln -sf SS.spef $(call dev_dir,$(1))/parasitics/TT.spef
	ln -sf SS.spef $(call dev_dir,$(1))/parasitics/FF.spef
endef
$(foreach block,ndp_rank craton_ndp,$(eval $(call dev_input_rules,$(block))))

flat-timing-dev: $(call dev_dir,ndp_rank)/layout/final.v $(call dev_dir,craton_ndp)/layout/final.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_TOP_OUT=$(call dev_dir,craton_ndp) FLAT_RANK_OUT=$(call dev_dir,ndp_rank) \
	  FLAT_CLOCK_TREE=$(if $(filter 0,$(call dev_tree,ndp_rank) $(call dev_tree,craton_ndp)),0,1) \
	  FLAT_REPORT_DIR=$(TARGETS_DEV)/flat_top_$(craton_ndp_DEV_STAGE)_rank_$(ndp_rank_DEV_STAGE)

# Hold-buffer estimate by class on the same databases
# A session that leaves no verdict in its report fails.
hold-buffers-dev:
	@status=0; \
	$(foreach block,$(DEV_LEVELS), \
	  mkdir -p $(call dev_dir,$(block)); \
	  rm -f $(call dev_dir,$(block))/hold_buffers.txt; \
	  BLOCK=$(block) DB=$($(block)_DEV_DB) SDC=$($(block)_SDC) REPORT_DIR=$(call dev_dir,$(block)) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/hold_buffers.tcl \
	    > $(call dev_dir,$(block))/hold_buffers.log 2>&1 || status=1; \
	  if grep -q '^\(PASS\|FAIL\) ' $(call dev_dir,$(block))/hold_buffers.txt 2> /dev/null; then \
	    cat $(call dev_dir,$(block))/hold_buffers.txt; \
	  else \
	    echo "hold buffers of $(block) on $($(block)_DEV_DB) left no verdict"; tail -n 5 $(call dev_dir,$(block))/hold_buffers.log; \
	    echo "FAIL hold_buffers cannot_run 0"; status=1; \
	  fi;) \
	exit $$status

# Each script must fail on its bad input, with the miss that the input holds
# and no other cause. The first flat case has a flop in each rank behind a
# clock gate whose SE is test_mode, which shift mode must time. In the
# second the ranks' core_clk sinks stand 148 ps after the top's and the
# top's dfi_clk3 flop about 190 ps after rank 3's, and every clock figure
# must be reported.
SELFTEST := $(TARGETS_OUT)/selftest
FLAT_CASE := tests/cases/flat_timing_gated_hold
CLOCK_CASE := tests/cases/flat_timing_clock_windows
CLOCK_CASE_LINES := 'FAIL skew_hierarchy_core_clk 1[0-9.]+ 100' 'PASS skew_hierarchy_dfi_clk[0-2]' 'FAIL skew_hierarchy_dfi_clk3 1[0-9.]+ 100' 'FIGURE skew_hierarchy_ps_dfi_clk3 [0-9.]+' 'FIGURE rank_pin_arrival_ps_core_clk_u_rank[0-3] [0-9.]+' \
	'FIGURE rank_pin_arrival_ps_dfi_clk3_u_rank3 [0-9.]+' 'PLAN rank_pin_arrival_max_core_clk missed [0-9.]+ 205..215' \
	'FIGURE rank_pin_spread_ps_core_clk 0.0' 'FIGURE rank_pin_to_sink_max_ps_core_clk [0-9.]+' \
	'FIGURE insertion_rank_(min|max)_ps_core_clk [0-9.]+' 'FIGURE insertion_top_(min|max)_ps_core_clk [0-9.]+' \
	'FIGURE skew_(top|rank)_ps_core_clk [0-9.]+' 'PLAN insertion_top_min_core_clk missed [0-9.]+ 320..345'

targets-selftest:
	@mkdir -p $(SELFTEST)
	@if BLOCK=ndp_rank DB=tests/cases/layout_targets_slvt.def REPORT_DIR=$(SELFTEST)/layout \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_targets.tcl > $(SELFTEST)/layout.log 2>&1; then \
	  echo "layout_targets passed a layout with 5 SLVT cells of 12"; exit 1; \
	fi
	@grep -x 'FAIL slvt_share 41.67 35.0' $(SELFTEST)/layout.log || { echo "layout_targets failed for another reason, see $(SELFTEST)/layout.log"; exit 1; }
	@! grep -q 'cannot_run' $(SELFTEST)/layout.log
	@if CORNER=SS MODE=shift TOP_OUT=$(FLAT_CASE)/craton_ndp RANK_OUT=$(FLAT_CASE)/ndp_rank \
	    SDC=$(FLAT_CASE)/shift.sdc REPORT_DIR=$(SELFTEST)/flat THREADS=$(THREADS) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(SELFTEST)/flat.log 2>&1; then \
	  echo "flat_timing passed a rank flop behind a clock gate, clocked 125 ps late in shift mode"; exit 1; \
	fi
	@grep -E '^FAIL hold_shift_SS_scan_clk -[0-9.]+ 0.0$$' $(SELFTEST)/flat.log || { echo "flat_timing failed for another reason, see $(SELFTEST)/flat.log"; exit 1; }
	@for line in 'FIGURE shift_open_clock_gates 4' 'FIGURE hold_failing_endpoints_shift_SS_scan_clk 4' 'PASS setup_shift_SS_scan_clk'; do \
	  grep -qx "$$line" $(SELFTEST)/flat.log || { echo "no line $$line in $(SELFTEST)/flat.log"; exit 1; }; \
	done
	@awk '/^Endpoint:/ {endpoint = $$2} /^Path Type: min/ {print endpoint; exit}' $(SELFTEST)/flat/flat_shift_SS_paths.txt \
	  | grep -Ex 'u_rank[0-3]/gated_flop' || { echo "the worst flat hold path does not end at a gated rank flop"; exit 1; }
	@! grep -q 'cannot_run' $(SELFTEST)/flat.log
	@if CORNER=SS MODE=func TOP_OUT=$(CLOCK_CASE)/craton_ndp RANK_OUT=$(CLOCK_CASE)/ndp_rank \
	    SDC=$(CLOCK_CASE)/func.sdc REPORT_DIR=$(SELFTEST)/clock THREADS=$(THREADS) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(SELFTEST)/clock.log 2>&1; then \
	  echo "flat_timing passed ranks clocked 148 ps after the top"; exit 1; \
	fi
	@grep -E '^FAIL ' $(SELFTEST)/clock.log
	@test $$(grep -c '^FAIL ' $(SELFTEST)/clock.log) -eq 2 || { echo "flat_timing failed for another reason, see $(SELFTEST)/clock.log"; exit 1; }
	@for line in $(CLOCK_CASE_LINES); do \
	  grep -Eqx "$$line" $(SELFTEST)/clock.log || { echo "no line $$line in $(SELFTEST)/clock.log"; exit 1; }; \
	done
	@echo "targets self-test: both scripts fail on their bad inputs"
