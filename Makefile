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
SLICE_VIEWS ?= build/dcr_slice
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcr_top/config.mk SLICE_VIEWS=$(abspath $(SLICE_VIEWS))

SLICE_RESULTS = $(WORK_HOME)/results/asap7/dcr_slice/base
SLICE_REPORTS = $(WORK_HOME)/reports/asap7/dcr_slice/base
TOP_RESULTS = $(WORK_HOME)/results/asap7/dcr_top/base
TOP_REPORTS = $(WORK_HOME)/reports/asap7/dcr_top/base

# the top is built on views of the finished slice, or of the placed one for a quick trial
SLICE_VIEW_SOURCE ?= 6_final

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice abstract-slice
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top ci-flow early

# slice
synth-slice:
	$(SLICE) synth

floorplan-slice: synth-slice
	$(SLICE) floorplan

place-slice: floorplan-slice
	$(SLICE) place

cts-slice: place-slice
	$(SLICE) cts

# A step that ends with the repair on the routed database (flow/scripts/eco_route.tcl) runs again in a fresh session
# while that repair stops on pins without an access point and names them in 5_3_eco_pins.txt, at most twice
# $(call eco_step_retry,COMMAND,RESULTS)
eco_step_retry = $(1) || { test -s $(2)/5_3_eco_pins.txt && $(1); } || { test -s $(2)/5_3_eco_pins.txt && $(1); }

route-slice: cts-slice
	$(call eco_step_retry,$(SLICE) route,$(SLICE_RESULTS))

# A second repair on the routed level follows when the first left setup negative in the flow's final report: it
# starts from the filled database with 30 ps of setup margin, since rerouting cost the first round up to 20 ps on the
# slice, and 18.5 ps on the top in clean rebuild 2 (+11.9 ps on its estimates, -6.6 ps after)
# The flow's GDS merge depends on a phony target, so its finish would stream the level again on every call, with new
# date stamps; clean rebuilds 2 and 3 did so while the slice's sign-off read the GDS, and the top's levels check then
# found no slice run on the copy the top had taken. Finish runs only when the routed database is newer than the GDS.
define finish_level
	if [ -s $(3)/6_final.gds ] && [ $(3)/6_final.gds -nt $(3)/5_route.odb ]; then \
	  echo "finish: $(3)/6_final.gds is newer than 5_route.odb"; \
	else \
	  $(1) finish; \
	fi
	if grep -q "^worst slack max -" $(2)/6_finish.rpt; then \
	  cp $(3)/5_route.odb $(3)/5_2_route.odb && \
	  { $(call eco_step_retry,$(1) DCR_ECO_SETUP_MARGIN=30 do-5_3_fillcell,$(3)); } && \
	  $(1) do-5_route do-5_route.sdc do-finish do-gds; \
	fi
endef

final-slice: route-slice
	$(call finish_level,$(SLICE),$(SLICE_REPORTS),$(SLICE_RESULTS))

# views of the slice, one corner a session
abstract-slice: $(if $(filter 3_place,$(SLICE_VIEW_SOURCE)),place-slice,final-slice)
	$(MAKE) $(SLICE_VIEWS)/dcr_slice.lef

$(SLICE_VIEWS)/dcr_slice.lef: $(SLICE_RESULTS)/$(SLICE_VIEW_SOURCE).odb flow/dcr_slice/dcr_slice.sdc flow/scripts/abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	$(SLICE) CORNERS=slow ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) do-abstract
	$(SLICE) CORNERS=fast ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) do-abstract
	$(SLICE) CORNERS=typical ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) do-abstract
	cp $(SLICE_RESULTS)/dcr_slice_slow.lib $(SLICE_RESULTS)/dcr_slice_fast.lib $(SLICE_RESULTS)/dcr_slice_typical.lib $(SLICE_VIEWS)/
	cp $(SLICE_RESULTS)/dcr_slice_slow.insertion $(SLICE_RESULTS)/dcr_slice_fast.insertion $(SLICE_RESULTS)/dcr_slice_typical.insertion $(SLICE_VIEWS)/
	cp $(SLICE_RESULTS)/dcr_slice.lef $(SLICE_VIEWS)/
	if [ -f $(SLICE_RESULTS)/6_final.gds ]; then cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/dcr_slice.gds; fi

