# hand-off views, their check against flat timing, and the pin orders of the top's neighbours; included by the Makefile

# Each level's views come from its final database. The slice's models are written at the transitions that the top
# gives the slice's inputs, which a session of the top on the slice views that the top was built on measures. The
# top's models read the slice's models written just before them, which carry the slice's derates, and its constraints
# read the slice views that the top was built on. For the top after an ECO, point VIEWS_TOP_DB at its database and
# VIEWS_TOP_OUT at build/views/dcr_top_eco (and the slice's variables at the changed slice, if it changed).
VIEWS_DIR ?= build/views
VIEWS_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
VIEWS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
VIEWS_SLICE_GDS ?= $(dir $(VIEWS_SLICE_DB))6_final.gds
VIEWS_TOP_GDS ?= $(dir $(VIEWS_TOP_DB))6_final.gds
VIEWS_SLICE_LIB_DIR ?= $(SLICE_VIEWS)
VIEWS_SLICE_OUT ?= $(VIEWS_DIR)/dcr_slice
VIEWS_TOP_OUT ?= $(VIEWS_DIR)/dcr_top
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_OPENROAD = openroad -exit -no_init -threads 4
VIEWS_STA = sta -no_init -no_splash -threads 4 -exit

# one session into its log, which is shown when the session fails
# $(call views_session,LOG,SETTINGS,COMMAND)
views_session = FLOW_HOME=$(FLOW_HOME) $(2) $(3) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL views: see $(1)"; exit 1; }

# GDS, netlist, SPEF and LEF
# $(call views_layout,LEVEL,DB,GDS,OUT)
define views_layout
	test -s $(2) || { echo "FAIL views: no database $(2)"; exit 1; }
	test -s $(3) || { echo "FAIL views: no GDS $(3)"; exit 1; }
	mkdir -p $(4)
	install -m 644 $(3) $(4)/$(1).gds
	$(call views_session,$(4)/layout.log,DCR_VIEW_STEP=layout DCR_LEVEL=$(1) DCR_DB=$(2) DCR_OUT=$(4),$(VIEWS_OPENROAD) scripts/write_views.tcl)
endef

# one session a corner for the models and one a mode for the constraints
# $(call views_timing,LEVEL,DB,OUT)
define views_timing
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(3)/model_$(corner).log,DCR_VIEW_STEP=model DCR_LEVEL=$(1) DCR_DB=$(2) DCR_OUT=$(3) DCR_CORNER=$(corner) DCR_SLICE_LIBS=$(VIEWS_SLICE_OUT),$(VIEWS_OPENROAD) scripts/write_views.tcl)
	)
	$(foreach mode,$(VIEWS_MODES),$(call views_session,$(3)/sdc_$(mode).log,DCR_VIEW_STEP=sdc DCR_LEVEL=$(1) DCR_DB=$(2) DCR_OUT=$(3) DCR_MODE=$(mode) DCR_SLICE_LIBS=$(VIEWS_SLICE_LIB_DIR),$(VIEWS_OPENROAD) scripts/write_views.tcl)
	)
endef

# the transitions at the slice's inputs in the top, one session a corner
define views_context
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,$(VIEWS_SLICE_OUT)/context_$(corner).log,DCR_VIEW_STEP=context DCR_LEVEL=dcr_top DCR_DB=$(VIEWS_TOP_DB) DCR_OUT=$(VIEWS_TOP_OUT) DCR_CORNER=$(corner) DCR_SLICE_LIBS=$(VIEWS_SLICE_LIB_DIR) DCR_TRANSITIONS=$(VIEWS_SLICE_OUT)/dcr_slice_$(corner).transitions,$(VIEWS_OPENROAD) scripts/write_views.tcl)
	)
endef

.PHONY: views views-check views-check-fault views-derate-fault pin-orders pin-orders-check pin-orders-fault

views:
	$(call views_layout,dcr_slice,$(VIEWS_SLICE_DB),$(VIEWS_SLICE_GDS),$(VIEWS_SLICE_OUT))
	$(call views_layout,dcr_top,$(VIEWS_TOP_DB),$(VIEWS_TOP_GDS),$(VIEWS_TOP_OUT))
	$(views_context)
	$(call views_timing,dcr_slice,$(VIEWS_SLICE_DB),$(VIEWS_SLICE_OUT))
	$(call views_timing,dcr_top,$(VIEWS_TOP_DB),$(VIEWS_TOP_OUT))
	ls -l $(VIEWS_SLICE_OUT) $(VIEWS_TOP_OUT)

