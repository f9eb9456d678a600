# the top on the changed slice, included by the Makefile

# the changed slice is the base variant of its own work folder (eco_slice.mk), and so is the changed top
ECO_TOP_WORK ?= $(CURDIR)/build/eco_top
ECO_SLICE_RESULTS = $(ECO_WORK)/results/asap7/dcr_slice/base
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/dcr_top/base
ECO_SLICE_VIEWS ?= build/dcr_slice_eco
SLICE_ECO = $(SLICE) WORK_HOME=$(ECO_WORK)
TOP_ECO = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcr_top/config.mk SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) WORK_HOME=$(ECO_TOP_WORK)

.PHONY: eco-views-slice eco-top

# the change on the frozen slice, when the frozen slice or a patch is newer than it
$(ECO_SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/6_final.odb $(wildcard eco/*.patch)
	$(MAKE) --no-print-directory eco-slice-synth
	$(MAKE) --no-print-directory eco-slice

# views of the changed slice, one corner a session. The top keeps its wires over the slice, so the abstract must be
# the frozen one
eco-views-slice: $(ECO_SLICE_VIEWS)/dcr_slice.lef

$(ECO_SLICE_VIEWS)/dcr_slice.lef: $(ECO_SLICE_RESULTS)/6_final.odb flow/dcr_slice/dcr_slice.sdc flow/scripts/abstract.tcl
	mkdir -p $(ECO_SLICE_VIEWS)
	$(SLICE_ECO) CORNERS=slow ABSTRACT_SOURCE=6_final do-abstract
	$(SLICE_ECO) CORNERS=fast ABSTRACT_SOURCE=6_final do-abstract
	$(SLICE_ECO) CORNERS=typical ABSTRACT_SOURCE=6_final do-abstract
	cmp $(ECO_SLICE_RESULTS)/dcr_slice.lef $(SLICE_RESULTS)/dcr_slice.lef || \
	  { echo "eco: the changed slice's abstract differs from the frozen one"; exit 1; }
	cp $(ECO_SLICE_RESULTS)/dcr_slice_slow.lib $(ECO_SLICE_RESULTS)/dcr_slice_fast.lib $(ECO_SLICE_RESULTS)/dcr_slice_typical.lib $(ECO_SLICE_VIEWS)/
	cp $(ECO_SLICE_RESULTS)/dcr_slice_slow.insertion $(ECO_SLICE_RESULTS)/dcr_slice_fast.insertion $(ECO_SLICE_RESULTS)/dcr_slice_typical.insertion $(ECO_SLICE_VIEWS)/
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_VIEWS)/dcr_slice.gds
	cp $(ECO_SLICE_RESULTS)/dcr_slice.lef $(ECO_SLICE_VIEWS)/

# The frozen top's routed database is timed and repaired on the changed slice's views by the flow's repair after
# routing, then filled and streamed with the changed slice's layout. Its own cells and wires move only where that
# repair changes them. The top's own change, the key restore of the RTL patch, is not brought in here yet, so the
# result does not match the patched RTL and sign-off's rtl check fails on it
eco-top: eco-views-slice
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(ECO_TOP_RESULTS)/5_2_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_TOP_RESULTS)/
	chmod u+w $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_1_grt.sdc
	rm -f $(ECO_TOP_RESULTS)/5_3_fillcell.odb $(ECO_TOP_RESULTS)/5_route.* $(ECO_TOP_RESULTS)/6_*
	$(TOP_ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
