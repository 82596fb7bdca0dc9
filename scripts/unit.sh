#!/usr/bin/env bash
# ------------------------------------------------------------------
# unit.sh: unit benches of engine and top units
# ------------------------------------------------------------------

set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
SOURCE="$(cd "${1:-$ROOT}" 2>/dev/null && pwd)"
BUILD="${2:-$ROOT/build/unit}"
STEP_SECONDS="${UNIT_SECONDS:-120}"
JOBS="${UNIT_JOBS:-3}"

fail() {
    echo "FAIL unit: $*"
    exit 1
}

[ -n "$SOURCE" ] || fail "no source folder ${1:-}"

for tool in verilator iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

COLUMNS="$ROOT/tests/cases/column_table/columns.hex"
for file in "$ROOT/tb/unit/bfd_engine_counters_tb.sv" "$ROOT/tb/unit/bfd_column_table_tb.sv" "$COLUMNS" \
            "$ROOT/tb/unit/bfd_engine_ring_node_tb.sv" "$ROOT/tb/unit/bfd_slot_manager_tb.sv" \
            "$SOURCE/rtl/common/bfd_pkg.sv" "$SOURCE/rtl/common/bfd_code_pkg.sv" "$SOURCE/rtl/common/bfd_sync.sv" \
            "$SOURCE/rtl/engine/bfd_engine_counters.sv" "$SOURCE/rtl/engine/bfd_column_table.sv" \
            "$SOURCE/rtl/engine/bfd_engine_ring_node.sv" "$SOURCE/rtl/engine/bfd_slot_manager.sv" \
            "$SOURCE/rtl/engine/bfd_check_arm.sv" \
            "$ROOT/tb/unit/bfd_egress_pipeline_tb.sv" "$SOURCE/rtl/engine/bfd_egress_pipeline.sv" \
            "$ROOT/tb/unit/bfd_ring_master_tb.sv" "$ROOT/scripts/four_state/ICGx1_ASAP7_75t_L.sv" \
            "$SOURCE/rtl/common/bfd_reset_sync.sv" "$SOURCE/rtl/common/bfd_clock_gate.sv" \
            "$SOURCE/rtl/top/bfd_config.sv" "$SOURCE/rtl/top/bfd_ring_master.sv" \
            "$SOURCE/rtl/top/bfd_top_reset.sv"; do
    [ -f "$file" ] || fail "missing $file"
done

rm -rf "$BUILD"
mkdir -p "$BUILD" || fail "cannot create $BUILD"

# judge(name, log, status): the bench's own verdict line decides, and a
# run without one fails
failed=0
judge() {
    local verdict
    verdict=$(grep "^UNIT \(PASS\|FAIL\) $1 " "$2" | tail -1)
    if [ "$3" -eq 124 ]; then
        echo "unit $1: time-out after $STEP_SECONDS s"
        failed=1
    elif [ -z "$verdict" ]; then
        tail -n 5 "$2"
        echo "unit $1: no verdict (status $3)"
        failed=1
    elif [[ "$verdict" != "UNIT PASS "* ]] || grep -q "^UNIT ERROR" "$2"; then
        grep -m 5 "^UNIT ERROR" "$2"
        echo "unit $1: ${verdict#UNIT }"
        failed=1
    else
        echo "unit $1: $(( $(date +%s) - start )) s, ${verdict#UNIT PASS $1 }"
    fi
}

# ------------------------------------------------------------------
# Engine counters, on Verilator for its speed
# ------------------------------------------------------------------

start=$(date +%s)
timeout "$STEP_SECONDS" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
    --top-module bfd_engine_counters_tb --Mdir "$BUILD/counters" -o bench \
    "$SOURCE/rtl/common/bfd_pkg.sv" "$ROOT/tb/unit/bfd_engine_counters_tb.sv" \
    "$SOURCE/rtl/common/bfd_sync.sv" "$SOURCE/rtl/engine/bfd_engine_counters.sv" \
    > "$BUILD/counters_build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/counters/bench" ]; then
    grep -m 10 "%Error" "$BUILD/counters_build.log"
    echo "unit bfd_engine_counters: build failed (status $status)"
    failed=1
else
    timeout "$STEP_SECONDS" "$BUILD/counters/bench" > "$BUILD/counters.log" 2>&1
    judge bfd_engine_counters "$BUILD/counters.log" $?
fi

# ------------------------------------------------------------------
# Column table, on Icarus, which reads an index out of range as X
# ------------------------------------------------------------------

start=$(date +%s)
timeout "$STEP_SECONDS" iverilog -g2012 -s bfd_column_table_tb -o "$BUILD/column_table.vvp" \
    "$SOURCE/rtl/common/bfd_code_pkg.sv" "$ROOT/tb/unit/bfd_column_table_tb.sv" \
    "$SOURCE/rtl/engine/bfd_column_table.sv" \
    > "$BUILD/column_table_build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || grep -q "error" "$BUILD/column_table_build.log"; then
    head -n 10 "$BUILD/column_table_build.log"
    echo "unit bfd_column_table: build failed (status $status)"
    failed=1
