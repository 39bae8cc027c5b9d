# Craton-NDP implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export FLOW_HOME THREADS

# Tool versions and the thread count go into every stamp, since both change
# the results
TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version)
SETTINGS := $(TOOL_VERSIONS) threads=$(THREADS)

# Detailed routing runs wider, at its own fixed count for each level. The
# partition routes while nothing else of make -j2 signoff runs beside it,
# and the top beside the partition's sign-off run.
ndp_rank_ROUTE_THREADS := 14
craton_ndp_ROUTE_THREADS := 12
FLOW_COMMON := flow/common.tcl flow/openroad.tcl

# Design inputs
ndp_rank_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/rank/*.sv))
craton_ndp_RTL ?= $(ndp_rank_RTL) $(sort $(wildcard rtl/top/*.sv))
ndp_rank_SDC ?= constraints/ndp_rank.func.sdc
craton_ndp_SDC ?= constraints/craton_ndp.func.sdc
ndp_rank_SHIFT_SDC ?= constraints/ndp_rank.shift.sdc
craton_ndp_SHIFT_SDC ?= constraints/craton_ndp.shift.sdc
ndp_rank_CHILDREN :=
craton_ndp_CHILDREN := build/ndp_rank/ndp_rank.lef build/ndp_rank/ndp_rank_SS.lib build/ndp_rank/ndp_rank_FF.lib

RANK_VIEWS := build/ndp_rank/ndp_rank.lef $(foreach corner,SS TT FF,build/ndp_rank/ndp_rank_$(corner).lib)

.PHONY: FORCE synth floorplan place abstract ci-place clean \
	rank-synth rank-floorplan rank-place rank-abstract rank-cts rank-route rank-final \
	top-synth top-floorplan top-place top-cts top-route top-final

synth: rank-synth top-synth
floorplan: rank-floorplan top-floorplan
place: rank-place top-place
abstract: rank-abstract

rank-synth: build/ndp_rank/synth.v
rank-floorplan: build/ndp_rank/scan.odb
rank-place: build/ndp_rank/place.odb build/ndp_rank/reports/ndp_rank_placed.png
rank-abstract: $(RANK_VIEWS)
rank-cts: build/ndp_rank/cts.odb
rank-route: build/ndp_rank/route.odb
rank-final: build/ndp_rank/final.gds build/ndp_rank/reports/routed.png
top-synth: build/craton_ndp/synth.v
top-floorplan: build/craton_ndp/scan.odb
top-place: build/craton_ndp/place.odb build/craton_ndp/reports/craton_ndp_placed.png
top-cts: build/craton_ndp/cts.odb
top-route: build/craton_ndp/route.odb
top-final: build/craton_ndp/final.gds build/craton_ndp/reports/routed.png

# CI runs the partition through global placement and its gate
ci-place: build/ndp_rank/global_place.odb

clean:
	rm -rf build/ndp_rank build/craton_ndp

# Synthesis of block $(1)
define synth_rules
build/$(1)/synth.stamp: FORCE
	@scripts/stamp.sh $$@ "$$(SETTINGS)" flow/common.tcl flow/synth.tcl flow/abc.script flow/$(1)/setup.tcl $$($(1)_RTL)

build/$(1)/synth.v: build/$(1)/synth.stamp
	mkdir -p build/$(1)/logs
	BLOCK=$(1) RTL_FILES="$$($(1)_RTL)" $$(YOSYS) -c flow/synth.tcl \
	  > build/$(1)/logs/synth.log 2>&1 || { tail -n 20 build/$(1)/logs/synth.log; exit 1; }
endef

# OpenROAD stage $(2) of block $(1): script $(3), from $(4), with more inputs
# $(5), at $(6) threads where given
define stage_rules
build/$(1)/$(2).stamp: $(4) $(5) FORCE
	@scripts/stamp.sh $$@ "$$(TOOL_VERSIONS) threads=$(or $(6),$$(THREADS))" $(4) $$(FLOW_COMMON) $(3) flow/$(1)/setup.tcl $(5)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	mkdir -p build/$(1)/logs
	BLOCK=$(1) STAGE=$(2) FROM=$(basename $(notdir $(4))) SDC=$$($(1)_SDC) SHIFT_SDC=$$($(1)_SHIFT_SDC) THREADS=$(or $(6),$$(THREADS)) $$(OPENROAD) -no_init -no_splash -threads $(or $(6),$$(THREADS)) -exit $(3) \
	  > build/$(1)/logs/$(2).log 2>&1 || { tail -n 20 build/$(1)/logs/$(2).log; exit 1; }
endef

SDC_INPUTS = $($(1)_SDC) /opt/signoff/sdc.tcl

$(foreach block,ndp_rank craton_ndp,$(eval $(call synth_rules,$(block))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),floorplan,flow/floorplan.tcl,build/$(block)/synth.v,flow/$(block)/floorplan.tcl $($(block)_CHILDREN))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),pdn,flow/pdn.tcl,build/$(block)/floorplan.odb,flow/$(block)/pdn.tcl $($(block)_CHILDREN))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),scan,flow/scan_swap.tcl,build/$(block)/pdn.odb,$($(block)_CHILDREN))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),global_place,flow/global_place.tcl,build/$(block)/scan.odb,flow/scan_stitch.tcl flow/checks.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),place,flow/place.tcl,build/$(block)/global_place.odb,flow/summary.tcl flow/port_buffers.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))

# Clock tree, global and detailed route
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),cts,flow/cts.tcl,build/$(block)/place.odb,flow/summary.tcl flow/clock_balance.tcl flow/$(block)/clock.tcl $(wildcard flow/$(block)/clock_procs.tcl) $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),global_route,flow/global_route.tcl,build/$(block)/cts.odb,flow/summary.tcl flow/spine_report.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),route,flow/route.tcl,build/$(block)/global_route.odb,flow/summary.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)),$($(block)_ROUTE_THREADS))))

$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),eco_func,flow/eco_func.tcl,build/$(block)/route.odb,build/$(block)/route.spef flow/summary.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),eco_shift_ff,flow/eco_shift_ff.tcl,build/$(block)/eco_func.odb,build/$(block)/route.spef flow/summary.tcl flow/shift_mode.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)) $($(block)_SHIFT_SDC))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),eco,flow/eco.tcl,build/$(block)/eco_shift_ff.odb,build/$(block)/eco_func_changes.txt build/$(block)/eco_shift_ff_changes.txt build/$(block)/route.spef flow/route_repair.tcl flow/eco_round.tcl flow/summary.tcl flow/shift_mode.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)) $($(block)_SHIFT_SDC),$($(block)_ROUTE_THREADS))))
# Files that a stage writes beside its database
build/%/route.spef: build/%/route.odb ;
build/%/eco_func_changes.txt: build/%/eco_func.odb ;
build/%/eco_shift_ff_changes.txt: build/%/eco_shift_ff.odb ;
# Closing rounds at the top, each from the database of the one before and
# the extraction of the eco stage: functional mode at SS and FF, then shift
# mode at FF and SS; the last session routes their changes
ECO_CLOSE_INPUTS = build/$(1)/eco.spef flow/eco_round.tcl flow/route_repair.tcl flow/summary.tcl flow/shift_mode.tcl $($(1)_CHILDREN) $(call SDC_INPUTS,$(1)) $($(1)_SHIFT_SDC)
$(eval $(call stage_rules,craton_ndp,eco_close_func_ss,flow/eco_close.tcl,build/craton_ndp/eco.odb,$(call ECO_CLOSE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_close_func_ff,flow/eco_close.tcl,build/craton_ndp/eco_close_func_ss.odb,$(call ECO_CLOSE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_close_shift_ff,flow/eco_close.tcl,build/craton_ndp/eco_close_func_ff.odb,$(call ECO_CLOSE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_close_shift_ss,flow/eco_close.tcl,build/craton_ndp/eco_close_shift_ff.odb,$(call ECO_CLOSE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_close_route,flow/eco_close.tcl,build/craton_ndp/eco_close_shift_ss.odb,$(call ECO_CLOSE_INPUTS,craton_ndp),$(craton_ndp_ROUTE_THREADS)))
build/%/eco.spef: build/%/eco.odb ;

# Trim rounds at the top, on the routed closing rounds: the same four
# rounds, each with the earlier rounds' changed nets out of the extraction
# that it reads, and one more route
ECO_TRIM_INPUTS = build/$(1)/eco_close_route.spef flow/eco_round.tcl flow/route_repair.tcl flow/summary.tcl flow/shift_mode.tcl $($(1)_CHILDREN) $(call SDC_INPUTS,$(1)) $($(1)_SHIFT_SDC)
$(eval $(call stage_rules,craton_ndp,eco_trim_func_ss,flow/eco_trim.tcl,build/craton_ndp/eco_close_route.odb,$(call ECO_TRIM_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_trim_func_ff,flow/eco_trim.tcl,build/craton_ndp/eco_trim_func_ss.odb,$(call ECO_TRIM_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_trim_shift_ff,flow/eco_trim.tcl,build/craton_ndp/eco_trim_func_ff.odb,$(call ECO_TRIM_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_trim_shift_ss,flow/eco_trim.tcl,build/craton_ndp/eco_trim_shift_ff.odb,$(call ECO_TRIM_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_trim_route,flow/eco_trim.tcl,build/craton_ndp/eco_trim_shift_ss.odb,$(call ECO_TRIM_INPUTS,craton_ndp),$(craton_ndp_ROUTE_THREADS)))
build/%/eco_close_route.spef: build/%/eco_close_route.odb ;
build/%/eco_trim_route.spef: build/%/eco_trim_route.odb ;

# Port registers brought back near their clock's mean at the top, on the
# routed trim rounds, and their changed nets routed
$(eval $(call stage_rules,craton_ndp,eco_port,flow/eco_port.tcl,build/craton_ndp/eco_trim_route.odb,build/craton_ndp/eco_trim_route.spef flow/eco_round.tcl flow/route_repair.tcl flow/summary.tcl flow/shift_mode.tcl $(craton_ndp_CHILDREN) $(call SDC_INPUTS,craton_ndp),$(craton_ndp_ROUTE_THREADS)))
build/%/eco_port.spef: build/%/eco_port.odb ;

# Clock ECO at the top, on the routed port session: spine nets back on the
# clock layers, then the rank pins, the top's trees and the scan side set
# against the partitions' registers, whose latency the partition's final
# database gives; each session routes its changes
build/ndp_rank/clock_latency.stamp: build/ndp_rank/final.odb FORCE
	@scripts/stamp.sh $@ "$(SETTINGS)" build/ndp_rank/final.odb build/ndp_rank/final.spef $(FLOW_COMMON) flow/rank_latency.tcl flow/ndp_rank/setup.tcl $(call SDC_INPUTS,ndp_rank)

build/ndp_rank/clock_latency.txt: build/ndp_rank/clock_latency.stamp
	BLOCK=ndp_rank SDC=$(ndp_rank_SDC) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/rank_latency.tcl \
	  > build/ndp_rank/logs/clock_latency.log 2>&1 || { tail -n 20 build/ndp_rank/logs/clock_latency.log; exit 1; }

ECO_CLOCK_INPUTS := flow/eco_round.tcl flow/route_repair.tcl flow/clock_measure.tcl flow/summary.tcl build/ndp_rank/clock_latency.txt $(craton_ndp_CHILDREN) $(call SDC_INPUTS,craton_ndp)
$(eval $(call stage_rules,craton_ndp,eco_spine,flow/eco_spine.tcl,build/craton_ndp/eco_port.odb,build/craton_ndp/eco_port.spef flow/spine_report.tcl $(ECO_CLOCK_INPUTS),$(craton_ndp_ROUTE_THREADS)))
$(eval $(call stage_rules,craton_ndp,eco_clock,flow/eco_clock.tcl,build/craton_ndp/eco_spine.odb,build/craton_ndp/eco_spine.spef $(ECO_CLOCK_INPUTS),$(craton_ndp_ROUTE_THREADS)))
$(eval $(call stage_rules,craton_ndp,eco_clock_2,flow/eco_clock.tcl,build/craton_ndp/eco_clock.odb,build/craton_ndp/eco_clock.spef $(ECO_CLOCK_INPUTS),$(craton_ndp_ROUTE_THREADS)))
build/%/eco_spine.spef: build/%/eco_spine.odb ;
build/%/eco_clock.spef: build/%/eco_clock.odb ;
build/%/eco_clock_2.spef: build/%/eco_clock_2.odb ;

# Closing rounds after the clock ECO, on its extraction
ECO_SETTLE_INPUTS = build/$(1)/eco_clock_2.spef flow/eco_round.tcl flow/route_repair.tcl flow/summary.tcl flow/shift_mode.tcl $($(1)_CHILDREN) $(call SDC_INPUTS,$(1)) $($(1)_SHIFT_SDC)
$(eval $(call stage_rules,craton_ndp,eco_settle_func_ss,flow/eco_settle.tcl,build/craton_ndp/eco_clock_2.odb,$(call ECO_SETTLE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_settle_func_ff,flow/eco_settle.tcl,build/craton_ndp/eco_settle_func_ss.odb,$(call ECO_SETTLE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_settle_shift_ff,flow/eco_settle.tcl,build/craton_ndp/eco_settle_func_ff.odb,$(call ECO_SETTLE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_settle_shift_ss,flow/eco_settle.tcl,build/craton_ndp/eco_settle_shift_ff.odb,$(call ECO_SETTLE_INPUTS,craton_ndp)))
$(eval $(call stage_rules,craton_ndp,eco_settle_route,flow/eco_settle.tcl,build/craton_ndp/eco_settle_shift_ss.odb,$(call ECO_SETTLE_INPUTS,craton_ndp),$(craton_ndp_ROUTE_THREADS)))
build/%/eco_settle_route.spef: build/%/eco_settle_route.odb ;

# The final stage takes the last repaired database of each level
ndp_rank_LAST_ECO := eco
craton_ndp_LAST_ECO := eco_settle_route
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),final,flow/final.tcl,build/$(block)/$($(block)_LAST_ECO).odb,build/$(block)/$($(block)_LAST_ECO).spef flow/summary.tcl flow/spine_report.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF's folder,
# so each level gets its own copy of that file, and the cells' GDS are merged
# in. The memories have no layout and stay empty cells. The DEF's 1 nm grid
# is read onto the cells' 0.25 nm grid exactly, so KLayout's warning about the
# two units is expected.
LEFS := $(FLOW_HOME)/platforms/asap7/lef
STD_CELL_LEFS := $(foreach flavor,L R SL,$(LEFS)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MEMORIES := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
LAYOUT_LEFS := $(LEFS)/asap7_tech_1x_201209.lef $(STD_CELL_LEFS) $(MEMORIES:%=$(LEFS)/%.lef)
CELL_GDS := $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
ndp_rank_LAYOUTS := $(CELL_GDS)
craton_ndp_LAYOUTS := $(CELL_GDS) build/ndp_rank/final.gds
ndp_rank_VIEW_LEFS :=
craton_ndp_VIEW_LEFS := build/ndp_rank/ndp_rank.lef

define gds_rules
build/$(1)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $$($(1)_VIEW_LEFS)
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(LAYOUT_LEFS) $$($(1)_VIEW_LEFS) --reference-dir build/$(1)

build/$(1)/final.gds: build/$(1)/final.odb build/$(1)/klayout.lyt $$($(1)_LAYOUTS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$$($(1)_LAYOUTS)" -rd seal_file="" -rd out_file=$$@.tmp.gds \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/logs/gds.log; exit 1; }
	! grep -i 'error\|warn' build/$(1)/logs/gds.log | grep -v 'Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU' || exit 1
	mv $$@.tmp.gds $$@
endef
$(foreach block,ndp_rank craton_ndp,$(eval $(call gds_rules,$(block))))

# Pictures of the placed levels, drawn from the DEF that the place stage
# writes next to its database
ndp_rank_PICTURE_ARGS := $(addprefix --lef ,$(STD_CELL_LEFS))
craton_ndp_PICTURE_ARGS := $(addprefix --lef ,$(STD_CELL_LEFS) $(MEMORIES:%=$(LEFS)/%.lef) build/ndp_rank/ndp_rank.lef) \
	$(addprefix --macro ,$(MEMORIES) ndp_rank)

define picture_rules
build/$(1)/reports/$(1)_placed.png: build/$(1)/place.odb flow/layout_image.py
	$$(PYTHON_EXE) flow/layout_image.py --def build/$(1)/place.def $$($(1)_PICTURE_ARGS) $$@ > build/$(1)/logs/picture.log
endef
$(foreach block,ndp_rank craton_ndp,$(eval $(call picture_rules,$(block))))

# Pictures of the routed levels, drawn from their GDS
build/%/reports/routed.png: build/%/final.gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py --gds $< --top $* $@ > build/$*/logs/routed_picture.log

