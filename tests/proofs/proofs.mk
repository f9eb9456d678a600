# formal proofs of the last rtl changes, from the repository's root. An sby task marked expect fail passes only on its
# counterexample, which shows that the logic it removes is seen at the ports

PROOF_DIR ?= build/proofs
PROOF_TASKS = writeback_push slice_input station_fresh

.PHONY: proofs proofs-fault

proofs:
	mkdir -p $(PROOF_DIR)
	for task in $(PROOF_TASKS); do \
	  sby -f --prefix $(PROOF_DIR)/$$task tests/proofs/$$task.sby > $(PROOF_DIR)/$$task.log 2>&1 || \
	    { grep -E "summary|DONE" $(PROOF_DIR)/$$task.log; echo "FAIL $$task"; exit 1; }; \
	  grep -E "DONE" $(PROOF_DIR)/$$task.log; \
	done
	yosys -q -l $(PROOF_DIR)/station_select.log -c tests/proofs/station_select.tcl > /dev/null
	grep "Equivalence successfully proven" $(PROOF_DIR)/station_select.log

# the station's data select proof once more on a station that loads the last winner's data, which must fail
proofs-fault:
	mkdir -p $(PROOF_DIR)
	if DCR_STATION=tests/cases/station_select_fault.sv yosys -q -l $(PROOF_DIR)/station_select_fault.log \
	    -c tests/proofs/station_select.tcl > /dev/null 2>&1; then \
	  echo "FAIL station_select_fault: the proof passed a station that loads the wrong source"; exit 1; \
	fi
	grep -E "Found [0-9]+ unproven .equiv cells" $(PROOF_DIR)/station_select_fault.log && \
	  echo "PASS station_select_fault: the proof stops on a station that loads the wrong source"