# The top's models against flat timing of both levels (netlists and SPEFs of the views above) at sample ports of
# every interface, one session a corner. A model arc may differ from flat by at most VIEWS_TOLERANCE ps, a little
# over the 4 to 6 ps by which a block's paths differ between its own run and the flat one.
VIEWS_TOLERANCE ?= 10
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_CHECK_PORTS = gw_valid gw_data[0] gw_data[105] gw_ready dc_valid dc_data[0] dc_data[105] dc_ready \
	alert_ready alert_valid alert_data[0] alert_data[127] s_axi_awvalid s_axi_wdata[0] s_axi_araddr[2] s_axi_bvalid \
	s_axi_rdata[0] s_axi_rdata[31] tod[0] tod[63] scan_en scan_in[0] scan_in[14] scan_in[19] scan_out[0] scan_out[14] \
	scan_out[19]
VIEWS_FLAT = DCR_TOP_NETLIST=$(VIEWS_TOP_OUT)/dcr_top.v DCR_TOP_SPEF=$(VIEWS_TOP_OUT)/dcr_top.spef \
	DCR_SLICE_NETLIST=$(VIEWS_SLICE_OUT)/dcr_slice.v DCR_SLICE_SPEF=$(VIEWS_SLICE_OUT)/dcr_slice.spef

views-check:
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) $(VIEWS_FLAT) DCR_CORNER=$$corner DCR_PORTS="$(VIEWS_CHECK_PORTS)" \
	    DCR_FIGURES=$(VIEWS_CHECK_DIR)/flat_$$corner.tsv $(VIEWS_STA) scripts/view_check.tcl > $(VIEWS_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/flat_$$corner.log; echo "FAIL view_check $$corner: flat session stopped" \
	         > $(VIEWS_CHECK_DIR)/$$corner.log; status=1; continue; }; \
	  /usr/bin/python3 scripts/view_check.py $(VIEWS_TOLERANCE) $(VIEWS_TOP_OUT)/dcr_top_$$corner.lib \
	    $(VIEWS_TOP_OUT)/dcr_top_$${corner}_early.lib $(VIEWS_CHECK_DIR)/flat_$$corner.tsv > $(VIEWS_CHECK_DIR)/$$corner.log 2>&1 \
	    || status=1; \
	done; \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(corner).log); \
	grep -h "^PASS view_check\|^FAIL view_check" $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK_DIR)/$(corner).log); \
	exit $$status

