# corners: slow for synthesis and setup, fast for hold, typical only for timing views; macro views in all
export CORNER = WC
export CORNERS ?= slow fast
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLOW_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_VIEWS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYPICAL_VIEWS)

# synthesis
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_keep.tcl

# rtl files as the design descriptions list them
READ_FILES = /usr/bin/python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
DESIGN_FILES := $(shell $(READ_FILES) $(PROJECT_DIR)/designs/$(DESIGN_NAME).json)

# outline from the core's width and rows of 0.27 um
CORE_HEIGHT := $(shell echo "$(CORE_ROWS) * 0.27" | bc)
DIE_WIDTH := $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc)
DIE_HEIGHT := $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)

# timing views of a placed level, one corner a session
.PHONY: do-abstract
do-abstract:
	mkdir -p $(LOG_DIR)
	DCR_VIEW=1 $(OPENROAD_CMD) $(PROJECT_DIR)/flow/scripts/abstract.tcl 2>&1 | tee $(LOG_DIR)/abstract_$(CORNERS).log

# checks of a placed level
.PHONY: do-check
do-check:
	mkdir -p $(LOG_DIR)
	$(OPENROAD_CMD) $(or $(CHECK_TCL),$(PROJECT_DIR)/flow/scripts/check_place.tcl) 2>&1 | tee $(LOG_DIR)/check_$(CHECK_SOURCE).log

# the project's own hook scripts
export DCR_SCRIPTS = $(PROJECT_DIR)/flow/scripts
