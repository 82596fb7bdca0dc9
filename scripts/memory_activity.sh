#!/usr/bin/env bash
# ------------------------------------------------------------------
# memory_activity.sh: engine memories at rest and decision reads
# ------------------------------------------------------------------

set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
SOURCE="$(cd "${1:-$ROOT}" 2>/dev/null && pwd)"
BUILD="$(realpath -ms "${2:-$ROOT/build/memory_activity}")"
CASES="$(cd "${MEMORY_ACTIVITY_CASES:-$ROOT}" 2>/dev/null && pwd)"
DESIGN="$CASES/designs/bfd_top.json"
BENCH="$CASES/tb/bfd_tb.sv"
WATCH="$ROOT/tb/memory_activity/bfd_memory_activity.sv"
CELLS_DIR="$ROOT/scripts/four_state"
BUILD_SECONDS="${MEMORY_ACTIVITY_BUILD_SECONDS:-600}"
RUN_SECONDS="${MEMORY_ACTIVITY_RUN_SECONDS:-180}"
JOBS="${MEMORY_ACTIVITY_JOBS:-3}"

fail() {
    echo "FAIL memory_activity: $*"
    exit 1
}

[ -n "$SOURCE" ] || fail "no source folder ${1:-}"
[ -n "$CASES" ] || fail "no folder of bench and cases ${MEMORY_ACTIVITY_CASES:-}"

# ------------------------------------------------------------------
# Tools and files
# ------------------------------------------------------------------

for tool in verilator python3 timeout make; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

CELLS=("$CELLS_DIR/ICGx1_ASAP7_75t_L.sv" "$CELLS_DIR/AO21x1_ASAP7_75t_L.sv" "$CELLS_DIR/OAI21x1_ASAP7_75t_L.sv")
for file in "$DESIGN" "$BENCH" "$WATCH" "${CELLS[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# RTL, macro models and runs as the design file lists them
read_design() {
    python3 - "$DESIGN" "$1" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    for name in design["files"]:
        print(name)
    for name in design["bench"]["files"]:
        if name.startswith("rtl/"):
            print(name)
elif sys.argv[2] == "runs":
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        print("%s +period_ns=%g" % (plusargs, period))
EOF
}

LIST=$(read_design files) || fail "cannot read $DESIGN"
SOURCES=()
for name in $LIST; do
    [ -f "$SOURCE/$name" ] || fail "missing $SOURCE/$name"
    SOURCES+=("$SOURCE/$name")
done
[ "${#SOURCES[@]}" -gt 0 ] || fail "no RTL files in $DESIGN"

mapfile -t RUNS < <(read_design runs)
[ "${#RUNS[@]}" -gt 0 ] || fail "no bench runs in $DESIGN"

rm -rf "$BUILD"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The C++ is compiled without optimization. That builds in a fifth of
# the time, and the runs, which take three times as long, are short.
start=$(date +%s)
timeout "$BUILD_SECONDS" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$JOBS" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module bfd_tb --Mdir "$BUILD/obj" -o bench \
    "${CELLS[@]}" "${SOURCES[@]}" "$BENCH" "$WATCH" \
    > "$BUILD/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "build time-out after $BUILD_SECONDS s"
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/obj/bench" ]; then
    grep -m 10 "%Error" "$BUILD/build.log"
    fail "build error (${BUILD#$ROOT/}/build.log)"
fi
echo "memory_activity: built in $(( $(date +%s) - start )) s"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The bench reads its cases from the folder that holds it
cd "$CASES" || fail "cannot enter $CASES"

# Runs go JOBS at a time, each into its own log
run_name() {
    echo "$1" | sed -e 's/ +period_ns=.*//' -e 's/^+//' -e 's/ +/,/g'
}

start=$(date +%s)
for plusargs in "${RUNS[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    log="$BUILD/run.$(run_name "$plusargs").log"
    # shellcheck disable=SC2086
    { timeout "$RUN_SECONDS" "$BUILD/obj/bench" $plusargs > "$log" 2>&1; echo "$?" > "$log.status"; } &
done
wait
echo "memory_activity: ${#RUNS[@]} runs in $(( $(date +%s) - start )) s"

failed=0
for plusargs in "${RUNS[@]}"; do
    name=$(run_name "$plusargs")
    log="$BUILD/run.$name.log"
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    verdict=$(grep "^MEMORY_ACTIVITY \(PASS\|FAIL\)" "$log" | tail -1)
    if [ "$status" = 124 ]; then
        echo "memory_activity $name: time-out after $RUN_SECONDS s"
        failed=1
    elif [ -z "$verdict" ]; then
        echo "memory_activity $name: no verdict of the watcher (status $status)"
        failed=1
    elif [ "$(grep -c '^BENCH PASS' "$log")" -ne 1 ] || grep -q "^BENCH FAIL" "$log"; then
        grep -m 3 "^ERROR\|^BENCH FAIL" "$log"
        echo "memory_activity $name: the bench itself failed"
        failed=1
    elif [[ "$verdict" != "MEMORY_ACTIVITY PASS"* ]]; then
        grep -m 3 "^MEMORY_ACTIVITY ERROR" "$log"
        echo "memory_activity $name: ${verdict#MEMORY_ACTIVITY }"
        failed=1
    else
        read -r _ _ rests _ codewords _ copies _ reads _ edges _ <<< "$verdict"
        printf "memory_activity %-16s %4d rests  %4d codewords  %3d copies  %6d decision reads  %8d edges\n" \
            "$name" "$rests" "$codewords" "$copies" "$reads" "$edges"
    fi
done

if [ "$failed" -ne 0 ]; then
    fail "see ${BUILD#$ROOT/}/run.*.log"
fi
echo "PASS memory_activity: ${#RUNS[@]} bench runs, no engine memory clocked at rest and decision reads as the status beats and the copies give"
