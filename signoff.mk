# own reports beside signoff, each with a fault case that must fail; included by the Makefile

# Each level's netlist and SPEF are written from its 6_final.odb, the database that signoff reads, and the SPEF is
# extracted with the platform's one rule set, which serves both corners. OWN_SLICE_NETLIST, OWN_SLICE_SPEF,
# OWN_TOP_NETLIST and OWN_TOP_SPEF take others, such as the flow's 6_final.v and 6_final.spef.
# OWN_LEVEL=dcr_slice runs the reports on the slice alone, before the top is routed.
# OWN_STAGE=place is for development only: placed databases, parasitics estimated from placement, ideal clocks.
OWN_STAGE ?= final
OWN_LEVEL ?= dcr_top
OWN_SLICE_RESULTS ?= $(or $(SLICE_RESULTS),build/flow/results/asap7/dcr_slice/base)
OWN_TOP_RESULTS ?= $(or $(TOP_RESULTS),build/flow/results/asap7/dcr_top/base)
ifeq ($(OWN_STAGE),place)
OWN_DIR ?= build/own/place
OWN_SLICE_DB ?= $(OWN_SLICE_RESULTS)/3_place.odb
OWN_TOP_DB ?= $(OWN_TOP_RESULTS)/3_place.odb
OWN_PARASITICS = placement
OWN_CLOCKS = ideal
else
OWN_DIR ?= build/own
OWN_SLICE_DB ?= $(OWN_SLICE_RESULTS)/6_final.odb
OWN_TOP_DB ?= $(OWN_TOP_RESULTS)/6_final.odb
OWN_PARASITICS = extract
OWN_CLOCKS = propagated
endif
OWN_SLICE_NETLIST ?= $(OWN_DIR)/dcr_slice/netlist.v
OWN_SLICE_SPEF ?= $(OWN_DIR)/dcr_slice/parasitics.spef
OWN_TOP_NETLIST ?= $(OWN_DIR)/dcr_top/netlist.v
OWN_TOP_SPEF ?= $(OWN_DIR)/dcr_top/parasitics.spef
OWN_SLICE_VIEW ?= build/dcr_slice/dcr_slice_slow.lib
# the top's hand-off constraints, whose budgets flat timing of the built top reads (make views writes them)
OWN_TOP_SDC_DIR ?= $(VIEWS_TOP_OUT)
OWN_SLICE_SDC_DIR ?= $(VIEWS_SLICE_OUT)

OWN_TOP_LEVEL = $(filter dcr_top,$(OWN_LEVEL))
OWN_INPUTS = $(OWN_SLICE_NETLIST) $(OWN_SLICE_SPEF) $(if $(OWN_TOP_LEVEL),$(OWN_TOP_NETLIST) $(OWN_TOP_SPEF))
OWN_LEVEL_DB = $(if $(OWN_TOP_LEVEL),$(OWN_TOP_DB),$(OWN_SLICE_DB))
OWN_OPENROAD = openroad -exit -no_init -threads 4
OWN_STA = sta -no_init -no_splash -threads 4 -exit
OWN_ENV = FLOW_HOME=$(FLOW_HOME) DCR_LEVEL=$(OWN_LEVEL) DCR_CLOCKS=$(OWN_CLOCKS) \
	DCR_SLICE_NETLIST=$(OWN_SLICE_NETLIST) DCR_SLICE_SPEF=$(OWN_SLICE_SPEF) \
	DCR_TOP_NETLIST=$(OWN_TOP_NETLIST) DCR_TOP_SPEF=$(OWN_TOP_SPEF) DCR_TOP_SDC_DIR=$(OWN_TOP_SDC_DIR)

# one session into its log; a session that stops without a verdict gets a FAIL line of its own
# $(call own_session,LOG,COMMAND)
own_session = $(2) > $(1) 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && ! grep -q "^FAIL" $(1); then echo "FAIL stopped with exit code $$code, see $(1)" >> $(1); fi; \
	[ $$code -eq 0 ] || status=1

# the PASS and FAIL lines of the logs, then the target's verdict
# $(call own_summary,NAME,LOGS)
own_summary = grep -h "^PASS\|^FAIL" $(2) > $(OWN_DIR)/$(1).summary; \
	if [ $$status -eq 0 ]; then echo "PASS $(1)" >> $(OWN_DIR)/$(1).summary; else echo "FAIL $(1)" >> $(OWN_DIR)/$(1).summary; fi; \
	cat $(OWN_DIR)/$(1).summary; exit $$status