# the slow model with the clock-to-output arcs of one port moved 50 ps late, and the early model with them moved 50 ps
# early, against the figures of views-check, each of which must fail on that port; the port must meet the tolerance
# in the models as written, or the cases show nothing
VIEWS_FAULT_PORT = alert_data[0]
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/fault
views-check-fault:
	test -s $(VIEWS_CHECK_DIR)/flat_slow.tsv || { echo "FAIL view_check_fault: run make views-check first"; exit 1; }
	mkdir -p $(VIEWS_FAULT_DIR)/late $(VIEWS_FAULT_DIR)/early
	if grep -F "FAIL $(VIEWS_FAULT_PORT) slow output" $(VIEWS_CHECK_DIR)/slow.log; then \
	  echo "FAIL view_check_fault: $(VIEWS_FAULT_PORT) fails without the fault"; exit 1; \
	fi
	tclsh tests/cases/view_model_fault.tcl $(VIEWS_TOP_OUT)/dcr_top_slow.lib '$(VIEWS_FAULT_PORT)' rising_edge 50 \
	  $(VIEWS_FAULT_DIR)/late/dcr_top_slow.lib
	cp $(VIEWS_TOP_OUT)/dcr_top_slow_early.lib $(VIEWS_FAULT_DIR)/late/
	tclsh tests/cases/view_model_fault.tcl $(VIEWS_TOP_OUT)/dcr_top_slow_early.lib '$(VIEWS_FAULT_PORT)' rising_edge -50 \
	  $(VIEWS_FAULT_DIR)/early/dcr_top_slow_early.lib
	cp $(VIEWS_TOP_OUT)/dcr_top_slow.lib $(VIEWS_FAULT_DIR)/early/
	for case in late:max early:min; do \
	  name=$${case%%:*}; side=$${case##*:}; \
	  if /usr/bin/python3 scripts/view_check.py $(VIEWS_TOLERANCE) $(VIEWS_FAULT_DIR)/$$name/dcr_top_slow.lib \
	      $(VIEWS_FAULT_DIR)/$$name/dcr_top_slow_early.lib $(VIEWS_CHECK_DIR)/flat_slow.tsv > $(VIEWS_FAULT_DIR)/$$name/slow.log 2>&1; then \
	    echo "FAIL view_check_fault: an output arc 50 ps $$name passed"; exit 1; \
	  fi; \
	  grep -F "FAIL $(VIEWS_FAULT_PORT) slow output_$$side" $(VIEWS_FAULT_DIR)/$$name/slow.log \
	    && echo "PASS view_check_fault: the $$name arcs of $(VIEWS_FAULT_PORT) moved by 50 ps fail" || exit 1; \
	done

# the top's slow model from the slice views that the top was built on, which lack the slice's derates and must stop
# the session before the top's own derates are taken off them
VIEWS_DERATE_FAULT_DIR = $(VIEWS_CHECK_DIR)/fault/underated_slice
views-derate-fault:
	test -s $(VIEWS_TOP_OUT)/dcr_top.spef || { echo "FAIL view_derate_fault: run make views first"; exit 1; }
	mkdir -p $(VIEWS_DERATE_FAULT_DIR)
	ln -sf $(abspath $(VIEWS_TOP_OUT))/dcr_top.spef $(VIEWS_DERATE_FAULT_DIR)/dcr_top.spef
	if FLOW_HOME=$(FLOW_HOME) DCR_VIEW_STEP=model DCR_LEVEL=dcr_top DCR_DB=$(VIEWS_TOP_DB) \
	    DCR_OUT=$(VIEWS_DERATE_FAULT_DIR) DCR_CORNER=slow DCR_SLICE_LIBS=$(VIEWS_SLICE_LIB_DIR) \
	    $(VIEWS_OPENROAD) scripts/write_views.tcl \
	    > $(VIEWS_DERATE_FAULT_DIR)/model_slow.log 2>&1; then \
	  echo "FAIL view_derate_fault: a model was written on slice views without derates"; exit 1; \
	fi
	grep -F "lacks the slice's derates" $(VIEWS_DERATE_FAULT_DIR)/model_slow.log \
	  && echo "PASS view_derate_fault: slice views without derates are refused"

# signal pins along the edges that the order gateway (north) and the drop-copy session engine (south) abut
PIN_DB ?= $(TOP_RESULTS)/6_final.odb
PIN_DIR ?= doc/pins
PIN_CHECK_DIR ?= $(VIEWS_DIR)/pins
PIN_EDGES = north south

# $(call pin_session,DB,FOLDER,LOGS)
pin_session = test -s $(1) || { echo "FAIL pin_orders: no database $(1)"; exit 1; }; \
	mkdir -p $(2) $(3); \
	for edge in $(PIN_EDGES); do \
	  DCR_DB=$(1) DCR_EDGE=$$edge DCR_PINS=$(2)/$$edge.tsv $(VIEWS_OPENROAD) scripts/pin_order.tcl > $(3)/$$edge.log 2>&1 \
	    || { tail -5 $(3)/$$edge.log; echo "FAIL pin_orders: $$edge edge"; exit 1; }; \
	done

pin-orders:
	$(call pin_session,$(PIN_DB),$(PIN_DIR),$(VIEWS_DIR)/pins)

# $(call pin_compare,FOLDER)
pin_compare = status=0; \
	for edge in $(PIN_EDGES); do \
	  diff -u $(PIN_DIR)/$$edge.tsv $(1)/$$edge.tsv > $(1)/$$edge.diff \
	    && echo "PASS pin_orders $$edge: $$(($$(wc -l < $(1)/$$edge.tsv) - 2)) pins as committed" \
	    || { head -20 $(1)/$$edge.diff; echo "FAIL pin_orders $$edge: differs from $(PIN_DIR)/$$edge.tsv"; status=1; }; \
	done; \
	exit $$status

# the pin orders of a given database against the committed ones
pin-orders-check:
	$(call pin_session,$(PIN_DB),$(PIN_CHECK_DIR),$(PIN_CHECK_DIR))
	$(call pin_compare,$(PIN_CHECK_DIR))

# the same on a copy of the database with one gateway pin moved east by two tracks, which must fail
PIN_FAULT_DIR = $(PIN_CHECK_DIR)/fault
pin-orders-fault:
	mkdir -p $(PIN_FAULT_DIR)
	DCR_DB=$(PIN_DB) DCR_BAD_DB=$(PIN_FAULT_DIR)/moved_pin.odb $(VIEWS_OPENROAD) tests/cases/pin_order_fault.tcl \
	  > $(PIN_FAULT_DIR)/moved_pin.log 2>&1 || { tail -5 $(PIN_FAULT_DIR)/moved_pin.log; exit 1; }
	if ( $(call pin_session,$(PIN_FAULT_DIR)/moved_pin.odb,$(PIN_FAULT_DIR),$(PIN_FAULT_DIR)); \
	    $(call pin_compare,$(PIN_FAULT_DIR)) ) > $(PIN_FAULT_DIR)/check.log 2>&1; then \
	  echo "FAIL pin_orders_fault: a moved pin passed"; exit 1; \
	fi
	pin=$$(sed -n 's/^pin_order_fault: \(.*\) moved$$/\1/p' $(PIN_FAULT_DIR)/moved_pin.log); \
	  test -n "$$pin" && grep -F "FAIL pin_orders north" $(PIN_FAULT_DIR)/check.log \
	  && grep -F -- "+$$pin" $(PIN_FAULT_DIR)/north.diff && echo "PASS pin_orders_fault: $$pin moved is found"