# Partition views for the top from its routed database, one OpenROAD
# session each
build/ndp_rank/abstract.stamp: build/ndp_rank/final.odb FORCE
	@scripts/stamp.sh $@ "$(SETTINGS)" build/ndp_rank/final.odb build/ndp_rank/final.spef $(FLOW_COMMON) flow/abstract.tcl flow/ndp_rank/setup.tcl $(call SDC_INPUTS,ndp_rank)

build/ndp_rank/ndp_rank.lef: build/ndp_rank/abstract.stamp
	BLOCK=ndp_rank SDC=$(ndp_rank_SDC) VIEW=lef $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/abstract.tcl \
	  > build/ndp_rank/logs/abstract_lef.log 2>&1 || { tail -n 20 build/ndp_rank/logs/abstract_lef.log; exit 1; }

build/ndp_rank/ndp_rank_%.lib: build/ndp_rank/abstract.stamp
	BLOCK=ndp_rank SDC=$(ndp_rank_SDC) VIEW=$* $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/abstract.tcl \
	  > build/ndp_rank/logs/abstract_$*.log 2>&1 || { tail -n 20 build/ndp_rank/logs/abstract_$*.log; exit 1; }

# Continuous integration targets
include ci.mk

# Protocol models, outside CI
include model.mk

# Targets that sign-off does not measure
include targets.mk

# Every level to GDS from a clean checkout, then the whole sign-off of each
# and the project's own scripts. With make -j2 signoff the partition's
# sign-off runs beside the top's build; its verdict is read again at the end.
.PHONY: signoff rank-signoff
rank-signoff: rank-final rank-abstract
	-scripts/signoff_all.sh partition

signoff: rank-signoff top-final
	scripts/signoff_all.sh

include handoff.mk
include lanes.mk
include hold_reports.mk