# the view step once more with its SPEF left unread, which must stop at its parasitics check
.PHONY: abstract-fault
abstract-fault:
	mkdir -p build/fault
	if $(SLICE) CORNERS=slow ABSTRACT_SOURCE=$(SLICE_VIEW_SOURCE) DCR_VIEW=1 RUN_SCRIPT=$(CURDIR)/tests/cases/abstract_fault.tcl \
	    LOG_DIR=$(CURDIR)/build/fault run > build/fault/abstract.log 2>&1; then \
	  echo "FAIL abstract_fault: the view step passed without parasitics"; exit 1; \
	fi
	grep "abstract: parasitics missing" build/fault/abstract.log && echo "PASS abstract_fault: the view step stops without parasitics"

# the eco once more on the repaired slice with one net's wire taken away, which must stop at its routing check. With
# nothing left to repair nothing is routed again, where the router would otherwise mend the net
.PHONY: eco-fault
eco-fault:
	mkdir -p build/fault $(WORK_HOME)/results/asap7/dcr_slice/eco_fault
	cp $(SLICE_RESULTS)/5_route.odb $(WORK_HOME)/results/asap7/dcr_slice/eco_fault/5_2_route.odb
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(WORK_HOME)/results/asap7/dcr_slice/eco_fault/
	if $(SLICE) FLOW_VARIANT=eco_fault PRE_FILLCELL_TCL=$(CURDIR)/tests/cases/eco_open.tcl DCR_ECO_SETUP_MARGIN=-100 \
	    DCR_ECO_HOLD_MARGIN=-100 DCR_ECO_SLEW_MARGIN=0 DCR_ECO_CAP_MARGIN=0 do-5_3_fillcell > build/fault/eco.log 2>&1; then \
	  echo "FAIL eco_fault: the eco passed a net without its wire"; exit 1; \
	fi
	net=$$(sed -n 's/^eco_open: \(.*\) without its wire$$/\1/p' build/fault/eco.log); \
	  test -n "$$net" && grep "eco: routing left" build/fault/eco.log | grep -F -- "$$net" && \
	  echo "PASS eco_fault: the eco stops on $$net without its wire"

# the clock balancing once more on the built slice with a delay buffer that adds nothing, which must stop
.PHONY: balance-fault
balance-fault:
	mkdir -p build/fault
	if $(SLICE) RUN_SCRIPT=$(CURDIR)/tests/cases/balance_fault.tcl LOG_DIR=$(CURDIR)/build/fault run > build/fault/balance.log 2>&1; then \
	  echo "FAIL balance_fault: the balancing passed a delay buffer that adds nothing"; exit 1; \
	fi
	grep "cts: a delay buffer added no delay" build/fault/balance.log && echo "PASS balance_fault: the balancing stops"

# proofs that four of the top's surviving mutants cannot be told from the design, each with a change that must fail,
# outside CI (about 14 minutes)
.PHONY: mutant-proofs
mutant-proofs:
	bash tests/cases/mutant_equivalence.sh build/tests/mutant_equivalence

# top, on the slice's views
synth-top: abstract-slice
	$(TOP) synth

floorplan-top: synth-top
	$(TOP) floorplan

place-top: floorplan-top
	$(TOP) place

cts-top: place-top
	$(TOP) cts

route-top: cts-top
	$(call eco_step_retry,$(TOP) route,$(TOP_RESULTS))

final-top: route-top
	$(call finish_level,$(TOP),$(TOP_REPORTS),$(TOP_RESULTS))

# checks
# on the detailed placement, since global placement leaves cells off their rows, and the cells added since the grid
# get their supplies only after detailed placement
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

# every level to GDS, the change included, then signoff's full run of each and the project's own checks, outside CI;
# every step runs, and the target fails at the end if any of them failed
SIGNOFF_STEPS = abstract-fault eco-fault balance-fault scan-shift-slice scan-shift-slice-fault scan-shift-top scan-shift-top-fault xcheck \
	views own-flat-timing own-flat-timing-fault own-clocks own-clocks-fault own-physical own-physical-fault \
	views-check views-check-fault views-derate-fault pin-orders-check pin-orders-fault eco-src-fault eco-slice-fault \
	eco-slice-hand-fault eco-abstract-fault eco-top-fault eco-test-model eco-lint gate-sim gate-sim-fault
SIGNOFF_FROZEN = SCAN_DB=$(SLICE_RESULTS)/6_final.odb TOP_SCAN_DB=$(TOP_RESULTS)/6_final.odb PIN_DB=$(TOP_RESULTS)/6_final.odb \
	$(SIGNOFF_STEP_WORK)
