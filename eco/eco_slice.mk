# functional eco on the frozen, routed slice; included by the Makefile

# ECO_WORK is laid out as a flow work folder, so that signoff reads it with -D work=$(ECO_WORK): its 1_2_yosys.v is
# the patched synthesis and its 6_final.* are the eco's results
ECO_WORK ?= $(CURDIR)/build/eco_slice
FROZEN_DB ?= $(SLICE_RESULTS)/6_final.odb
FROZEN_SDC ?= $(dir $(FROZEN_DB))6_final.sdc
FROZEN_SYNTH ?= $(dir $(FROZEN_DB))1_2_yosys.v
ECO_RESULTS = $(ECO_WORK)/results/asap7/dcr_slice/base
ECO_REPORTS = $(ECO_WORK)/reports/asap7/dcr_slice/base
ECO_LOGS = $(ECO_WORK)/logs/asap7/dcr_slice/base
PATCHED_SYNTH ?= $(ECO_RESULTS)/1_2_yosys.v
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_CORES ?= 4
# The first repair round after the edit uses the second round's moves and margin: threshold-voltage swaps, buffers,
# load splits, clones and pin swaps, which grow no frozen cell, with 30 ps of setup margin. With the flow's default
# moves, the round's resized frozen cells that did not fit got their old masters back, rerouting left -87.8 ps and a
# second round was needed (slice ECO 4); with these moves one round ends at +6.9 ps in about half the time (slice ECO 5)
ECO_REPAIR_MOVES = vt_swap,buffer,split,clone,swap
ECO_FIRST_REPAIR ?= DCR_ECO_SETUP_MARGIN=30 DCR_ECO_REPAIR_MOVES=$(ECO_REPAIR_MOVES)
# spare cells further than this from where a new cell is wanted are left alone (um)
DCR_ECO_SPARE_REACH ?= 20
# the edit comes from the cone diff (diff) or from the patch written by hand (hand)
ECO_PATCH_SOURCE ?= hand
# the cone diff's change touches some 12,800 nets, more than the incremental router takes, so that edit is routed
# afresh; the hand patch's few hundred cells are routed incrementally
DCR_ECO_FULL_ROUTE ?= $(if $(filter hand,$(ECO_PATCH_SOURCE)),0,1)

ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_LEFS = $(addprefix $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib)) $(ECO_PLATFORM)/lib/NLDM/fakeram_256x128.lib
ECO_FLOW = $(SLICE) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) DCR_ECO_FENCE=1
ECO_DIFF = /usr/bin/python3 scripts/eco_diff.py --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY)
ECO_RTL_FILES = $(addprefix $(ECO_WORK)/,$(ECO_DESIGN_FILES))
ECO_DESIGN_FILES = $(shell /usr/bin/python3 -c 'import json; print(" ".join(json.load(open("designs/dcr_slice.json"))["files"]))')

.PHONY: eco-slice eco-slice-synth eco-slice-diff eco-slice-fault

# the patched RTL in a copy of rtl/, synthesized by the flow's own step into ECO_WORK
eco-slice-synth:
	rm -rf $(ECO_WORK)/rtl
	mkdir -p $(ECO_WORK)
	cp -r rtl $(ECO_WORK)/rtl
	patch -p1 -d $(ECO_WORK) --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	$(MAKE) --no-print-directory slice-synth SLICE_RTL="$(ECO_RTL_FILES)" WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES)