else
    timeout "$STEP_SECONDS" vvp -n "$BUILD/column_table.vvp" "+columns=$COLUMNS" > "$BUILD/column_table.log" 2>&1
    judge bfd_column_table "$BUILD/column_table.log" $?
fi

# ------------------------------------------------------------------
# Engine ring node, on Icarus
# ------------------------------------------------------------------

start=$(date +%s)
timeout "$STEP_SECONDS" iverilog -g2012 -s bfd_engine_ring_node_tb -o "$BUILD/ring_node.vvp" \
    "$ROOT/tb/unit/bfd_engine_ring_node_tb.sv" "$SOURCE/rtl/common/bfd_sync.sv" \
    "$SOURCE/rtl/engine/bfd_engine_ring_node.sv" \
    > "$BUILD/ring_node_build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || grep -q "error" "$BUILD/ring_node_build.log"; then
    head -n 10 "$BUILD/ring_node_build.log"
    echo "unit bfd_engine_ring_node: build failed (status $status)"
    failed=1
else
    timeout "$STEP_SECONDS" vvp -n "$BUILD/ring_node.vvp" > "$BUILD/ring_node.log" 2>&1
    judge bfd_engine_ring_node "$BUILD/ring_node.log" $?
fi

# ------------------------------------------------------------------
# Slot manager, on Verilator, which keeps the module's assertions
# ------------------------------------------------------------------

start=$(date +%s)
timeout "$STEP_SECONDS" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
    --top-module bfd_slot_manager_tb --Mdir "$BUILD/slot_manager" -o bench \
    "$SOURCE/rtl/common/bfd_pkg.sv" "$ROOT/tb/unit/bfd_slot_manager_tb.sv" \
    "$SOURCE/rtl/engine/bfd_check_arm.sv" "$SOURCE/rtl/engine/bfd_slot_manager.sv" \
    > "$BUILD/slot_manager_build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/slot_manager/bench" ]; then
    grep -m 10 "%Error" "$BUILD/slot_manager_build.log"
    echo "unit bfd_slot_manager: build failed (status $status)"
    failed=1
else
    timeout "$STEP_SECONDS" "$BUILD/slot_manager/bench" > "$BUILD/slot_manager.log" 2>&1
    judge bfd_slot_manager "$BUILD/slot_manager.log" $?
fi

# ------------------------------------------------------------------
# Egress pipeline, on Verilator, which keeps the module's assertion
# ------------------------------------------------------------------

start=$(date +%s)
timeout "$STEP_SECONDS" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$JOBS" \
    --top-module bfd_egress_pipeline_tb --Mdir "$BUILD/egress_pipeline" -o bench \
    "$SOURCE/rtl/common/bfd_pkg.sv" "$ROOT/tb/unit/bfd_egress_pipeline_tb.sv" \
    "$SOURCE/rtl/engine/bfd_check_arm.sv" "$SOURCE/rtl/engine/bfd_egress_pipeline.sv" \
    > "$BUILD/egress_pipeline_build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$BUILD/egress_pipeline/bench" ]; then
    grep -m 10 "%Error" "$BUILD/egress_pipeline_build.log"
    echo "unit bfd_egress_pipeline: build failed (status $status)"
    failed=1
else
    timeout "$STEP_SECONDS" "$BUILD/egress_pipeline/bench" > "$BUILD/egress_pipeline.log" 2>&1
    judge bfd_egress_pipeline "$BUILD/egress_pipeline.log" $?
fi

# ------------------------------------------------------------------
# Ring master, on Icarus, whose release keeps a forced value
# ------------------------------------------------------------------

start=$(date +%s)
timeout "$STEP_SECONDS" iverilog -g2012 -s bfd_ring_master_tb -o "$BUILD/ring_master.vvp" \
    "$SOURCE/rtl/common/bfd_pkg.sv" "$SOURCE/rtl/common/bfd_code_pkg.sv" "$ROOT/tb/unit/bfd_ring_master_tb.sv" \
    "$SOURCE/rtl/common/bfd_sync.sv" "$SOURCE/rtl/common/bfd_reset_sync.sv" \
    "$SOURCE/rtl/common/bfd_clock_gate.sv" "$ROOT/scripts/four_state/ICGx1_ASAP7_75t_L.sv" \
    "$SOURCE/rtl/top/bfd_config.sv" "$SOURCE/rtl/top/bfd_ring_master.sv" "$SOURCE/rtl/top/bfd_top_reset.sv" \
    > "$BUILD/ring_master_build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || grep -q "error" "$BUILD/ring_master_build.log"; then
    head -n 10 "$BUILD/ring_master_build.log"
    echo "unit bfd_ring_master: build failed (status $status)"
    failed=1
else
    timeout "$STEP_SECONDS" vvp -n "$BUILD/ring_master.vvp" > "$BUILD/ring_master.log" 2>&1
    judge bfd_ring_master "$BUILD/ring_master.log" $?
fi

[ "$failed" -eq 0 ] || fail "see ${BUILD#$ROOT/}/*.log"
echo "PASS unit: engine counters, column table, ring node, slot manager, egress pipeline and ring master"