# netlists and parasitics
$(OWN_DIR)/dcr_slice/netlist.v $(OWN_DIR)/dcr_slice/parasitics.spef &: $(OWN_SLICE_DB) scripts/write_parasitics.tcl
	mkdir -p $(OWN_DIR)/dcr_slice
	FLOW_HOME=$(FLOW_HOME) DCR_DB=$< DCR_PARASITICS=$(OWN_PARASITICS) DCR_NETLIST=$(OWN_DIR)/dcr_slice/netlist.v \
	  DCR_SPEF=$(OWN_DIR)/dcr_slice/parasitics.spef $(OWN_OPENROAD) scripts/write_parasitics.tcl > $(OWN_DIR)/dcr_slice/write.log 2>&1 \
	  || (tail -20 $(OWN_DIR)/dcr_slice/write.log; exit 1)

$(OWN_DIR)/dcr_top/netlist.v $(OWN_DIR)/dcr_top/parasitics.spef &: $(OWN_TOP_DB) scripts/write_parasitics.tcl
	mkdir -p $(OWN_DIR)/dcr_top
	FLOW_HOME=$(FLOW_HOME) DCR_DB=$< DCR_PARASITICS=$(OWN_PARASITICS) DCR_VIEWS=$(OWN_SLICE_VIEW) \
	  DCR_NETLIST=$(OWN_DIR)/dcr_top/netlist.v DCR_SPEF=$(OWN_DIR)/dcr_top/parasitics.spef \
	  $(OWN_OPENROAD) scripts/write_parasitics.tcl > $(OWN_DIR)/dcr_top/write.log 2>&1 \
	  || (tail -20 $(OWN_DIR)/dcr_top/write.log; exit 1)

.PHONY: own-flat-timing own-flat-timing-fault own-clocks own-clocks-fault own-physical own-physical-fault

