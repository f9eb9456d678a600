# verification targets, included by the Makefile

PYTHON ?= /usr/bin/python3
RTL_TOP_FILES = rtl/dcr_pkg.sv $(filter-out rtl/dcr_pkg.sv,$(wildcard rtl/dcr_*.sv)) $(wildcard rtl/macros/*.v)

.PHONY: model test-model xcheck bench mutants ci

# Murphi models, outside CI
model:
	bash model/run_models.sh

# reference model tests
test-model:
	$(PYTHON) -m pytest -q tests

# four-state run in Icarus: no unknown control output after reset
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/rtl.vvp -I rtl $(RTL_TOP_FILES) tb/dcr_xcheck_tb.sv -s dcr_xcheck_tb 2> build/xcheck/compile.log || (cat build/xcheck/compile.log; exit 1)
	vvp -n build/xcheck/rtl.vvp | tee build/xcheck/run.log
	grep -q "^XCHECK PASS" build/xcheck/run.log

# signoff's lock, design, bench and coverage checks at both levels, side by side
bench:
	$(MAKE) --no-print-directory -k -j 4 ci-bench-slice ci-bench-top ci-coverage-slice ci-coverage-top

# mutants of both levels, side by side
mutants:
	$(MAKE) --no-print-directory -k -j 2 ci-mutants-slice ci-mutants-top

# The aging sweep's directed runs, on a bench build of their own, since signoff's bench takes at most twelve runs.
# This build alone compiles the visit monitor, which reads the scanners inside the slices. Each run must end in
# BENCH PASS. A sweep over 2,048 cycles fails every run but hot_slice, retune and dense_aging, which only print their
# figures. A gap over 2,048 cycles between two visits of one bucket fails the same runs (workload and aging claim it
# only with +visit_claim=1, since signoff's bench runs them without the monitor).
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
SWEEP_DIR ?= build/sweep
SWEEP_JOBS ?= 2
SWEEP_RUNS = +test=sweep_load +seed=1,+test=sweep_load +seed=2,\
	+test=sweep_load +seed=3,+test=sweep_load +seed=4,+test=sweep_runs +seed=1,\
	+test=dense_aging +seed=1,+test=sweep_full +seed=1,+test=sweep_full +seed=2,\
	+test=hot_slice +seed=1,+test=retune +seed=1,+test=workload +seed=1 +visit_claim=1,+test=aging +seed=5 +visit_claim=1

# The sweep cases held to the time between two visits of each bucket as well as to the sweep, with the orders turning
# old at other points of the scanner's round. It takes about half an hour on one thread, so it is not part of CI. An
# idle scanner comes round in about 512 cycles, so later phases would find it at the same buckets.
SWEEP_PHASES = 0 64 128 192 256 320 384 448
# further sweep cases, as TEST.SEED, at phase 0
SWEEP_PHASE_CASES = sweep_load.4 sweep_full.1 sweep_full.2

.PHONY: sweep sweep-phase
$(SWEEP_DIR)/obj/bench: $(RTL_TOP_FILES) tb/dcr_top_tb.sv tb/dcr_visit_monitor.sv designs/dcr_top.json
	rm -rf $(SWEEP_DIR)/obj
	mkdir -p $(SWEEP_DIR)
	files="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/dcr_top.json)" && \
	  $(BENCH_VERILATOR) -j $(SWEEP_JOBS) +define+VISIT_MONITOR --Mdir $(SWEEP_DIR)/obj -o bench --top-module dcr_top_tb -Irtl \
	  rtl/macros/*.v $$files tb/dcr_visit_monitor.sv > $(SWEEP_DIR)/build.log 2>&1 || { tail -30 $(SWEEP_DIR)/build.log; exit 1; }

# $(call sweep_run,PLUSARGS,LOG): one run into its log, then its verdict and figures
sweep_run = $(SWEEP_DIR)/obj/bench $(1) > $(2) 2>&1; \
	if grep -q "^BENCH PASS" $(2); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	echo "$$verdict sweep $(1): $$(grep -h '^FIGURE' $(2) | cut -d' ' -f2- | tr '\n' ' ')"

sweep: $(SWEEP_DIR)/obj/bench
	status=0; index=0; \
	for run in $$(echo "$(SWEEP_RUNS)" | tr ' ,' '@ '); do \
	  index=$$((index + 1)); plusargs=$$(echo $$run | tr '@' ' '); \
	  $(call sweep_run,$$plusargs,$(SWEEP_DIR)/run$$index.log); \
	done; \
	exit $$status

sweep-phase: $(SWEEP_DIR)/obj/bench
	status=0; \
	for phase in $(SWEEP_PHASES); do \
	  for test in sweep_load sweep_runs; do \
	    $(call sweep_run,+test=$$test +seed=1 +phase=$$phase,$(SWEEP_DIR)/$$test.1.$$phase.log); \
	  done; \
	done; \
	for case in $(SWEEP_PHASE_CASES); do \
	  $(call sweep_run,+test=$${case%.*} +seed=$${case#*.} +phase=0,$(SWEEP_DIR)/$$case.0.log); \
	done; \
	exit $$status

# The test command. Its parts run side by side, each into build/ci/PART.log with a fixed number of threads, about
# twelve at a time. The target fails at the end if any part failed or did not run.
CI_PARTS = model xcheck proofs proofs-fault bench-slice bench-top coverage-slice coverage-top mutants-slice mutants-top sweep \
	slice-global slice-placed slice-views top-synth flow-check floorplan early-slice early-top eco
CI_STATUS = $(patsubst %,build/ci/%.status,$(CI_PARTS))

ci:
	mkdir -p build/ci
	rm -f $(CI_STATUS)
	status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS)) || status=1; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  line=$$(cat build/ci/$$part.status 2>/dev/null || echo "FAIL $$part: not run"); \
	  echo "$$line"; \
	  case "$$line" in PASS*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# one part into its log, then its verdict and time; a failed part prints the end of its log
.PHONY: $(addprefix ci-,$(CI_PARTS))
$(addprefix ci-,$(CI_PARTS)): ci-%:
	@mkdir -p build/ci
	@start=$$(date +%s); \
	if ( $(CI_COMMAND_$*) ) > build/ci/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $* in $$(($$(date +%s) - start)) s, build/ci/$*.log" | tee build/ci/$*.status; \
	[ $$verdict = PASS ] || { tail -n 40 build/ci/$*.log; exit 1; }

# A level's coverage runs apart from its bench, since each compiles the testbench for about a quarter of an hour.
# The mutants compile theirs too, and get more threads for the runs and proofs that follow.
CI_COMMAND_model = $(PYTHON) -m pytest -q tests
CI_COMMAND_xcheck = $(MAKE) -j1 --no-print-directory xcheck
CI_COMMAND_proofs = $(MAKE) -j1 --no-print-directory proofs
CI_COMMAND_proofs-fault = $(MAKE) -j1 --no-print-directory proofs-fault
CI_COMMAND_sweep = $(MAKE) -j1 --no-print-directory sweep
CI_COMMAND_bench-slice = signoff run signoff/dcr_slice.toml --only lock,design,bench --out build/signoff/bench_slice -j 1
CI_COMMAND_bench-top = signoff run signoff/dcr_top.toml --only lock,design,bench --out build/signoff/bench_top -j 1
CI_COMMAND_coverage-slice = signoff run signoff/dcr_slice.toml --only coverage --out build/signoff/coverage_slice -j 1
CI_COMMAND_coverage-top = signoff run signoff/dcr_top.toml --only coverage --out build/signoff/coverage_top -j 1
CI_COMMAND_mutants-slice = signoff run signoff/dcr_slice.toml --only mutants --out build/signoff/mutants_slice -j 2
CI_COMMAND_mutants-top = signoff run signoff/dcr_top.toml --only mutants --out build/signoff/mutants_top -j 6
# the change's patches, its model tests and lint, then the bench with its directed run on the patched RTL
CI_COMMAND_eco = $(MAKE) -j1 --no-print-directory eco-src-fault eco-test-model eco-lint && \
	signoff run signoff/dcr_top-eco.toml --only design,bench --out build/signoff/bench_top_eco -j 1

# The slice goes through global placement on four threads. Its checks then run on the detailed placement, and the
# views for the top's synthesis are written from the global one beside it, on two threads each. Flow steps run with
# -j1, because the flow's makefile builds a netlist and its constraints in one rule, which a parallel make would
# start twice.
CI_COMMAND_slice-global = $(MAKE) -j1 --no-print-directory slice-3_3_place_gp NUM_CORES=4
CI_COMMAND_slice-placed = $(MAKE) -j1 --no-print-directory place-slice NUM_CORES=2
CI_COMMAND_slice-views = $(MAKE) -j1 --no-print-directory $(SLICE_VIEWS)/dcr_slice.lef SLICE_VIEW_SOURCE=3_3_place_gp NUM_CORES=2
CI_COMMAND_top-synth = $(MAKE) -j1 --no-print-directory top-synth NUM_CORES=2
CI_COMMAND_flow-check = $(MAKE) -j1 --no-print-directory ci-flow NUM_CORES=2
CI_COMMAND_floorplan = $(MAKE) -j1 --no-print-directory check-floorplan
CI_COMMAND_early-slice = signoff run signoff/dcr_slice.toml --early $(SLICE_PLACED) --out build/signoff/early_slice -j 1
CI_COMMAND_early-top = signoff run signoff/dcr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top -j 1

ci-slice-placed ci-slice-views: ci-slice-global
ci-top-synth: ci-slice-views
ci-flow-check ci-floorplan ci-early-slice: ci-slice-placed
ci-early-top: ci-top-synth

# floorplan rules on the placed slice, and once on a slice with a turned way SRAM, which must fail
FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_floorplan.tcl
SLICE_PLACED = build/flow/results/asap7/dcr_slice/base/3_place.odb
TOP_PLACED = build/flow/results/asap7/dcr_top/base/3_place.odb

.PHONY: check-floorplan check-floorplan-top
check-floorplan:
	mkdir -p build/ci
	DCR_LEVEL=dcr_slice DCR_DB=$(SLICE_PLACED) DCR_CONFIG=flow/dcr_slice/config.mk $(FLOORPLAN_CHECK)
	DCR_DB=$(SLICE_PLACED) DCR_BAD_DB=build/ci/bad_slice.odb openroad -exit -no_init tests/cases/floorplan_fault.tcl > build/ci/floorplan_fault.log 2>&1
	if DCR_LEVEL=dcr_slice DCR_DB=build/ci/bad_slice.odb DCR_CONFIG=flow/dcr_slice/config.mk $(FLOORPLAN_CHECK) > build/ci/floorplan_bad.log 2>&1; then \
	  echo "FAIL the floorplan check passed a turned way SRAM"; exit 1; \
	else grep "^FAIL macro_orientation" build/ci/floorplan_bad.log; fi

check-floorplan-top:
	DCR_LEVEL=dcr_top DCR_DB=$(TOP_PLACED) DCR_CONFIG=flow/dcr_top/config.mk $(FLOORPLAN_CHECK)

# layout pictures of the routed levels, for the documents
SLICE_FINAL ?= build/flow/results/asap7/dcr_slice/base/6_final.odb
TOP_FINAL ?= build/flow/results/asap7/dcr_top/base/6_final.odb

.PHONY: pictures
pictures:
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DCR_DB=$(SLICE_FINAL) DCR_PNG=doc/images/dcr_slice_routed.png openroad -exit -no_init scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DCR_DB=$(TOP_FINAL) DCR_PNG=doc/images/dcr_top_routed.png openroad -exit -no_init scripts/layout_picture.tcl

# signoff's early run of each level: the slice on its placed database, the top on its netlist
.PHONY: ci-early
ci-early: ci-early-slice ci-early-top

# scan shift through every chain of the placed slice, outside CI
SCAN_CHAINS = $(SLICE_RESULTS)/scan_chains.tsv
SCAN_DB ?= $(SLICE_RESULTS)/3_place.odb
SCAN_DIR ?= build/scan/shift
SCAN_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = rtl/macros/fakeram_256x128.v $(SCAN_CELLS)/empty.v $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: scan-shift-slice scan-shift-slice-fault
# every flavour shares the RVT models, which have the same function
scan-shift-slice:
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/run.log
	DCR_DB=$(SCAN_DB) DCR_NETLIST=$(SCAN_DIR)/dcr_slice.v openroad -exit -no_init scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || (cat $(SCAN_DIR)/netlist.log; exit 1)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_DIR)/dcr_slice.v > $(SCAN_DIR)/dcr_slice_rvt.v
	iverilog -g2012 -I tb -o $(SCAN_DIR)/shift.vvp -s dcr_scan_tb tb/dcr_scan_tb.sv $(SCAN_DIR)/dcr_slice_rvt.v $(SCAN_MODELS) 2> $(SCAN_DIR)/compile.log || (cat $(SCAN_DIR)/compile.log; exit 1)
	vvp -n $(SCAN_DIR)/shift.vvp $$(awk -F'\t' 'NR > 1 {n[$$1]++} END {for (c in n) printf "+length%d=%d +invert%d=%d ", c, n[c], c, n[c] % 2}' $(SCAN_CHAINS)) | tee $(SCAN_DIR)/run.log
	grep -q "^[0-9]* passed, 0 failed$$" $(SCAN_DIR)/run.log

# the same on a copy with two scan inputs exchanged, which must fail
scan-shift-slice-fault:
	mkdir -p build/scan/fault
	DCR_DB=$(SCAN_DB) DCR_CHAINS=$(SCAN_CHAINS) DCR_BAD_DB=build/scan/fault/bad_slice.odb openroad -exit -no_init tests/cases/scan_fault.tcl > build/scan/fault/fault.log 2>&1 || (cat build/scan/fault/fault.log; exit 1)
	if $(MAKE) --no-print-directory scan-shift-slice SCAN_DB=build/scan/fault/bad_slice.odb SCAN_DIR=build/scan/fault > build/scan/fault/shift.log 2>&1; then \
	  cat build/scan/fault/shift.log; echo "FAIL the shift simulation passed two exchanged scan inputs"; exit 1; \
	else grep "^chain" build/scan/fault/run.log && grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" build/scan/fault/run.log; fi

# scan shift through all twenty chains of the placed top, with the slice netlist from SCAN_DB, outside CI
TOP_SCAN_RESULTS ?= $(TOP_RESULTS)
TOP_SCAN_DB ?= $(TOP_SCAN_RESULTS)/3_place.odb
TOP_SCAN_CHAINS = $(TOP_SCAN_RESULTS)/scan_chains.tsv
TOP_SCAN_DIR ?= build/scan/top_shift
TOP_SCAN_MODELS = $(wildcard rtl/macros/*.v) $(SCAN_CELLS)/empty.v $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: scan-shift-top scan-shift-top-fault
# chain 4i+j of the top is chain j of slice i
scan-shift-top:
	mkdir -p $(TOP_SCAN_DIR)
	rm -f $(TOP_SCAN_DIR)/run.log
	DCR_DB=$(SCAN_DB) DCR_NETLIST=$(TOP_SCAN_DIR)/dcr_slice.v openroad -exit -no_init scripts/scan_netlist.tcl > $(TOP_SCAN_DIR)/netlist.log 2>&1 || (cat $(TOP_SCAN_DIR)/netlist.log; exit 1)
	DCR_DB=$(TOP_SCAN_DB) DCR_NETLIST=$(TOP_SCAN_DIR)/dcr_top.v openroad -exit -no_init scripts/scan_netlist.tcl >> $(TOP_SCAN_DIR)/netlist.log 2>&1 || (cat $(TOP_SCAN_DIR)/netlist.log; exit 1)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(TOP_SCAN_DIR)/dcr_slice.v $(TOP_SCAN_DIR)/dcr_top.v > $(TOP_SCAN_DIR)/dcr_top_rvt.v
	iverilog -g2012 -I tb -o $(TOP_SCAN_DIR)/shift.vvp -s dcr_top_scan_tb tb/dcr_top_scan_tb.sv $(TOP_SCAN_DIR)/dcr_top_rvt.v $(TOP_SCAN_MODELS) 2> $(TOP_SCAN_DIR)/compile.log || (cat $(TOP_SCAN_DIR)/compile.log; exit 1)
	vvp -n $(TOP_SCAN_DIR)/shift.vvp $$(awk -F'\t' 'FNR == 1 {file++; next} file == 1 {slice[$$1]++} file == 2 {top[$$1]++} \
	  END {for (c in slice) for (s = 0; s < 4; s++) top[4 * s + c] = slice[c]; \
	  for (c in top) printf "+length%d=%d +invert%d=%d ", c, top[c], c, top[c] % 2}' $(SCAN_CHAINS) $(TOP_SCAN_CHAINS)) | tee $(TOP_SCAN_DIR)/run.log
	grep -q "^20 passed, 0 failed$$" $(TOP_SCAN_DIR)/run.log

# the same on a copy with the scan inputs of two top flops exchanged, which must fail
TOP_SCAN_FAULT_DIR ?= build/scan/top_fault
scan-shift-top-fault:
	mkdir -p $(TOP_SCAN_FAULT_DIR)
	DCR_DB=$(TOP_SCAN_DB) DCR_CHAINS=$(TOP_SCAN_CHAINS) DCR_BAD_DB=$(TOP_SCAN_FAULT_DIR)/bad_top.odb openroad -exit -no_init tests/cases/scan_fault_top.tcl > $(TOP_SCAN_FAULT_DIR)/fault.log 2>&1 || (cat $(TOP_SCAN_FAULT_DIR)/fault.log; exit 1)
	if $(MAKE) --no-print-directory scan-shift-top TOP_SCAN_DB=$(TOP_SCAN_FAULT_DIR)/bad_top.odb TOP_SCAN_DIR=$(TOP_SCAN_FAULT_DIR) > $(TOP_SCAN_FAULT_DIR)/shift.log 2>&1; then \
	  cat $(TOP_SCAN_FAULT_DIR)/shift.log; echo "FAIL the shift simulation passed two exchanged scan inputs"; exit 1; \
	else grep "^chain" $(TOP_SCAN_FAULT_DIR)/run.log && grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(TOP_SCAN_FAULT_DIR)/run.log; fi
