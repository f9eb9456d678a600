#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="${MODEL_BUILD:-$root/build/model}"
threads=4
limit=300
mutant_limit=120

for tool in rumur cc timeout sed; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (Rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$out"

passed=0
failed=0

verify() {
  local name=$1 source=$2 seconds=$3
  elapsed=0
  rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$source" || return 3
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 3
  local start=$SECONDS status=0
  timeout "$seconds" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  elapsed=$((SECONDS - start))
  return "$status"
}

# full models
for model in lifecycle pipeline; do
  status=0
  verify "$model" "$root/model/$model.m" "$limit" || status=$?
  states=$(grep -Eo '[0-9]+ states,' "$out/$model.log" | tail -1 | tr -d ',' || true)
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$model.log"; then
    echo "PASS $model: ${states:-?} in ${elapsed}s"
    passed=$((passed + 1))
  elif [ "$status" -eq 124 ]; then
    echo "FAIL $model: time limit of ${limit}s reached"
    failed=$((failed + 1))
  else
    echo "FAIL $model: see $out/$model.log"
    grep -E 'failed|error|deadlock|liveness' "$out/$model.log" | grep -v 'constraints' | head -5 || true
    failed=$((failed + 1))
  fi
done

# weakened copies
# Each copy breaks one mechanism on purpose and must fail with the given
# message, which shows that the properties above can fail at all.
mutant() {
  local name=$1 model=$2 expression=$3 message=$4 status=0
  sed -e "$expression" "$root/model/$model.m" > "$out/$name.m"
  if cmp -s "$out/$name.m" "$root/model/$model.m"; then
    echo "FAIL $name: the edit did not apply"
    failed=$((failed + 1))
    return
  fi
  verify "$name" "$out/$name.m" "$mutant_limit" || status=$?
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qF "$message" "$out/$name.log"; then
    echo "PASS $name: caught ($message)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: not caught, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

mutant lifecycle_wrapped_fill lifecycle 's/FILL_CARRY: true/FILL_CARRY: false/' \
  'fill beyond the order quantity without an alert'
mutant lifecycle_long_loss lifecycle 's/LOSS_MAX: 3;/LOSS_MAX: 4;/' \
  'fresh event discarded as a duplicate'
mutant pipeline_no_bypass pipeline 's/BYPASS: true/BYPASS: false/' \
  'checker result differs from the reference'
mutant pipeline_any_bucket pipeline 's/write_stage.op.bucket = read_stage.bucket then/true then/' \
  'differs from the reference'
mutant pipeline_no_reservation pipeline 's/queue_count + reserved < QUEUE_SIZE/queue_count < QUEUE_SIZE/' \
  'alert pushed into a full queue'
mutant pipeline_stale_revisit pipeline 's/op.bucket := owed\[0\];/op.bucket := scan_bucket;/' \
  'revisit of a bucket that owes none'

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
