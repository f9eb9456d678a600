# the top on the changed slice, included by the Makefile

# the changed slice is the base variant of its own work folder (eco_slice.mk), and so is the changed top
ECO_TOP_WORK ?= $(CURDIR)/build/eco_top
ECO_SLICE_RESULTS = $(ECO_WORK)/results/asap7/dcr_slice/base
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/dcr_top/base
ECO_SLICE_VIEWS ?= build/dcr_slice_eco
SLICE_ECO = $(SLICE) WORK_HOME=$(ECO_WORK)
TOP_ECO = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcr_top/config.mk SLICE_VIEWS=$(abspath $(ECO_SLICE_VIEWS)) WORK_HOME=$(ECO_TOP_WORK) \
	NUM_CORES=$(ECO_CORES)

.PHONY: eco-views-slice eco-top eco-top-synth

# the patched RTL of the top's own units, synthesized by the flow's own step into ECO_TOP_WORK on the frozen slice's
# views, which give the black box its pins
ECO_TOP_DESIGN_FILES = $(shell /usr/bin/python3 -c \
	'import json; print(" ".join(json.load(open("designs/dcr_top.json"))["files"]))')
ECO_TOP_RTL_FILES = $(addprefix $(ECO_TOP_WORK)/,$(filter-out $(filter-out %_pkg.sv,$(ECO_DESIGN_FILES)), \
	$(ECO_TOP_DESIGN_FILES)))
ECO_TOP_SYNTH_VIEWS ?= $(SLICE_VIEWS)

eco-top-synth:
	rm -rf $(ECO_TOP_WORK)/rtl
	mkdir -p $(ECO_TOP_WORK)
	cp -r rtl $(ECO_TOP_WORK)/rtl
	patch -p1 -d $(ECO_TOP_WORK) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcr_top/config.mk SLICE_VIEWS=$(abspath $(ECO_TOP_SYNTH_VIEWS)) \
	  WORK_HOME=$(ECO_TOP_WORK) NUM_CORES=$(ECO_CORES) VERILOG_FILES="$(ECO_TOP_RTL_FILES)" synth