# the steps' own fault cases of the change run in folders apart from the change's layout, which is made beside them
SIGNOFF_STEP_WORK = ECO_WORK=$(CURDIR)/build/eco_steps/slice ECO_TOP_WORK=$(CURDIR)/build/eco_steps/top \
	ECO_SRC=build/eco_steps/src ECO_FAULT=build/eco_steps/fault
# the changed levels, with folders of their own
ECO_SIGNOFF_STEPS = scan-shift-slice scan-shift-top views own-flat-timing own-clocks own-physical views-check pin-orders-check gate-sim
SIGNOFF_ECO = SCAN_DB=$(ECO_SLICE_RESULTS)/6_final.odb TOP_SCAN_DB=$(ECO_TOP_RESULTS)/6_final.odb \
	SCAN_DIR=build/scan/eco_shift TOP_SCAN_DIR=build/scan/eco_top_shift OWN_DIR=build/own/eco \
	OWN_SLICE_DB=$(ECO_SLICE_RESULTS)/6_final.odb OWN_TOP_DB=$(ECO_TOP_RESULTS)/6_final.odb \
	OWN_SLICE_VIEW=$(ECO_SLICE_VIEWS)/dcr_slice_slow.lib VIEWS_SLICE_DB=$(ECO_SLICE_RESULTS)/6_final.odb \
	VIEWS_TOP_DB=$(ECO_TOP_RESULTS)/6_final.odb VIEWS_SLICE_LIB_DIR=$(ECO_SLICE_VIEWS) \
	VIEWS_SLICE_OUT=build/views/dcr_slice_eco VIEWS_TOP_OUT=build/views/dcr_top_eco VIEWS_CHECK_DIR=build/views/check_eco \
	PIN_DB=$(ECO_TOP_RESULTS)/6_final.odb PIN_CHECK_DIR=build/views/pins_eco GATE_DIR=build/gate/change \
	ECO_SRC=build/eco/gate_src GATE_SRC=build/eco/gate_src \
	GATE_SLICE_DB=$(ECO_SLICE_RESULTS)/6_final.odb GATE_TOP_DB=$(ECO_TOP_RESULTS)/6_final.odb \
	GATE_TESTS="+test=cod +seed=1,+test=sequence +seed=6"
SIGNOFF_CONFIGS = dcr_slice dcr_top dcr_slice-eco dcr_top-eco
ECO_CONFIGS = dcr_slice-eco dcr_top-eco

# The frozen slice is built first. The change's slice is then made beside the top's flow and the slice's sign-off, and
# the changed top once the frozen top and the changed slice are routed. Each level's sign-off starts as soon as its
# layout is made, beside the rest (the changed slice's while the frozen top is still being made), and a top's only once
# its slice's has ended, since its levels check reads that run. The own checks of the frozen levels run beside the top's
# sign-off, with the change's fault cases in folders of their own; those of the changed levels run beside the changed
# top's sign-off, once the frozen levels' steps have ended, with the change's sources copied apart from those that
# sign-off reads. Every job writes its log under build/signoff, every step runs, and the target fails at the end if any
# failed. On eight threads for each flow and four for each change and sign-off, the longest chain is the frozen slice
# and the frozen top (1 h 17 and 2 h 10 in clean rebuild 5), then the changed top and its sign-off, which that run has
# not yet timed whole. The whole takes about eight hours: a make signoff that is stopped goes on where it stopped when
# it is started again in the same folder, since the flows' stages, the changed top and each level's passed sign-off are
# files that are made again only when what they read has changed.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory abstract-slice
	$(MAKE) --no-print-directory eco-src
	mkdir -p build/signoff
	status=0; slice_eco=; \
	$(MAKE) --no-print-directory build/signoff/dcr_slice.passed & slice=$$!; \
	$(MAKE) --no-print-directory eco-views-slice > build/signoff/eco_slice.log 2>&1 & slice_change=$$!; \
	$(MAKE) --no-print-directory final-top & top_flow=$$!; \
	if wait $$slice_change; then \
	  $(MAKE) --no-print-directory build/signoff/dcr_slice-eco.passed & slice_eco=$$!; \
	else \
	  echo "FAIL eco-views-slice: the changed slice was not made (build/signoff/eco_slice.log)"; status=1; \
	fi; \
	wait $$top_flow || status=1; \
	wait $$slice || status=1; \
	tail -3 build/signoff/dcr_slice.log; \
	$(MAKE) --no-print-directory build/signoff/dcr_top.passed & top=$$!; \
	( failed=0; for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step $(SIGNOFF_FROZEN) || { echo "FAIL $$step"; failed=1; }; \
	  done; exit $$failed ) > build/signoff/steps.log 2>&1 & steps=$$!; \
	if [ -n "$$slice_eco" ]; then \
	  if $(MAKE) --no-print-directory eco-top > build/signoff/eco_top.log 2>&1; then \
	    wait $$slice_eco || status=1; \
	    tail -3 build/signoff/dcr_slice-eco.log; \
	    $(MAKE) --no-print-directory build/signoff/dcr_top-eco.passed & top_eco=$$!; \
	    wait $$steps || status=1; steps=; \
	    for step in $(ECO_SIGNOFF_STEPS); do \
	      $(MAKE) --no-print-directory $$step $(SIGNOFF_ECO) || { echo "FAIL $$step on the change"; status=1; }; \
	    done; \
	    wait $$top_eco || status=1; \
	    tail -3 build/signoff/dcr_top-eco.log; \
	  else \
	    echo "FAIL eco-top: the changed top was not made (build/signoff/eco_top.log)"; status=1; wait $$slice_eco; \
	  fi; \
	fi; \
	wait $$top || status=1; \
	tail -3 build/signoff/dcr_top.log; \
	[ -z "$$steps" ] || wait $$steps || status=1; \
	grep "^FAIL\|^PASS" build/signoff/steps.log; \
	exit $$status

