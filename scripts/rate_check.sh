#!/usr/bin/env bash
# ------------------------------------------------------------------
# rate_check.sh: ingress stalls and sustained rate behind failures
# ------------------------------------------------------------------

set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
SOURCE="$(cd "${1:-$ROOT}" 2>/dev/null && pwd)"
BUILD="$(realpath -ms "${2:-$ROOT/build/rate_check}")"
DESIGN="$SOURCE/designs/bfd_top.json"
CELLS_DIR="$ROOT/scripts/four_state"
BUILD_SECONDS="${RATE_CHECK_BUILD_SECONDS:-900}"
RUN_SECONDS="${RATE_CHECK_RUN_SECONDS:-120}"
MODEL_SECONDS="${RATE_CHECK_MODEL_SECONDS:-300}"
# --eco when the source is the ECO's patched copy, whose expectations the
# model writes with the zero-change undo rule and its reset defaults
MODEL_ARGS="${RATE_CHECK_MODEL_ARGS:-}"
JOBS=3
# Beat store of the bench: 4,000 codewords of 144 beats
BEAT_SPACE=$(( 1 << 20 ))

fail() {
    echo "FAIL rate_check: $*"
    exit 1
}

[ -n "$SOURCE" ] || fail "no source folder ${1:-}"

# ------------------------------------------------------------------
# Tools and files
# ------------------------------------------------------------------

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

CELLS=("$CELLS_DIR/ICGx1_ASAP7_75t_L.sv" "$CELLS_DIR/AO21x1_ASAP7_75t_L.sv" "$CELLS_DIR/OAI21x1_ASAP7_75t_L.sv")
for file in "$DESIGN" "${CELLS[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

CASES=(slow_failure slow_failure_control long_workload workload low_error_workload two_failures
       failure_every_twelve)
for name in "${CASES[@]}"; do
    [ -f "$SOURCE/tests/cases/$name/count.hex" ] || fail "missing case $SOURCE/tests/cases/$name"
done
for file in "$ROOT/model/generate.py" "$ROOT/model/requirements.txt"; do
    [ -f "$file" ] || fail "missing $file"
done

# RTL, macro models and bench as the design file lists them
LIST=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$DESIGN") || fail "cannot read $DESIGN"
SOURCES=()
for name in $LIST; do
    [ -f "$SOURCE/$name" ] || fail "missing $SOURCE/$name"
    SOURCES+=("$SOURCE/$name")
done
[ "${#SOURCES[@]}" -gt 0 ] || fail "no files in $DESIGN"

rm -rf "$BUILD"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# ------------------------------------------------------------------
# The case of test=long_run, too large for the repository
# ------------------------------------------------------------------

# The repository's own cases sit beside it, so that one folder serves
# every run
mkdir -p "$BUILD/cases" || fail "cannot create $BUILD/cases"
for name in "${CASES[@]}"; do
    cp -r "$SOURCE/tests/cases/$name" "$BUILD/cases/" || fail "cannot copy case $name"
done
start=$(date +%s)
timeout "$MODEL_SECONDS" python3 "$ROOT/model/generate.py" $MODEL_ARGS --case long_run --out "$BUILD/cases/long_run" \
    > "$BUILD/model.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "model time-out after $MODEL_SECONDS s"
[ "$status" -eq 0 ] || { tail -5 "$BUILD/model.log"; fail "model error ($BUILD/model.log)"; }
[ "$(cat "$BUILD/cases/long_run/count.hex" 2>/dev/null)" = 00000fa0 ] || fail "the model wrote no case of 4,000 codewords"
echo "rate_check: case long_run written in $(( $(date +%s) - start )) s ($(grep -m 1 'window' "$BUILD/model.log" | sed 's/^ *//'))"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# Unoptimized C++ builds in a fraction of the time, and the runs stay
# within seconds
start=$(date +%s)
nice -n 10 timeout "$BUILD_SECONDS" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$JOBS" -GBEAT_SPACE="$BEAT_SPACE" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module bfd_tb --Mdir "$BUILD/obj" -o bench \
    "${CELLS[@]}" "${SOURCES[@]}" \
    > "$BUILD/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "build time-out after $BUILD_SECONDS s"
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/obj/bench" ]; then
    grep -m 10 "%Error" "$BUILD/build.log"
    fail "build error ($BUILD/build.log)"
fi
echo "rate_check: built in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# test=long_run holds the sustained rate of the specification's section
# 5.6. slow_failure and long_workload also run on a control stream that
# must pass, which shows that the test can pass. low_error_workload and
# failure_every_twelve have no stall allowed from codeword 16 on, and
# two_failures reports the stall of section 5.5.
RUNS=("long_run"
      "slow_failure"
      "slow_failure stream=slow_failure_control"
      "long_workload"
      "long_workload stream=workload"
      "low_error_workload"
      "two_failures"
      "failure_every_twelve")

figure() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value == "" ? "-" : value }' "$1"
}

cd "$BUILD" || fail "cannot enter $BUILD"

failed=()
for run in "${RUNS[@]}"; do
    read -r test stream <<< "$run"
    log="$BUILD/$(echo "$run" | tr ' =' '._').log"
    plusargs=(+test="$test" +period_ns=1.0 +cases="$BUILD/cases/")
    [ -n "$stream" ] && plusargs+=(+"$stream")

    start=$(date +%s)
    timeout "$RUN_SECONDS" "$BUILD/obj/bench" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    name=${stream#stream=}
    name=${name:-$test}
    if [ "$test" != slow_failure ]; then
        summary="$(figure "$log" gbytes_per_s) GB/s, worst 64 codewords $(figure "$log" worst_window_gbytes_per_s) GB/s,"
        summary+=" mean iterations $(figure "$log" mean_iterations), failed $(figure "$log" failed_codewords)"
        summary+=" (at $(figure "$log" failed_positions)), stall cycles $(figure "$log" "${name}_stall_cycles")"
        summary+=" ($(figure "$log" window_stall_cycles) from codeword 16)"
    elif [ -z "$stream" ]; then
        summary="stall cycles slow_failure $(figure "$log" slow_failure_stall_cycles)"
        summary+=" (longest $(figure "$log" slow_failure_longest_stall_cycles)"
        summary+=" at codeword $(figure "$log" slow_failure_longest_stall_codeword)),"
        summary+=" slow_failure_control $(figure "$log" slow_failure_control_stall_cycles)"
    else
        summary="stall cycles $name $(figure "$log" "${name}_stall_cycles")"
    fi

    label="$test${stream:+ $stream}"
    if [ "$status" -eq 124 ]; then
        verdict="FAIL rate_check $label: time-out after $RUN_SECONDS s"
    elif grep -q "^BENCH FAIL" "$log"; then
        verdict="FAIL rate_check $label: $(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR //')"
    elif [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ] || grep -Eq '%Error|Assertion failed' "$log"; then
        verdict="FAIL rate_check $label: no verdict of the bench (exit status $status)"
    else
        verdict="PASS rate_check $label: $summary"
    fi
    echo "$verdict ($seconds s)"
    [ "${verdict%% *}" = PASS ] || failed+=("$label")
    [ "${verdict%% *}" = PASS ] || [ "$status" -eq 124 ] || echo "    $summary"
done

if [ "${#failed[@]}" -ne 0 ]; then
    fail "$(printf "%s, " "${failed[@]}" | sed "s/, $//") (logs in $BUILD)"
fi
echo "PASS rate_check"
