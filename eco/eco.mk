# cancel-on-disconnect change, applied as patches to a copy of the frozen sources

PYTHON ?= /usr/bin/python3
ECO_DIR ?= eco
ECO_SRC ?= build/eco/src
ECO_FAULT ?= build/eco/fault
ECO_COPIED = rtl tb model tests doc designs

# applied in this order, each one only if its file exists
ECO_PATCHES = doc rtl model tb murphi

ECO_FILES = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

.PHONY: eco-src eco-src-fault eco-test-model eco-lint

# A patch file outside the list stops the target, so a new patch is never left out silently
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_DIR)/*.patch; do \
	  [ -e "$$file" ] || continue; \
	  case " $(ECO_PATCHES) " in *" $$(basename $$file .patch) "*) ;; \
	    *) echo "eco-src: $$file is not in ECO_PATCHES"; exit 1;; esac; \
	done
	for name in $(ECO_PATCHES); do \
	  [ -f $(ECO_DIR)/$$name.patch ] || continue; \
	  echo "eco-src: applying $(ECO_DIR)/$$name.patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(ECO_DIR)/$$name.patch || { echo "eco-src: $(ECO_DIR)/$$name.patch does not apply"; exit 1; }; \
	done

# the patches once more with one context line of the RTL patch changed, which must stop
eco-src-fault:
	rm -rf $(ECO_FAULT)
	mkdir -p $(ECO_FAULT)/patches
	cp $(ECO_DIR)/*.patch $(ECO_FAULT)/patches/
	sed -i '0,/^ .*assign known = is_new | is_ack | is_partial | is_fill | is_cancel | is_reject;/s//   assign known = is_new | is_ack;/' \
	  $(ECO_FAULT)/patches/rtl.patch
	! cmp -s $(ECO_DIR)/rtl.patch $(ECO_FAULT)/patches/rtl.patch
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-src ECO_DIR=$(ECO_FAULT)/patches \
	    ECO_SRC=$(ECO_FAULT)/src > $(ECO_FAULT)/eco-src.log 2>&1; then \
	  echo "FAIL eco_src_fault: a patch that does not apply was taken"; exit 1; \
	fi
	grep "eco-src: $(ECO_FAULT)/patches/rtl.patch does not apply" $(ECO_FAULT)/eco-src.log
	@echo "PASS eco_src_fault: eco-src stops on a patch that does not apply"

eco-test-model: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

# Package constants that a level leaves unused are waived, as every level reads the whole package
eco-lint: eco-src
	cd $(ECO_SRC) && for top in dcr_slice dcr_top; do \
	  files="$$($(ECO_FILES) designs/$$top.json)" && [ -n "$$files" ] || exit 1; \
	  echo "eco-lint: $$top"; \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/macros/*.v $$files --top-module $$top || exit 1; \
	  yosys -q -p "read_slang $$files rtl/macros/*.v --top $$top; hierarchy -check -top $$top" || exit 1; \
	done