# the patched synthesis, where it is missing or older than the patches, so that the diff and its fault cases run in a
# clean checkout
$(ECO_RESULTS)/1_2_yosys.v: $(wildcard eco/*.patch)
	$(MAKE) --no-print-directory eco-slice-synth

# the changed logic and the edit
eco-slice-diff: $(PATCHED_SYNTH)
	mkdir -p $(ECO_WORK)/eco
	ECO_FROZEN_DB=$(FROZEN_DB) ECO_DUMP=$(ECO_WORK)/eco/frozen.tsv \
	  openroad -no_init -no_splash -exit flow/scripts/eco_dump.tcl > $(ECO_WORK)/eco/dump.log 2>&1 \
	  || (tail -20 $(ECO_WORK)/eco/dump.log; exit 1)
	$(ECO_DIFF) --frozen $(FROZEN_SYNTH) --patched $(PATCHED_SYNTH) --dump $(ECO_WORK)/eco/frozen.tsv \
	  --out $(ECO_WORK)/eco | tee $(ECO_WORK)/eco/diff.log; exit $${PIPESTATUS[0]}

# the edit on a copy of the frozen database, in the flow's step ahead of the filler cells, then the flow's own repair
# round when the edit left timing worse, and the flow's finish and GDS. As on the frozen levels, a second repair round
# with 30 ps of setup margin follows when the final report shows negative setup, here by threshold voltage,
# buffers, splits and clones alone
eco-slice: SHELL = /bin/bash
eco-slice-diff: SHELL = /bin/bash
eco-slice: $(if $(filter hand,$(ECO_PATCH_SOURCE)),eco-slice-hand-proof,eco-slice-diff)
	mkdir -p $(ECO_RESULTS)
	cp $(FROZEN_DB) $(ECO_RESULTS)/5_2_route.odb
	cp $(FROZEN_SDC) $(ECO_RESULTS)/5_1_grt.sdc
	chmod u+w $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_1_grt.sdc
	[ "$(abspath $(PATCHED_SYNTH))" = "$(abspath $(ECO_RESULTS)/1_2_yosys.v)" ] || cp $(PATCHED_SYNTH) $(ECO_RESULTS)/1_2_yosys.v
	rm -f $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_3_eco_pins.txt
	$(call eco_step_retry,$(ECO_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco_apply.tcl DCR_ECO_PATCH=$(ECO_WORK)/eco/patch.tsv \
	  DCR_ECO_SPARE_REACH=$(DCR_ECO_SPARE_REACH) DCR_ECO_FULL_ROUTE=$(DCR_ECO_FULL_ROUTE) \
	  DCR_ECO_ROUTE_SETTINGS=$(CURDIR)/flow/scripts/global_route_slice.tcl do-5_3_fillcell,$(ECO_RESULTS))
	cp $(ECO_LOGS)/5_3_fillcell.log $(ECO_LOGS)/5_3_eco_edit.log
	if grep -q "^repair needed.1" $(ECO_REPORTS)/eco_summary.rpt; then \
	  cp $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_2_route.odb && \
	  { $(call eco_step_retry,$(ECO_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco_repair.tcl $(ECO_FIRST_REPAIR) \
	    do-5_3_fillcell,$(ECO_RESULTS)); } && \
	  cp $(ECO_LOGS)/5_3_fillcell.log $(ECO_LOGS)/5_3_eco_repair.log; \
	fi
	$(ECO_FLOW) do-5_route do-5_route.sdc do-finish do-gds
	if grep -q "^worst slack max -" $(ECO_REPORTS)/6_finish.rpt; then \
	  cp $(ECO_REPORTS)/eco_summary.rpt $(ECO_REPORTS)/eco_summary_round1.rpt && \
	  cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_2_route.odb && \
	  { $(call eco_step_retry,$(ECO_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco_repair.tcl DCR_ECO_SETUP_MARGIN=30 \
	    DCR_ECO_REPAIR_MOVES=$(ECO_REPAIR_MOVES) do-5_3_fillcell,$(ECO_RESULTS)); } && \
	  cp $(ECO_LOGS)/5_3_fillcell.log $(ECO_LOGS)/5_3_eco_repair2.log && \
	  $(ECO_FLOW) do-5_route do-5_route.sdc do-finish do-gds; \
	fi
	for file in 6_final.odb 6_final.v 6_final.def 6_final.gds; do test -s $(ECO_RESULTS)/$$file || { echo "eco: no $$file"; exit 1; }; done
	$(if $(filter hand,$(ECO_PATCH_SOURCE)),grep -h "^eco_hand" $(ECO_HAND)/patch.log $(ECO_HAND)/proof.log, \
	  grep "^eco_diff" $(ECO_WORK)/eco/diff.log)
	sed 's/^/eco: /; s/\t/ /' $(ECO_REPORTS)/eco_summary.rpt

# a patched netlist with a register renamed must stop the diff, and one with a gate of another function must show
# up as a changed point. The edit must stop on a patch that names a net the database lacks, and on a frozen cell
# pushed aside after legalization (about 5 minutes).
ECO_FAULT_RESULTS = $(ECO_WORK)/results/asap7/dcr_slice/eco_fault
ECO_FAULT_FLOW = $(SLICE) WORK_HOME=$(ECO_WORK) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco_fault \
	DCR_ECO_SPARE_REACH=$(DCR_ECO_SPARE_REACH) do-5_3_fillcell

eco-slice-fault: SHELL = /bin/bash
eco-slice-fault: eco-slice-diff
	mkdir -p $(ECO_WORK)/fault
	ECO_FROZEN_DB=$(FROZEN_DB) ECO_DUMP=$(ECO_WORK)/fault/frozen.tsv \
	  openroad -no_init -no_splash -exit flow/scripts/eco_dump.tcl > $(ECO_WORK)/fault/dump.log 2>&1
	sed -f tests/cases/eco_renamed.sed $(FROZEN_SYNTH) > $(ECO_WORK)/fault/renamed.v
	if $(ECO_DIFF) --frozen $(FROZEN_SYNTH) --patched $(ECO_WORK)/fault/renamed.v --dump $(ECO_WORK)/fault/frozen.tsv \
	    --out $(ECO_WORK)/fault/renamed > $(ECO_WORK)/fault/renamed.log 2>&1; then \
	  echo "FAIL eco_renamed: the diff passed a netlist with a register renamed"; exit 1; \
	fi
	grep "missing from the patched one" $(ECO_WORK)/fault/renamed.log && echo "PASS eco_renamed: the diff stops"
	sed -f tests/cases/eco_gate.sed $(FROZEN_SYNTH) > $(ECO_WORK)/fault/gate.v
	$(ECO_DIFF) --frozen $(FROZEN_SYNTH) --patched $(ECO_WORK)/fault/gate.v --dump $(ECO_WORK)/fault/frozen.tsv \
	  --out $(ECO_WORK)/fault/gate > $(ECO_WORK)/fault/gate.log 2>&1 || { tail -5 $(ECO_WORK)/fault/gate.log; exit 1; }
	if ! grep -q "changed" $(ECO_WORK)/fault/gate/changes.tsv; then \
	  echo "FAIL eco_gate: the diff missed a gate of another function"; exit 1; \
	fi
	echo "PASS eco_gate: the diff finds $$(grep -c changed $(ECO_WORK)/fault/gate/changes.tsv) changed points"
	mkdir -p $(ECO_FAULT_RESULTS)
	cp $(FROZEN_DB) $(ECO_FAULT_RESULTS)/5_2_route.odb
	cp $(FROZEN_SDC) $(ECO_FAULT_RESULTS)/5_1_grt.sdc
	chmod u+w $(ECO_FAULT_RESULTS)/5_2_route.odb $(ECO_FAULT_RESULTS)/5_1_grt.sdc
	if $(ECO_FAULT_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/flow/scripts/eco_apply.tcl \
	    DCR_ECO_PATCH=$(CURDIR)/tests/cases/eco_missing_net.tsv > $(ECO_WORK)/fault/missing_net.log 2>&1; then \
	  echo "FAIL eco_missing_net: the edit passed a patch with a net the database lacks"; exit 1; \
	fi
	grep "eco: no net eco_no_such_net" $(ECO_WORK)/fault/missing_net.log && echo "PASS eco_missing_net: the edit stops"
	if $(ECO_FAULT_FLOW) PRE_FILLCELL_TCL=$(CURDIR)/tests/cases/eco_moved.tcl \
	    DCR_ECO_PATCH=$(ECO_WORK)/eco/patch.tsv > $(ECO_WORK)/fault/moved.log 2>&1; then \
	  echo "FAIL eco_moved: the edit passed a frozen cell moved"; exit 1; \
	fi
	grep "frozen cells moved" $(ECO_WORK)/fault/moved.log && echo "PASS eco_moved: the edit stops on a moved cell"

# A second method for a smaller edit (runs/slice-eco-2.rst): the frozen and the patched RTL synthesized again with
# the checker's named wires kept, then scripts/eco_cut.py, which hands frozen nets' loads to new logic at the
# checker's signals, and at other frozen nets where simulation shows a value that puts endpoints right. Its edit is
# not applied to the layout: it does not yet prove equal to the patched netlist
ECO_KEEP = $(ECO_WORK)/keep
ECO_CUT_PASSES ?= 6
.PHONY: eco-slice-cut
eco-slice-cut: SHELL = /bin/bash
eco-slice-cut:
	for side in frozen patched; do rm -rf $(ECO_KEEP)/$$side; mkdir -p $(ECO_KEEP)/$$side; cp -r rtl $(ECO_KEEP)/$$side/rtl; done
	patch -p1 -d $(ECO_KEEP)/patched --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	for side in frozen patched; do \
	  $(MAKE) --no-print-directory slice-synth SLICE_RTL="$(addprefix $(ECO_KEEP)/$$side/,$(ECO_DESIGN_FILES))" \
	    WORK_HOME=$(ECO_KEEP)/$$side NUM_CORES=$(ECO_CORES) \
	    SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/scripts/synth_keep_checker.tcl > $(ECO_KEEP)/$$side/synth.log 2>&1 \
	    || { tail -20 $(ECO_KEEP)/$$side/synth.log; exit 1; }; \
	done
	ECO_FROZEN_DB=$(FROZEN_DB) ECO_DUMP=$(ECO_KEEP)/frozen.tsv \
	  openroad -no_init -no_splash -exit flow/scripts/eco_dump.tcl > $(ECO_KEEP)/dump.log 2>&1 \
	  || (tail -20 $(ECO_KEEP)/dump.log; exit 1)
	/usr/bin/python3 scripts/eco_cut.py --frozen $(FROZEN_SYNTH) \
	  --frozen-kept $(ECO_KEEP)/frozen/results/asap7/dcr_slice/base/1_2_yosys.v \
	  --patched $(ECO_KEEP)/patched/results/asap7/dcr_slice/base/1_2_yosys.v --unit transition_check \
	  --dump $(ECO_KEEP)/frozen.tsv --out $(ECO_KEEP)/cut --passes $(ECO_CUT_PASSES) --trace \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) | tee $(ECO_KEEP)/cut.log; exit $${PIPESTATUS[0]}

# The change as a patch written by hand against the frozen database's own nets (Slice ECO 3): yosys maps
# eco/slice_hand.v to cells, and scripts/eco_hand.py resolves its taps and load pins in the database's netlist and
# writes the patch for flow/scripts/eco_apply.tcl
ECO_HAND = $(ECO_WORK)/hand
ECO_HAND_SCRIPT = /usr/bin/python3 scripts/eco_hand.py
ECO_HAND_LIBERTY = $(addprefix $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_RVT_SS_nldm_211120.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz)
# the gates written by hand ahead of the checker stay as they are, and ABC maps the rest for area, which a timing
# estimate in Slice ECO 3 found as easy to repair as a delay mapping with 47 cells more
ECO_HAND_ABC = strash; &get -n; &dch -f; &nf -R 1000; &put
ECO_HAND_MAP = $(foreach lib,$(ECO_HAND_LIBERTY),read_liberty -lib $(lib);) read_verilog -sv $(1); \
	synth -flatten -top slice_hand; \
	abc $(addprefix -liberty ,$(ECO_HAND_LIBERTY)) $(foreach cell,$(DONT_USE),-dont_use $(cell)) \
	-script $(ECO_HAND)/map.abc; \
	opt_clean; write_verilog -noattr $(2)
ECO_HAND_PATCH = $(ECO_HAND_SCRIPT) patch --database $(ECO_HAND)/database.v --dump $(ECO_HAND)/frozen.tsv \
	--lef $(ECO_LEFS) --liberty $(ECO_LIBERTY)
ECO_HAND_PROVE = $(ECO_HAND_SCRIPT) prove --database $(ECO_HAND)/database.v --frozen $(FROZEN_SYNTH) \
	--patched $(PATCHED_SYNTH) --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY)

# eco/slice_hand.v is written by scripts/eco_retap.py from the patch written by hand for the layout of commit
# 9b65616 (eco/frozen-9b65616/slice_hand.v): each tap and load of that layout's synthesis is found by function in the
# frozen database, and the load pins that the changed bits take over are chosen so that the patch proves equal to the
# patched synthesis. The synthesis of that commit is made from git in a folder of its own.
ECO_RETAP_COMMIT = 9b65616
ECO_RETAP = $(CURDIR)/build/retap
ECO_RETAP_REFERENCE = $(ECO_RETAP)/old/work/results/asap7/dcr_slice/base/1_2_yosys.v

.PHONY: eco-retap
eco-retap: SHELL = /bin/bash
eco-retap: $(PATCHED_SYNTH)
	rm -rf $(ECO_RETAP)
	mkdir -p $(ECO_RETAP)/old
	git archive $(ECO_RETAP_COMMIT) | tar -x -C $(ECO_RETAP)/old
	$(MAKE) --no-print-directory -C $(ECO_RETAP)/old synth-slice WORK_HOME=$(ECO_RETAP)/old/work NUM_CORES=2 \
	  > $(ECO_RETAP)/synth.log 2>&1 || (tail -20 $(ECO_RETAP)/synth.log; exit 1)
	printf 'read_db %s\nwrite_verilog %s\n' $(FROZEN_DB) $(ECO_RETAP)/database.v > $(ECO_RETAP)/database.tcl
	openroad -no_init -no_splash -exit $(ECO_RETAP)/database.tcl > $(ECO_RETAP)/database.log 2>&1 \
	  || (tail -20 $(ECO_RETAP)/database.log; exit 1)
	/usr/bin/python3 scripts/eco_retap.py --source eco/frozen-$(ECO_RETAP_COMMIT)/slice_hand.v \
	  --reference $(ECO_RETAP_REFERENCE) --target $(ECO_RETAP)/database.v --patched $(PATCHED_SYNTH) \
	  --out $(ECO_RETAP)/slice_hand.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --map-liberty $(ECO_HAND_LIBERTY) \
	  | tee $(ECO_RETAP)/retap.log; exit $${PIPESTATUS[0]}
	cmp $(ECO_RETAP)/slice_hand.v eco/slice_hand.v && echo "eco-retap: eco/slice_hand.v as committed"

.PHONY: eco-slice-hand eco-slice-hand-proof eco-slice-hand-fault

eco-slice-hand: SHELL = /bin/bash
eco-slice-hand:
	rm -rf $(ECO_HAND)
	mkdir -p $(ECO_HAND) $(ECO_WORK)/eco
	printf 'read_db %s\nwrite_verilog %s\n' $(FROZEN_DB) $(ECO_HAND)/database.v > $(ECO_HAND)/database.tcl
	openroad -no_init -no_splash -exit $(ECO_HAND)/database.tcl > $(ECO_HAND)/database.log 2>&1 \
	  || (tail -20 $(ECO_HAND)/database.log; exit 1)
	ECO_FROZEN_DB=$(FROZEN_DB) ECO_DUMP=$(ECO_HAND)/frozen.tsv \
	  openroad -no_init -no_splash -exit flow/scripts/eco_dump.tcl > $(ECO_HAND)/dump.log 2>&1 \
	  || (tail -20 $(ECO_HAND)/dump.log; exit 1)
	echo '$(ECO_HAND_ABC)' > $(ECO_HAND)/map.abc
	yosys -q -l $(ECO_HAND)/map.log -p "$(call ECO_HAND_MAP,eco/slice_hand.v,$(ECO_HAND)/slice_hand.v)"
	$(ECO_HAND_PATCH) --source eco/slice_hand.v --mapped $(ECO_HAND)/slice_hand.v --out $(ECO_WORK)/eco/patch.tsv \
	  | tee $(ECO_HAND)/patch.log; exit $${PIPESTATUS[0]}

eco-slice-hand-proof: SHELL = /bin/bash
eco-slice-hand-proof: eco-slice-hand $(PATCHED_SYNTH)
	$(ECO_HAND_PROVE) --patch $(ECO_WORK)/eco/patch.tsv --out $(ECO_HAND)/proof | tee $(ECO_HAND)/proof.log; \
	  exit $${PIPESTATUS[0]}

# The proof must turn down a patch with one gate inverted, one with a load left on the frozen net and one that takes
# over a scan input, and the patch must stop on a tap that the database lacks
eco-slice-hand-fault: SHELL = /bin/bash
eco-slice-hand-fault: eco-slice-hand-proof
	rm -rf $(ECO_HAND)/fault
	mkdir -p $(ECO_HAND)/fault
	for case in inverted raw_load scan; do \
	  sed -f tests/cases/eco_hand_$$case.sed $(ECO_WORK)/eco/patch.tsv > $(ECO_HAND)/fault/$$case.tsv; \
	  ! cmp -s $(ECO_WORK)/eco/patch.tsv $(ECO_HAND)/fault/$$case.tsv \
	    || { echo "FAIL eco_hand_$$case: the case changes nothing"; exit 1; }; \
	  if $(ECO_HAND_PROVE) --patch $(ECO_HAND)/fault/$$case.tsv --out $(ECO_HAND)/fault/$$case \
	      > $(ECO_HAND)/fault/$$case.log 2>&1; then \
	    echo "FAIL eco_hand_$$case: the proof passed a wrong patch"; exit 1; \
	  fi; \
	  grep -q "points unproved" $(ECO_HAND)/fault/$$case.log || { tail -5 $(ECO_HAND)/fault/$$case.log; exit 1; }; \
	  echo "PASS eco_hand_$$case: $$(grep -o '[0-9]* points unproved' $(ECO_HAND)/fault/$$case.log)"; \
	done
	sed -f tests/cases/eco_hand_missing_tap.sed eco/slice_hand.v > $(ECO_HAND)/fault/missing_tap.v
	if $(ECO_HAND_PATCH) --source $(ECO_HAND)/fault/missing_tap.v --mapped $(ECO_HAND)/slice_hand.v \
	    --out $(ECO_HAND)/fault/missing_tap.tsv > $(ECO_HAND)/fault/missing_tap.log 2>&1; then \
	  echo "FAIL eco_hand_missing_tap: the patch took a net the database lacks"; exit 1; \
	fi
	grep "no driven net eco_no_such_net" $(ECO_HAND)/fault/missing_tap.log \
	  && echo "PASS eco_hand_missing_tap: the patch stops"

# the changed slice's [frozen] table for sign-off, with the cells that the change swept as its exception
.PHONY: eco-frozen-list
eco-frozen-list:
	/usr/bin/python3 scripts/eco_frozen_toml.py $(ECO_REPORTS)/eco_removed.txt signoff/dcr_slice-eco.frozen.toml
