#!/bin/bash
# usage: gate_run.sh BENCH REPLAY FOLDER TIMEOUT PLUSARGS...
bench=$1
replay=$2
folder=$3
limit=$4
shift 4
run="$*"
mkdir -p "$folder"
rm -f "$folder"/trace "$folder"/rtl.log "$folder"/gate.log

# the bench on the RTL, recording its ports
start=$(date +%s)
timeout "$limit" "$bench" $run +gate_trace="$folder"/trace > "$folder"/rtl.log 2>&1
status=$?
summary=$(grep "^bench summary" "$folder"/rtl.log)
if [ $status -eq 124 ]; then
  echo "FAIL gate $run: the RTL bench timed out after $limit s"; exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS$" "$folder"/rtl.log; then
  grep "BENCH ERROR" "$folder"/rtl.log | head -5
  echo "FAIL gate $run: the bench fails on the RTL (exit $status)${summary:+, $summary}"; exit 1
fi
rtl_seconds=$(($(date +%s) - start))

# the netlist on the ports that the bench drove
start=$(date +%s)
timeout "$limit" vvp -n "$replay" +trace="$folder"/trace > "$folder"/gate.log 2>&1
status=$?
gate_seconds=$(($(date +%s) - start))
result=$(grep "^gate summary" "$folder"/gate.log)
if [ $status -eq 124 ]; then
  echo "FAIL gate $run: the netlist run timed out after $limit s"; exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^GATE PASS$" "$folder"/gate.log; then
  grep "GATE ERROR" "$folder"/gate.log | head -5
  result=${result#gate summary: }
  echo "FAIL gate $run: ${result:-no summary} (exit $status, $gate_seconds s)"; exit 1
fi
echo "PASS gate $run: ${result#gate summary: }; RTL $rtl_seconds s, netlist $gate_seconds s"