# the release bars on every level, once all four have passed, the four runs beside each other (each top's levels
# check reads its slice's run of make signoff, which judged the same layout), each into its own log
.PHONY: release
release:
	mkdir -p build/signoff
	status=0; pids=; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --release --out build/signoff/$$config-release -j $(SIGNOFF_JOBS) \
	    > build/signoff/$$config-release.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do tail -1 build/signoff/$$config-release.log; done; \
	exit $$status

include verify.mk
include tests/proofs/proofs.mk
include signoff.mk
include views.mk
include eco/eco.mk eco/eco_slice.mk eco/eco_top.mk gate.mk

# A level's sign-off, marked as passed only when signoff exits with 0, and run again when any file that it reads is
# newer than that mark: the committed sources, constraints and configurations, the level's layout and netlists,
# those of the level it is built on, and the report of the slice's run that a top's levels check reads. The record
# (runs/signoff.csv) is left out, since a run writes the figures that it does not yet find there
SIGNOFF_JOBS ?= 4
SIGNOFF_SOURCES = $(wildcard designs/*.json rtl/*.sv rtl/macros/*.v tb/*.sv flow/*/*.sdc eco/*.patch eco/*.eco)
# a level's configuration and the files it includes
signoff_config = signoff/$(1).toml $(addprefix signoff/$(firstword $(subst -, ,$(1))).,common.toml limits.toml)
level_layout = $(addprefix $(1)/,1_2_yosys.v 6_final.odb 6_final.gds)
signoff_level = rm -f $@; signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) \
	> build/signoff/$(1).log 2>&1 && touch $@

build/signoff/dcr_slice.passed: $(SIGNOFF_SOURCES) $(call signoff_config,dcr_slice) $(call level_layout,$(SLICE_RESULTS))
	$(call signoff_level,dcr_slice)

build/signoff/dcr_top.passed: $(SIGNOFF_SOURCES) $(call signoff_config,dcr_top) $(call level_layout,$(TOP_RESULTS)) \
	$(addprefix $(SLICE_VIEWS)/,dcr_slice.lef dcr_slice.gds dcr_slice_slow.lib) build/signoff/dcr_slice/report.json
	$(call signoff_level,dcr_top)

build/signoff/dcr_slice-eco.passed: $(SIGNOFF_SOURCES) $(call signoff_config,dcr_slice-eco) $(call level_layout,$(ECO_SLICE_RESULTS)) $(SLICE_RESULTS)/6_final.odb
	$(call signoff_level,dcr_slice-eco)

build/signoff/dcr_top-eco.passed: $(SIGNOFF_SOURCES) $(call signoff_config,dcr_top-eco) $(call level_layout,$(ECO_TOP_RESULTS)) $(TOP_RESULTS)/6_final.odb \
	$(addprefix $(ECO_SLICE_VIEWS)/,dcr_slice.lef dcr_slice.gds dcr_slice_slow.lib) build/signoff/dcr_slice-eco/report.json
	$(call signoff_level,dcr_top-eco)