# flat timing, one session a mode and corner
own-flat-timing: $(OWN_INPUTS)
	mkdir -p $(OWN_DIR)/flat_timing
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call own_session,$(OWN_DIR)/flat_timing/$${mode}_$${corner}.log,$(OWN_ENV) DCR_MODE=$$mode DCR_CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl); \
	  done; \
	done; \
	$(call own_summary,flat_timing,$(OWN_DIR)/flat_timing/*.log)

# the same with every capacitance of the slice twenty times too large, which must fail setup, and with the top's port
# budgets counted from a register inside a slice, which must fail the budgets check
own-flat-timing-fault: $(OWN_INPUTS)
	mkdir -p $(OWN_DIR)/fault/reference
	tclsh tests/cases/flat_timing_fault.tcl $(OWN_SLICE_SPEF) $(OWN_DIR)/fault/heavy_slice.spef
	status=0; \
	$(call own_session,$(OWN_DIR)/fault/flat_timing.log,$(OWN_ENV) DCR_SLICE_SPEF=$(OWN_DIR)/fault/heavy_slice.spef DCR_MODE=func DCR_CORNER=slow $(OWN_STA) scripts/flat_timing.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL setup" $(OWN_DIR)/fault/flat_timing.log; then \
	  echo "FAIL flat_timing_fault: no setup failure on a slice with twenty times its capacitance" | tee $(OWN_DIR)/flat_timing_fault.summary; exit 1; \
	fi; \
	(grep "^FAIL setup" $(OWN_DIR)/fault/flat_timing.log; echo "PASS flat_timing_fault: the heavy slice fails setup") | tee $(OWN_DIR)/flat_timing_fault.summary
	$(if $(OWN_TOP_LEVEL),tclsh tests/cases/flat_reference_fault.tcl $(OWN_TOP_SDC_DIR)/dcr_top_func.sdc $(OWN_SLICE_SDC_DIR)/dcr_slice_func.sdc \
	  $(OWN_TOP_NETLIST) $(OWN_DIR)/fault/reference/dcr_top_func.sdc || exit 1; \
	status=0; \
	$(call own_session,$(OWN_DIR)/fault/flat_reference.log,$(OWN_ENV) DCR_TOP_SDC_DIR=$(OWN_DIR)/fault/reference DCR_MODE=func DCR_CORNER=fast $(OWN_STA) scripts/flat_timing.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL budgets" $(OWN_DIR)/fault/flat_reference.log; then \
	  echo "FAIL flat_reference_fault: no budgets failure with the port budgets counted inside a slice" | tee -a $(OWN_DIR)/flat_timing_fault.summary; exit 1; \
	fi; \
	(grep "^FAIL budgets" $(OWN_DIR)/fault/flat_reference.log; echo "PASS flat_reference_fault: budgets counted inside a slice fail") | tee -a $(OWN_DIR)/flat_timing_fault.summary)

# clock insertion, skew and slew, one session a corner
own-clocks: $(OWN_INPUTS)
	mkdir -p $(OWN_DIR)/clocks
	status=0; \
	for corner in slow fast; do \
	  $(call own_session,$(OWN_DIR)/clocks/$${corner}.log,$(OWN_ENV) DCR_CORNER=$$corner $(OWN_STA) scripts/clock_report.tcl); \
	done; \
	$(call own_summary,clocks,$(OWN_DIR)/clocks/*.log)

# the same on a netlist in which a register behind an input port has lost its clock, which must fail
OWN_NETLIST_VARIABLE = $(if $(OWN_TOP_LEVEL),DCR_TOP_NETLIST,DCR_SLICE_NETLIST)
own-clocks-fault: $(OWN_INPUTS)
	mkdir -p $(OWN_DIR)/fault
	DCR_DB=$(OWN_LEVEL_DB) DCR_BAD_NETLIST=$(OWN_DIR)/fault/unclocked.v $(OWN_OPENROAD) tests/cases/clock_fault.tcl \
	  > $(OWN_DIR)/fault/unclocked.log 2>&1 || (cat $(OWN_DIR)/fault/unclocked.log; exit 1)
	status=0; \
	$(call own_session,$(OWN_DIR)/fault/clocks.log,$(OWN_ENV) $(OWN_NETLIST_VARIABLE)=$(OWN_DIR)/fault/unclocked.v DCR_CORNER=slow $(OWN_STA) scripts/clock_report.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL port_registers" $(OWN_DIR)/fault/clocks.log; then \
	  echo "FAIL clocks_fault: no failure for a port register without a clock" | tee $(OWN_DIR)/clocks_fault.summary; exit 1; \
	fi; \
	(grep "^FAIL port_registers" $(OWN_DIR)/fault/clocks.log; echo "PASS clocks_fault: the unclocked port register fails") | tee $(OWN_DIR)/clocks_fault.summary

# utilization, channels, aspect ratio and SLVT share of each level
own-physical:
	mkdir -p $(OWN_DIR)/physical
	status=0; \
	$(call own_session,$(OWN_DIR)/physical/dcr_slice.log,DCR_DB=$(OWN_SLICE_DB) $(OWN_OPENROAD) scripts/physical_report.tcl); \
	$(if $(OWN_TOP_LEVEL),$(call own_session,$(OWN_DIR)/physical/dcr_top.log,DCR_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/physical_report.tcl);) \
	$(call own_summary,physical,$(OWN_DIR)/physical/*.log)

# the same on a slice with a widened pair channel, which must fail
own-physical-fault:
	mkdir -p $(OWN_DIR)/fault
	DCR_DB=$(OWN_SLICE_DB) DCR_BAD_DB=$(OWN_DIR)/fault/wide_channel.odb $(OWN_OPENROAD) tests/cases/physical_fault.tcl \
	  > $(OWN_DIR)/fault/wide_channel.log 2>&1 || (cat $(OWN_DIR)/fault/wide_channel.log; exit 1)
	status=0; \
	$(call own_session,$(OWN_DIR)/fault/physical.log,DCR_DB=$(OWN_DIR)/fault/wide_channel.odb $(OWN_OPENROAD) scripts/physical_report.tcl); \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL pair_channels" $(OWN_DIR)/fault/physical.log; then \
	  echo "FAIL physical_fault: no failure for a pair channel of 20 um" | tee $(OWN_DIR)/physical_fault.summary; exit 1; \
	fi; \
	(grep "^FAIL pair_channels" $(OWN_DIR)/fault/physical.log; echo "PASS physical_fault: the widened pair channel fails") | tee $(OWN_DIR)/physical_fault.summary
