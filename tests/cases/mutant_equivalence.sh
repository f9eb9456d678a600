#!/bin/bash
# run from the repository's root; output goes to $1, by default build/tests/mutant_equivalence
set -u
out=${1:-build/tests/mutant_equivalence}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0

# copy of an rtl module as <module>_changed, with one line replaced; fails when the line is not there exactly once
mutate() {
  python3 - "$1" "$2" "$3" "$4" <<'PY'
import re, sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source}: the line to change occurs {text.count(old)} times")
text = text.replace(old, new)
text = re.sub(r"^module (\w+)", r"module \1_changed", text, count=1, flags=re.M)
open(target, "w").write(text)
PY
}

# prove NAME HARNESS RTL EXPECT [multiclock]: an sby proof of the harness against rtl/RTL and its changed copy. A
# change that must fail is searched for a counterexample within 300 steps instead, past the table clear
prove() {
  local name=$1 harness=$2 rtl=$3 expect=$4 clocks=${5:-off}
  local mode="mode prove" engine="abc pdr"
  if [ "$expect" = FAIL ]; then
    mode=$'mode bmc\ndepth 300'
    engine="abc bmc3"
    [ "$clocks" = on ] && engine="smtbmc yices"
  fi
  cat > "$out/$name.sby" <<SBY
[options]
$mode
multiclock $clocks

[engines]
$engine

[script]
read_verilog -formal formal_clocks.v
read_slang dcr_pkg.sv $rtl.sv changed.sv $harness.sv --top $harness
prep -top $harness
setundef -zero -init

[files]
dcr_pkg.sv $PWD/rtl/dcr_pkg.sv
$rtl.sv $PWD/rtl/$rtl.sv
changed.sv $out/$name.changed.sv
$harness.sv $PWD/tests/cases/$harness.sv
formal_clocks.v $PWD/tests/cases/formal_clocks.v
SBY
  timeout 2400 sby -f "$out/$name.sby" > "$out/$name.log" 2>&1
  if grep -q "DONE ($expect" "$out/$name.log"; then
    echo "ok   $name: $expect as expected"
  else
    echo "FAIL $name: expected $expect, got $(grep -o 'DONE ([A-Z]*' "$out/$name.log" | tail -1)"
    failed=1
  fi
}

# scanner pace bit 2 inverted into its adder; pace bit 0 inverted changes the period and must fail
mutate rtl/dcr_scanner.sv "$out/scanner_pace.changed.sv" "pace <= pace + 3'd1;" "pace <= {~pace[2], pace[1:0]} + 3'd1;"
prove scanner_pace scanner_pace dcr_scanner PASS
mutate rtl/dcr_scanner.sv "$out/scanner_pace_fault.changed.sv" "pace <= pace + 3'd1;" "pace <= {pace[2:1], ~pace[0]} + 3'd1;"
prove scanner_pace_fault scanner_pace dcr_scanner FAIL

# station_0: the index compare of the second round-robin step for source 0 held true; at the first step it must fail
pick="if (!found && fresh[i] && i == (int'(last) + step) % SOURCES) begin"
mutate rtl/dcr_alert_station.sv "$out/station_pick.changed.sv" "$pick" \
  "if (!found && fresh[i] && ((step == 2 && i == 0) || i == (int'(last) + step) % SOURCES)) begin"
prove station_pick station_pick dcr_alert_station PASS
mutate rtl/dcr_alert_station.sv "$out/station_pick_fault.changed.sv" "$pick" \
  "if (!found && fresh[i] && ((step == 1 && i == 0) || i == (int'(last) + step) % SOURCES)) begin"
prove station_pick_fault station_pick dcr_alert_station FAIL

# station_3: a waiting source 1 not made ready at the first step; at the second step it must fail
ready="if (source_valid[i] && !fresh[i] && given < room && i == (int'(last) + step) % SOURCES) begin"
mutate rtl/dcr_alert_station.sv "$out/station_ready.changed.sv" "$ready" \
  "if (!(step == 1 && i == 1) && source_valid[i] && !fresh[i] && given < room && i == (int'(last) + step) % SOURCES) begin"
prove station_ready station_ready dcr_alert_station PASS
mutate rtl/dcr_alert_station.sv "$out/station_ready_fault.changed.sv" "$ready" \
  "if (!(step == 2 && i == 1) && source_valid[i] && !fresh[i] && given < room && i == (int'(last) + step) % SOURCES) begin"
prove station_ready_fault station_ready dcr_alert_station FAIL

# the read address register loaded on every axi edge but the read's own; loaded on none it must fail
mutate rtl/dcr_regs.sv "$out/regs_read.changed.sv" "    if (read_fire) begin" "    if (!read_fire) begin"
prove regs_read regs_read dcr_regs PASS on
mutate rtl/dcr_regs.sv "$out/regs_read_fault.changed.sv" "    if (read_fire) begin" "    if (1'b0) begin"
prove regs_read_fault regs_read dcr_regs FAIL on

exit $failed