# the change on the frozen slice, when the frozen slice or a patch is newer than it
$(ECO_SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/6_final.odb $(wildcard eco/*.patch)
	$(MAKE) --no-print-directory eco-slice-synth
	$(MAKE) --no-print-directory eco-slice

# views of the changed slice, one corner a session. The top keeps its wires over the slice, so the changed slice's
# pins and outline must be the frozen ones and its obstructions within the frozen ones, and the views carry the
# frozen abstract
eco-views-slice: $(ECO_SLICE_VIEWS)/dcr_slice.lef

$(ECO_SLICE_VIEWS)/dcr_slice.lef: $(ECO_SLICE_RESULTS)/6_final.odb flow/dcr_slice/dcr_slice.sdc flow/scripts/abstract.tcl
	mkdir -p $(ECO_SLICE_VIEWS)
	$(SLICE_ECO) CORNERS=slow ABSTRACT_SOURCE=6_final do-abstract
	$(SLICE_ECO) CORNERS=fast ABSTRACT_SOURCE=6_final do-abstract
	$(SLICE_ECO) CORNERS=typical ABSTRACT_SOURCE=6_final do-abstract
	/usr/bin/python3 scripts/abstract_within.py $(SLICE_RESULTS)/dcr_slice.lef $(ECO_SLICE_RESULTS)/dcr_slice.lef
	cp $(ECO_SLICE_RESULTS)/dcr_slice_slow.lib $(ECO_SLICE_RESULTS)/dcr_slice_fast.lib $(ECO_SLICE_RESULTS)/dcr_slice_typical.lib $(ECO_SLICE_VIEWS)/
	cp $(ECO_SLICE_RESULTS)/dcr_slice_slow.insertion $(ECO_SLICE_RESULTS)/dcr_slice_fast.insertion $(ECO_SLICE_RESULTS)/dcr_slice_typical.insertion $(ECO_SLICE_VIEWS)/
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE_VIEWS)/dcr_slice.gds
	cp $(SLICE_RESULTS)/dcr_slice.lef $(ECO_SLICE_VIEWS)/

# the key restore's edit, written from its patch source against the frozen routed top's own netlist, and proved
# equal to the patched synthesis at every point save the top's scan outputs, which synthesis does not have
ECO_TOP_FROZEN_DB ?= $(TOP_RESULTS)/5_route.odb
ECO_TOP_FROZEN_SYNTH ?= $(TOP_RESULTS)/1_2_yosys.v
ECO_TOP_SOURCE ?= eco/key_restore.eco
ECO_TOP_EDIT = $(ECO_TOP_WORK)/eco
ECO_TOP_LOGS = $(ECO_TOP_WORK)/logs/asap7/dcr_top/base
ECO_TOP_REPORTS = $(ECO_TOP_WORK)/reports/asap7/dcr_top/base
ECO_TOP_LEFS = $(filter-out %/fakeram_256x128.lef,$(ECO_LEFS)) $(addprefix $(ECO_PLATFORM)/lef/,fakeram7_64x28.lef \
	fakeregfile_128x64.lef) $(abspath $(ECO_TOP_SYNTH_VIEWS))/dcr_slice.lef
ECO_TOP_DIFF = /usr/bin/python3 scripts/eco_top_diff.py --lef $(ECO_TOP_LEFS) --liberty $(ECO_LIBERTY)
ECO_TOP_PROOF = --patched $(ECO_TOP_RESULTS)/1_2_yosys.v --frozen-netlist $(ECO_TOP_EDIT)/frozen.v \
	--frozen-synth $(ECO_TOP_FROZEN_SYNTH)

.PHONY: eco-top-diff eco-top-fault

$(ECO_TOP_RESULTS)/1_2_yosys.v: $(ECO_RTL_PATCH)
	$(MAKE) --no-print-directory eco-top-synth

eco-top-diff: SHELL = /bin/bash
eco-top-diff: $(ECO_TOP_RESULTS)/1_2_yosys.v
	mkdir -p $(ECO_TOP_EDIT)
	ECO_FROZEN_DB=$(ECO_TOP_FROZEN_DB) ECO_DUMP=$(ECO_TOP_EDIT)/frozen.tsv ECO_NETLIST=$(ECO_TOP_EDIT)/frozen.v \
	  openroad -no_init -no_splash -exit flow/scripts/eco_top_dump.tcl > $(ECO_TOP_EDIT)/dump.log 2>&1 \
	  || (tail -20 $(ECO_TOP_EDIT)/dump.log; exit 1)
	$(ECO_TOP_DIFF) --out $(ECO_TOP_EDIT) --netlist $(ECO_TOP_EDIT)/frozen.v --source $(ECO_TOP_SOURCE) \
	  --dump $(ECO_TOP_EDIT)/frozen.tsv $(ECO_TOP_PROOF) | tee $(ECO_TOP_EDIT)/diff.log; exit $${PIPESTATUS[0]}

# a patch source with the west cone's taps one bit off must fail the proof, and the edit must stop where it would
# leave a repair buffer between a moved register and its cone without loads
eco-top-fault: SHELL = /bin/bash
eco-top-fault: eco-top-diff
	mkdir -p $(ECO_TOP_EDIT)/fault
	sed -f tests/cases/eco_top_shifted.sed $(ECO_TOP_SOURCE) > $(ECO_TOP_EDIT)/fault/shifted.eco
	! cmp -s $(ECO_TOP_SOURCE) $(ECO_TOP_EDIT)/fault/shifted.eco
	if $(ECO_TOP_DIFF) --out $(ECO_TOP_EDIT)/fault --netlist $(ECO_TOP_EDIT)/frozen.v \
	    --source $(ECO_TOP_EDIT)/fault/shifted.eco --dump $(ECO_TOP_EDIT)/frozen.tsv $(ECO_TOP_PROOF) \
	    > $(ECO_TOP_EDIT)/fault/shifted.log 2>&1; then \
	  echo "FAIL eco_top_shifted: the proof passed a cone tapped one bit off"; exit 1; \
	fi
	grep "points not proved equal" $(ECO_TOP_EDIT)/fault/shifted.log && \
	  echo "PASS eco_top_shifted: the proof stops on a cone tapped one bit off"
	sed -f tests/cases/eco_top_dangling.sed $(ECO_TOP_EDIT)/frozen.v > $(ECO_TOP_EDIT)/fault/dangling.v
	! cmp -s $(ECO_TOP_EDIT)/frozen.v $(ECO_TOP_EDIT)/fault/dangling.v
	if $(ECO_TOP_DIFF) --out $(ECO_TOP_EDIT)/fault --netlist $(ECO_TOP_EDIT)/fault/dangling.v \
	    --source $(ECO_TOP_SOURCE) --dump $(ECO_TOP_EDIT)/frozen.tsv > $(ECO_TOP_EDIT)/fault/dangling.log 2>&1; then \
	  echo "FAIL eco_top_dangling: an edit that leaves a repair buffer without loads passed"; exit 1; \
	fi
	grep "would be left without loads" $(ECO_TOP_EDIT)/fault/dangling.log && \
	  echo "PASS eco_top_dangling: the edit stops where it would leave a repair buffer without loads"

# The frozen top's routed database takes the edit in the flow's step ahead of the filler cells: new cells beside
# what they connect to, legalized with every frozen cell locked, and only the changed nets routed again. The flow's
# repair after routing follows in a session of its own, always, since the top is timed on the changed slice's views
# from here on; frozen cells stay locked in it. Filler, finish and the stream with the changed slice's layout close
# the top, and its final netlist must pass the same proof as the edit.
# It is made again when the frozen top, the changed slice's views, the edit's sources or its scripts have changed.
eco-top: $(ECO_TOP_WORK)/eco-top.done

$(ECO_TOP_WORK)/eco-top.done: SHELL = /bin/bash
$(ECO_TOP_WORK)/eco-top.done: $(ECO_SLICE_VIEWS)/dcr_slice.lef $(ECO_TOP_FROZEN_DB) $(ECO_TOP_SOURCE) $(ECO_RTL_PATCH) \
	$(addprefix flow/scripts/,eco_apply.tcl eco_top_repair.tcl eco_procs.tcl)
	rm -f $@
	$(MAKE) --no-print-directory eco-top-diff
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_TOP_FROZEN_DB) $(ECO_TOP_RESULTS)/5_2_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ECO_TOP_RESULTS)/
	chmod u+w $(ECO_TOP_RESULTS)/5_2_route.odb $(ECO_TOP_RESULTS)/5_1_grt.sdc
	rm -f $(ECO_TOP_RESULTS)/5_3_fillcell.odb $(ECO_TOP_RESULTS)/5_route.* $(ECO_TOP_RESULTS)/6_* $(ECO_TOP_RESULTS)/5_3_eco_pins.txt
	$(call eco_step_retry,$(TOP_ECO) PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco_apply.tcl DCR_ECO_PATCH=$(ECO_TOP_EDIT)/patch.tsv \
	  DCR_ECO_SPARE_REACH=$(DCR_ECO_SPARE_REACH) DCR_ECO_FULL_ROUTE=0 do-5_3_fillcell,$(ECO_TOP_RESULTS))
	cp $(ECO_TOP_LOGS)/5_3_fillcell.log $(ECO_TOP_LOGS)/5_3_eco_edit.log
	cp $(ECO_TOP_RESULTS)/5_3_fillcell.odb $(ECO_TOP_RESULTS)/5_2_route.odb
	$(call eco_step_retry,$(TOP_ECO) PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco_top_repair.tcl do-5_3_fillcell,$(ECO_TOP_RESULTS))
	cp $(ECO_TOP_LOGS)/5_3_fillcell.log $(ECO_TOP_LOGS)/5_3_eco_repair.log
	$(TOP_ECO) do-5_route do-5_route.sdc do-finish do-gds
	for file in 6_final.odb 6_final.v 6_final.def 6_final.gds; do test -s $(ECO_TOP_RESULTS)/$$file || { echo "eco: no $$file"; exit 1; }; done
	$(ECO_TOP_DIFF) --out $(ECO_TOP_EDIT)/final --netlist $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_PROOF) \
	  | tee $(ECO_TOP_EDIT)/final.log; exit $${PIPESTATUS[0]}
	grep "^eco_top_diff" $(ECO_TOP_EDIT)/diff.log
	sed 's/^/eco: /; s/\t/ /' $(ECO_TOP_REPORTS)/eco_summary.rpt
	touch $@

# the check of the changed slice's abstract on one whose obstructions reach past the frozen ones, which must fail
.PHONY: eco-abstract-fault
eco-abstract-fault:
	mkdir -p build/eco/fault
	sed -f tests/cases/abstract_wider.sed $(SLICE_RESULTS)/dcr_slice.lef > build/eco/fault/dcr_slice_wider.lef
	if /usr/bin/python3 scripts/abstract_within.py $(SLICE_RESULTS)/dcr_slice.lef build/eco/fault/dcr_slice_wider.lef; then \
	  echo "FAIL eco_abstract_fault: a wider abstract passed"; exit 1; fi
	@echo "PASS eco_abstract_fault: a wider abstract fails"
