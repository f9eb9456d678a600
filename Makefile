FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/flow

# the platform overwrites DONT_USE_CELLS, so it is given here; DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) DONT_USE_CELLS="$(DONT_USE)"

# a stand-in slice may be given as SLICE_RTL="files"
SLICE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcr_slice/config.mk $(if $(SLICE_RTL),VERILOG_FILES="$(abspath $(SLICE_RTL))")
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcr_top/config.mk

SLICE_RESULTS = $(WORK_HOME)/results/asap7/dcr_slice/base
TOP_RESULTS = $(WORK_HOME)/results/asap7/dcr_top/base
SLICE_VIEWS = build/dcr_slice

.PHONY: synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top ci-flow early

# slice
synth-slice:
	$(SLICE) synth

floorplan-slice: synth-slice
	$(SLICE) floorplan

place-slice: floorplan-slice
	$(SLICE) place

# views of the placed slice, one corner a session
abstract-slice: place-slice
	$(MAKE) $(SLICE_VIEWS)/dcr_slice.lef

$(SLICE_VIEWS)/dcr_slice.lef: $(SLICE_RESULTS)/3_place.odb flow/dcr_slice/dcr_slice.sdc flow/scripts/abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	$(SLICE) CORNERS=slow ABSTRACT_SOURCE=3_place do-abstract
	$(SLICE) CORNERS=fast ABSTRACT_SOURCE=3_place do-abstract
	$(SLICE) CORNERS=typical ABSTRACT_SOURCE=3_place do-abstract
	cp $(SLICE_RESULTS)/dcr_slice_slow.lib $(SLICE_RESULTS)/dcr_slice_fast.lib $(SLICE_RESULTS)/dcr_slice_typical.lib $(SLICE_VIEWS)/
	cp $(SLICE_RESULTS)/dcr_slice.lef $(SLICE_VIEWS)/

# top, on the slice's views
synth-top: abstract-slice
	$(TOP) synth

floorplan-top: synth-top
	$(TOP) floorplan

place-top: floorplan-top
	$(TOP) place

# checks
ci-flow: place-slice
	$(SLICE) CHECK_SOURCE=3_place do-check
	/usr/bin/python3 scripts/check_flow.py $(WORK_HOME)/logs/asap7/dcr_slice/base/check_3_place.log

# constraints and taps of each level, on its placed database or else its netlist
early:
	signoff run signoff/dcr_slice.toml --early $(firstword $(wildcard $(SLICE_RESULTS)/3_place.odb) $(SLICE_RESULTS)/1_2_yosys.v)
	signoff run signoff/dcr_top.toml --early $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/1_2_yosys.v)

# any flow step by its own name, such as make slice-do-3_5_place_dp
slice-%:
	$(SLICE) $*

top-%:
	$(TOP) $*

include verify.mk
