# gate-level runs of the top's bench on the routed netlists, outside CI

GATE_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
GATE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
GATE_DIR ?= build/gate/frozen
# one Verilator build of the bench for the frozen sources and one for the change
GATE_BENCH_ROOT ?= build/gate/bench
GATE_BENCH_DIR = $(GATE_BENCH_ROOT)/$(if $(filter .,$(GATE_SRC)),frozen,change)
GATE_TIMEOUT ?= 7200
GATE_JOBS ?= 4
# the frozen sources, or the change's copy (ECO_SRC), which eco-src then writes first
GATE_SRC ?= .
# runs separated by commas
GATE_TESTS ?= +test=sequence +seed=6,+test=lifecycle +seed=3
# a sed script applied to both netlists, for the fault cases
GATE_EDIT ?=

GATE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_SEQ_MODEL = asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_MODELS = $(GATE_CELLS)/empty.v $(filter-out %/$(GATE_SEQ_MODEL),$(wildcard $(GATE_CELLS)/asap7sc7p5t_*_RVT_TT_*.v)) \
	$(GATE_DIR)/$(GATE_SEQ_MODEL)
GATE_MACROS = $(wildcard rtl/macros/*.v)
GATE_BENCH_FILES = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))'

.PHONY: gate-sim gate-sim-fault
# The bench cannot be compiled by Icarus (associative arrays, unpacked structs), so each run goes through the bench on
# the RTL in Verilator, whose ports at every clk edge are then replayed on the netlist in Icarus and compared.
# Every sequential cell gets 10 ps from clock to output, since the zero-delay clock tree reaches the flops in
# different delta cycles and a flop fed by one clocked earlier would take the new value. The timing-check gates of
# these models are dropped, as they only feed the ignored specify blocks and slow the run.
# The SRAM models on the netlist side start with every word at zero, as Verilator starts them in the RTL bench
# (+verilator+rand+reset left at 0). Unwritten words are otherwise unknown in Icarus, and the netlist's logic spreads
# an unknown that the RTL masks: in rebuild 8's changed top, a drop-copy session's first event reads its never written
# last sequence number while its seen bit is 0, and the SRAM's chip enable went unknown, then both ready outputs.
gate-sim:
	mkdir -p $(GATE_DIR) $(GATE_BENCH_DIR)
	test -f $(GATE_SLICE_DB) || { echo "FAIL gate: no slice database $(GATE_SLICE_DB)"; exit 1; }
	test -f $(GATE_TOP_DB) || { echo "FAIL gate: no top database $(GATE_TOP_DB)"; exit 1; }
	if [ "$(abspath $(GATE_SRC))" = "$(abspath $(ECO_SRC))" ]; then $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-src; fi

	# netlists
	DCR_DB=$(GATE_SLICE_DB) DCR_NETLIST=$(GATE_DIR)/dcr_slice.v openroad -exit -no_init scripts/scan_netlist.tcl > $(GATE_DIR)/netlist.log 2>&1 || (cat $(GATE_DIR)/netlist.log; exit 1)
	DCR_DB=$(GATE_TOP_DB) DCR_NETLIST=$(GATE_DIR)/dcr_top.v openroad -exit -no_init scripts/scan_netlist.tcl >> $(GATE_DIR)/netlist.log 2>&1 || (cat $(GATE_DIR)/netlist.log; exit 1)
	grep -q "^module dcr_slice" $(GATE_DIR)/dcr_slice.v && grep -q "^module dcr_top" $(GATE_DIR)/dcr_top.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(GATE_DIR)/dcr_slice.v $(GATE_DIR)/dcr_top.v > $(GATE_DIR)/dcr_top_rvt.v
	$(if $(GATE_EDIT),sed -i -E -f $(GATE_EDIT) $(GATE_DIR)/dcr_top_rvt.v)

	# netlist side
	sed -E -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
	  -e '/^\s*(and|or|not) \((adacond[0-9]+|int_twire_[0-9]+|[A-Za-z]+__bar),/d' \
	  $(GATE_CELLS)/$(GATE_SEQ_MODEL) > $(GATE_DIR)/$(GATE_SEQ_MODEL)
	grep -q "buf #0.01 (QN, int_fwire_IQN);" $(GATE_DIR)/$(GATE_SEQ_MODEL) && ! grep -qE "buf \((QN?), int_fwire" $(GATE_DIR)/$(GATE_SEQ_MODEL)
	mkdir -p $(GATE_DIR)/macros
	for file in $(GATE_MACROS); do \
	  sed -E 's/^(\s*)reg (\[[0-9]+:0\]) mem (\[0:([0-9]+)\]);/&\n\1integer gate_word;\n\1initial for (gate_word = 0; gate_word <= \4; gate_word = gate_word + 1) mem[gate_word] = 0;/' \
	    $$file > $(GATE_DIR)/macros/$$(basename $$file); \
	  grep -q "^ *initial for (gate_word = 0;" $(GATE_DIR)/macros/$$(basename $$file) || \
	    { echo "FAIL gate: $$file has no memory that the zero start matches"; exit 1; }; \
	done
	iverilog -g2012 -I scripts -o $(GATE_DIR)/replay.vvp -s gate_replay_tb scripts/gate_replay_tb.sv $(GATE_DIR)/dcr_top_rvt.v \
	  $(addprefix $(GATE_DIR)/macros/,$(notdir $(GATE_MACROS))) $(GATE_MODELS) > $(GATE_DIR)/compile.log 2>&1 || \
	  (grep -v "sorry: ifnone" $(GATE_DIR)/compile.log; exit 1)

	# RTL side, built again only when its sources change
	cd $(GATE_SRC) && files="$$($(GATE_BENCH_FILES) designs/dcr_top.json)" && [ -n "$$files" ] && \
	  cat $$files rtl/macros/*.v $(CURDIR)/scripts/gate_probe.sv $(CURDIR)/scripts/gate_ports.svh | md5sum > $(abspath $(GATE_BENCH_DIR))/sources.new && \
	  if ! cmp -s $(abspath $(GATE_BENCH_DIR))/sources.new $(abspath $(GATE_BENCH_DIR))/sources.md5 || [ ! -x $(abspath $(GATE_BENCH_DIR))/obj/bench ]; then \
	    rm -rf $(abspath $(GATE_BENCH_DIR))/obj; \
	    $(BENCH_VERILATOR) -j 4 \
	      --Mdir $(abspath $(GATE_BENCH_DIR))/obj -o bench --top-module dcr_top_tb -I$(CURDIR)/scripts -Irtl \
	      rtl/macros/*.v $$files $(CURDIR)/scripts/gate_probe.sv > $(abspath $(GATE_BENCH_DIR))/build.log 2>&1 || \
	      { tail -30 $(abspath $(GATE_BENCH_DIR))/build.log; exit 1; }; \
	    mv $(abspath $(GATE_BENCH_DIR))/sources.new $(abspath $(GATE_BENCH_DIR))/sources.md5; \
	  fi

	# runs, side by side
	echo "$(GATE_TESTS)" | tr ',' '\n' | sed '/^ *$$/d' | nl -w1 -s' ' | \
	  xargs -P $(GATE_JOBS) -L 1 sh -c 'scripts/gate_run.sh $(GATE_BENCH_DIR)/obj/bench $(GATE_DIR)/replay.vvp \
	    $(GATE_DIR)/run$$0 $(GATE_TIMEOUT) "$$@"' > $(GATE_DIR)/results.log; \
	  status=$$?; cat $(GATE_DIR)/results.log; \
	  test $$(grep -c "^PASS gate" $(GATE_DIR)/results.log) -eq $$(echo "$(GATE_TESTS)" | tr ',' '\n' | grep -c .) && [ $$status -eq 0 ]

# Two exchanged alert code bits, an undriven gw_ready, an unknown test and an SRAM model that the zero start does not
# match must each fail, and so must the frozen netlists under the change's directed run, since they lack the change
GATE_FAULT_DIR ?= build/gate/fault
gate-sim-fault:
	mkdir -p $(GATE_FAULT_DIR)
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-sim GATE_DIR=$(GATE_FAULT_DIR)/alert_code GATE_EDIT=tests/cases/gate_alert_code.sed \
	    GATE_TESTS="+test=sequence +seed=6" > $(GATE_FAULT_DIR)/alert_code.log 2>&1; then \
	  echo "FAIL gate_fault: gate-sim passed two exchanged alert code bits"; exit 1; \
	fi
	grep -m 3 "GATE ERROR .* alert_data is" $(GATE_FAULT_DIR)/alert_code/run1/gate.log
	echo "PASS gate_fault: gate-sim fails on two exchanged alert code bits"
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-sim GATE_DIR=$(GATE_FAULT_DIR)/ready_open \
	    GATE_EDIT=tests/cases/gate_ready_open.sed GATE_TESTS="+test=sequence +seed=6,+test=none" > $(GATE_FAULT_DIR)/ready_open.log 2>&1; then \
	  echo "FAIL gate_fault: gate-sim passed an undriven gw_ready and an unknown test"; exit 1; \
	fi
	grep -m 1 "GATE ERROR .* gw_ready is [0-9a-fxzXZ]* (unknown)" $(GATE_FAULT_DIR)/ready_open/run1/gate.log
	grep "^FAIL gate +test=none: the bench fails on the RTL" $(GATE_FAULT_DIR)/ready_open.log
	echo "PASS gate_fault: gate-sim fails on an undriven gw_ready and on a bench failure"
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-sim GATE_DIR=$(GATE_FAULT_DIR)/frozen_cod GATE_SRC=$(ECO_SRC) \
	    GATE_SLICE_DB=$(SLICE_RESULTS)/6_final.odb GATE_TOP_DB=$(TOP_RESULTS)/6_final.odb \
	    GATE_TESTS="+test=cod +seed=1" > $(GATE_FAULT_DIR)/frozen_cod.log 2>&1; then \
	  echo "FAIL gate_fault: the frozen netlists passed the change's directed run"; exit 1; \
	fi
	grep -m 3 "GATE ERROR" $(GATE_FAULT_DIR)/frozen_cod/run1/gate.log
	echo "PASS gate_fault: the frozen netlists fail the change's directed run"
	mkdir -p $(GATE_FAULT_DIR)/macro_form_model
	sed -f tests/cases/gate_macro_order.sed rtl/macros/fakeram7_64x28.v > $(GATE_FAULT_DIR)/macro_form_model/fakeram7_64x28.v
	! cmp -s rtl/macros/fakeram7_64x28.v $(GATE_FAULT_DIR)/macro_form_model/fakeram7_64x28.v
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-sim GATE_DIR=$(GATE_FAULT_DIR)/macro_form \
	    GATE_MACROS="$(GATE_FAULT_DIR)/macro_form_model/fakeram7_64x28.v rtl/macros/fakeram_256x128.v rtl/macros/fakeregfile_128x64.v" \
	    GATE_TESTS="+test=sequence +seed=6" > $(GATE_FAULT_DIR)/macro_form.log 2>&1; then \
	  echo "FAIL gate_fault: gate-sim ran with an SRAM model whose memory the zero start does not match"; exit 1; \
	fi
	grep "^FAIL gate: $(GATE_FAULT_DIR)/macro_form_model/fakeram7_64x28.v has no memory that the zero start matches" $(GATE_FAULT_DIR)/macro_form.log
	echo "PASS gate_fault: gate-sim stops on an SRAM model whose memory the zero start does not match"
