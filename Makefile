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
SETTINGS := $(shell $(YOSYS) -V; $(OPENROAD) -version) threads=$(THREADS)
FLOW_COMMON := flow/common.tcl flow/openroad.tcl

# Design inputs
ndp_rank_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/rank/*.sv))
craton_ndp_RTL ?= $(ndp_rank_RTL) $(sort $(wildcard rtl/top/*.sv))
ndp_rank_SDC ?= constraints/ndp_rank.func.sdc
craton_ndp_SDC ?= constraints/craton_ndp.func.sdc
ndp_rank_CHILDREN :=
craton_ndp_CHILDREN := build/ndp_rank/ndp_rank.lef build/ndp_rank/ndp_rank_SS.lib build/ndp_rank/ndp_rank_FF.lib

RANK_VIEWS := build/ndp_rank/ndp_rank.lef $(foreach corner,SS TT FF,build/ndp_rank/ndp_rank_$(corner).lib)

.PHONY: FORCE synth floorplan place abstract ci-place clean \
	rank-synth rank-floorplan rank-place rank-abstract rank-cts rank-route \
	top-synth top-floorplan top-place

synth: rank-synth top-synth
floorplan: rank-floorplan top-floorplan
place: rank-place top-place
abstract: rank-abstract

rank-synth: build/ndp_rank/synth.v
rank-floorplan: build/ndp_rank/scan.odb
rank-place: build/ndp_rank/place.odb build/ndp_rank/reports/ndp_rank_placed.png
rank-abstract: $(RANK_VIEWS)
rank-cts: build/ndp_rank/cts.odb
rank-route: build/ndp_rank/global_route.odb
top-synth: build/craton_ndp/synth.v
top-floorplan: build/craton_ndp/scan.odb
top-place: build/craton_ndp/place.odb build/craton_ndp/reports/craton_ndp_placed.png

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

# OpenROAD stage $(2) of block $(1): script $(3), from $(4), with more inputs $(5)
define stage_rules
build/$(1)/$(2).stamp: $(4) $(5) FORCE
	@scripts/stamp.sh $$@ "$$(SETTINGS)" $(4) $$(FLOW_COMMON) $(3) flow/$(1)/setup.tcl $(5)

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	mkdir -p build/$(1)/logs
	BLOCK=$(1) SDC=$$($(1)_SDC) $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit $(3) \
	  > build/$(1)/logs/$(2).log 2>&1 || { tail -n 20 build/$(1)/logs/$(2).log; exit 1; }
endef

SDC_INPUTS = $($(1)_SDC) /opt/signoff/sdc.tcl

$(foreach block,ndp_rank craton_ndp,$(eval $(call synth_rules,$(block))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),floorplan,flow/floorplan.tcl,build/$(block)/synth.v,flow/$(block)/floorplan.tcl $($(block)_CHILDREN))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),pdn,flow/pdn.tcl,build/$(block)/floorplan.odb,flow/$(block)/pdn.tcl $($(block)_CHILDREN))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),scan,flow/scan_swap.tcl,build/$(block)/pdn.odb,$($(block)_CHILDREN))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),global_place,flow/global_place.tcl,build/$(block)/scan.odb,flow/scan_stitch.tcl flow/checks.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))
$(foreach block,ndp_rank craton_ndp,$(eval $(call stage_rules,$(block),place,flow/place.tcl,build/$(block)/global_place.odb,flow/summary.tcl $($(block)_CHILDREN) $(call SDC_INPUTS,$(block)))))

# Clock tree and global route, so far of the partition only
$(eval $(call stage_rules,ndp_rank,cts,flow/cts.tcl,build/ndp_rank/place.odb,flow/summary.tcl flow/clock_balance.tcl flow/ndp_rank/clock.tcl $(call SDC_INPUTS,ndp_rank)))
$(eval $(call stage_rules,ndp_rank,global_route,flow/global_route.tcl,build/ndp_rank/cts.odb,flow/summary.tcl $(call SDC_INPUTS,ndp_rank)))

# Pictures of the placed levels, drawn from the DEF that the place stage
# writes next to its database
LEFS := $(FLOW_HOME)/platforms/asap7/lef
STD_CELL_LEFS := $(foreach flavor,L R SL,$(LEFS)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MEMORIES := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
ndp_rank_PICTURE_ARGS := $(addprefix --lef ,$(STD_CELL_LEFS))
craton_ndp_PICTURE_ARGS := $(addprefix --lef ,$(STD_CELL_LEFS) $(MEMORIES:%=$(LEFS)/%.lef) build/ndp_rank/ndp_rank.lef) \
	$(addprefix --macro ,$(MEMORIES) ndp_rank)

define picture_rules
build/$(1)/reports/$(1)_placed.png: build/$(1)/place.odb flow/layout_image.py
	$$(PYTHON_EXE) flow/layout_image.py --def build/$(1)/place.def $$($(1)_PICTURE_ARGS) $$@ > build/$(1)/logs/picture.log
endef
$(foreach block,ndp_rank craton_ndp,$(eval $(call picture_rules,$(block))))

# Partition views for the top, one OpenROAD session each
build/ndp_rank/abstract.stamp: build/ndp_rank/place.odb FORCE
	@scripts/stamp.sh $@ "$(SETTINGS)" build/ndp_rank/place.odb $(FLOW_COMMON) flow/abstract.tcl flow/ndp_rank/setup.tcl $(call SDC_INPUTS,ndp_rank)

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
