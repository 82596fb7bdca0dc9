#!/usr/bin/env bash
# ------------------------------------------------------------------
# idle_power.sh: standard-cell idle power against the sustained workload
# ------------------------------------------------------------------

set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
SCRIPTS="$ROOT/scripts/idle_power"
SOURCE="$(realpath -ms "${IDLE_POWER_SOURCE:-$ROOT}")"
BUILD="$(realpath -ms "${IDLE_POWER_BUILD:-$ROOT/build/idle_power}")"
ENGINE_ODB="$(realpath -ms "${IDLE_POWER_ENGINE_ODB:-$ROOT/build/bfd_engine/final/bfd_engine.odb}")"
TOP_ODB="$(realpath -ms "${IDLE_POWER_TOP_ODB:-$ROOT/build/bfd_top/final/bfd_top.odb}")"
ENGINE_VIEW="$(realpath -ms "${IDLE_POWER_ENGINE_VIEW:-$ROOT/build/bfd_engine/abstract/bfd_engine_typ.lib}")"
FAULT="${IDLE_POWER_FAULT:+$(realpath -ms "$IDLE_POWER_FAULT")}"
THREADS="${IDLE_POWER_THREADS:-4}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export FLOW_HOME

LIMIT_PCT=15
ANNOTATION_PCT=95
IDLE_CYCLES=2048
IDLE_SETTLE=256
BUILD_SECONDS=5400
RUN_SECONDS=1800

KIT_LIB="$FLOW_HOME/platforms/asap7/lib/NLDM"
KIT_MODELS="$FLOW_HOME/platforms/asap7/verilog/stdcell"
MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_128x64"
ENGINES="0 1 2 3"

# A fault run keeps its files apart from the check's own
CASE="check"
[ -n "$FAULT" ] && CASE="$(basename "${FAULT%.*}")"
RUN="$BUILD/$CASE"
REPORT="$BUILD/idle_power.rpt"
[ -n "$FAULT" ] && REPORT="$RUN/idle_power.rpt"

fail() {
    echo "FAIL idle_power: $*" | tee -a "$REPORT"
    exit 1
}

# Runs still going when the check stops are ended with it, each job's
# time limit first, which passes the signal on to its tool
trap 'for job in $(jobs -p); do pkill -P "$job"; kill "$job"; done 2>/dev/null' EXIT

mkdir -p "$RUN" || { echo "FAIL idle_power: cannot create $RUN"; exit 1; }
: > "$REPORT" || { echo "FAIL idle_power: cannot write $REPORT"; exit 1; }

note() {
    printf "%-18s %s\n" "$1" "$2" >> "$REPORT"
}

# step(seconds, log, command...): one tool run under a time limit
step() {
    local seconds="$1" log="$2"
    shift 2
    timeout "$seconds" "$@" > "$log" 2>&1
    local status=$?
    [ "$status" -eq 124 ] && fail "time-out after $seconds s ($log)"
    return "$status"
}

# ------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------

for tool in openroad verilator python3 timeout sha256sum; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

for file in "$ENGINE_ODB" "$TOP_ODB" "$ENGINE_VIEW" "$SOURCE/tb/bfd_tb.sv" \
            "$SOURCE/constraints/bfd_engine_func.sdc" "$SOURCE/constraints/bfd_top_func.sdc" \
            "$ROOT/flow/common/corners.tcl" "$SCRIPTS/main.cpp" "$SCRIPTS/window.sv" \
            "$SCRIPTS/sequential_cells.v" "$SCRIPTS/write_netlist.tcl" \
            "$SCRIPTS/parasitics.tcl" "$SCRIPTS/power.tcl" "$SCRIPTS/summary.py"; do
    [ -f "$file" ] || fail "missing $file"
done
for macro in $MACROS; do
    [ -f "$SOURCE/rtl/macros/$macro.sv" ] || fail "missing $SOURCE/rtl/macros/$macro.sv"
    [ -f "$KIT_LIB/$macro.lib" ] || fail "missing $KIT_LIB/$macro.lib"
done

# Fault settings: the idle window of another run, or an activity file
# that replaces the idle simulation
IDLE_RUN="idle"
IDLE_FROM=""
IDLE_SAIF=""
if [ -n "$FAULT" ]; then
    [ -f "$FAULT" ] || fail "missing fault file $FAULT"
    while read -r key value; do
        case "$key" in
            ""|\#*) ;;
            idle_run)  IDLE_RUN="$value" ;;
            idle_from) IDLE_FROM="$value" ;;
            idle_saif) IDLE_SAIF="$ROOT/$value" ;;
            *)         fail "unknown setting $key in $FAULT" ;;
        esac
    done < "$FAULT"
    [ -z "$IDLE_SAIF" ] || [ -f "$IDLE_SAIF" ] || fail "missing $IDLE_SAIF"
fi

note "engine_odb" "$ENGINE_ODB"
note "top_odb" "$TOP_ODB"
note "engine_view" "$ENGINE_VIEW"
note "bench" "$SOURCE/tb/bfd_tb.sv"

# Every step reads copies, so that a flow run that rewrites a database
# meanwhile cannot mix two versions
mkdir -p "$BUILD/odb" || fail "cannot create $BUILD/odb"
cp "$ENGINE_ODB" "$BUILD/odb/bfd_engine.odb" || fail "cannot copy $ENGINE_ODB"
cp "$TOP_ODB" "$BUILD/odb/bfd_top.odb" || fail "cannot copy $TOP_ODB"
ENGINE_ODB="$BUILD/odb/bfd_engine.odb"
TOP_ODB="$BUILD/odb/bfd_top.odb"
note "engine_sha256" "$(sha256sum "$ENGINE_ODB" | cut -c1-16)"
note "top_sha256" "$(sha256sum "$TOP_ODB" | cut -c1-16)"
note "corner" "TT 0.70 V 25 C (asap7sc7p5t LVT and SLVT TT NLDM Liberty)"
[ -n "$FAULT" ] && note "fault" "$FAULT"

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

mkdir -p "$BUILD/netlist" || fail "cannot create $BUILD/netlist"
for level in bfd_engine bfd_top; do
    odb="$ENGINE_ODB"
    [ "$level" = bfd_top ] && odb="$TOP_ODB"
    IDLE_POWER_ODB="$odb" IDLE_POWER_NETLIST="$BUILD/netlist/$level.v" \
        step "$RUN_SECONDS" "$BUILD/netlist/$level.log" \
        openroad -no_init -no_splash -threads 1 -exit "$SCRIPTS/write_netlist.tcl" \
        || fail "netlist of $level not written ($BUILD/netlist/$level.log)"
    [ -s "$BUILD/netlist/$level.v" ] || fail "empty netlist $BUILD/netlist/$level.v"
done
grep -q "^module bfd_engine" "$BUILD/netlist/bfd_engine.v" || fail "no module bfd_engine in the engine netlist"
grep -q "^ bfd_engine u_engine" "$BUILD/netlist/bfd_top.v" || fail "no engine instance in the top netlist"

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Run-time copies of the kit's combinational models, renamed from RVT
# to the LVT and SLVT cells of the netlists. Their UDP tables and
# specify blocks are dropped, because Verilator reads neither.
mkdir -p "$BUILD/cells" || fail "cannot create $BUILD/cells"
for group in AO OA INVBUF SIMPLE; do
    model=$(ls "$KIT_MODELS"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$model" ] || fail "no kit model of the $group cells in $KIT_MODELS"
    for vt in L SL; do
        awk '/^primitive/ { skip = 1 }
             /^[ \t]*specify/ { skip = 1 }
             !skip { print }
             /^endprimitive/ || /^[ \t]*endspecify/ { skip = 0 }' "$model" \
            | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$BUILD/cells/${group}_$vt.v" \
            || fail "cannot copy $model"
    done
done

# ------------------------------------------------------------------
# Gate-level bench
# ------------------------------------------------------------------

SIM="$BUILD/sim"
SOURCES=("$SCRIPTS/main.cpp" "$SOURCE/tb/bfd_tb.sv" "$SCRIPTS/window.sv")
for macro in $MACROS; do
    SOURCES+=("$SOURCE/rtl/macros/$macro.sv")
done
SOURCES+=("$BUILD/netlist/bfd_top.v" "$BUILD/netlist/bfd_engine.v" "$BUILD"/cells/*.v
          "$SCRIPTS/sequential_cells.v")

# The SRAM models stay out of the trace with their power
mkdir -p "$SIM" || fail "cannot create $SIM"
cat > "$SIM/tracing.vlt" <<EOF
\`verilator_config
tracing_off -file "$SCRIPTS/window.sv"
tracing_off -file "$SOURCE/rtl/macros/*"
EOF

# Gate optimization is off because Verilator 5.046 stops with an
# internal error (V3Localize) on the bench's clock generator when the
# top's own signals are traced
VERILATOR_OPTIONS=(--cc --exe --build --timing -j "$THREADS" --trace-saif --trace-underscore
                   -fno-gate --top-module bfd_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP)

# The model is built again only when a source or an option changes
STAMP=$( { verilator --version; echo "${VERILATOR_OPTIONS[*]}"; cat "$SIM/tracing.vlt";
           sha256sum "${SOURCES[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ ! -x "$SIM/obj/vsim" ] || [ "$(cat "$SIM/inputs.sha" 2>/dev/null)" != "$STAMP" ]; then
    rm -rf "$SIM/obj" "$SIM/inputs.sha"
    start=$(date +%s)
    step "$BUILD_SECONDS" "$SIM/build.log" \
        verilator "${VERILATOR_OPTIONS[@]}" --Mdir "$SIM/obj" -o vsim "$SIM/tracing.vlt" "${SOURCES[@]}" \
        || { grep "%Error" "$SIM/build.log" | head -5; fail "Verilator build failed ($SIM/build.log)"; }
    echo "$STAMP" > "$SIM/inputs.sha"
    note "sim_build_s" "$(( $(date +%s) - start ))"
fi

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# bench(name, plusargs...): one run of the bench beside its cases
bench() {
    local name="$1"
    shift
    step "$RUN_SECONDS" "$RUN/$name.log" env -C "$SOURCE" "$SIM/obj/vsim" "$@"
}

# Run errors of the bench; a run cut at the end of its window has no
# verdict line
bench_errors() {
    grep -E "^(ERROR|BENCH FAIL|SAIF ERROR|WINDOW ERROR)|%Error|Assertion failed" "$1" | head -3
}

start=$(date +%s)
bench workload +test=workload +window=workload +saif="$RUN/workload.saif" &
workload_pid=$!

if [ -z "$IDLE_SAIF" ]; then
    if [ -z "$IDLE_FROM" ]; then
        bench idle_scan "+test=$IDLE_RUN" +window=scan +window_cycles=$IDLE_CYCLES \
            +window_settle=$IDLE_SETTLE || fail "idle scan run failed ($RUN/idle_scan.log)"
        errors=$(bench_errors "$RUN/idle_scan.log")
        [ -z "$errors" ] || fail "idle scan run: $errors"
        read -r _ _ _ IDLE_FROM _ _ < <(grep "^WINDOW scan " "$RUN/idle_scan.log")
        [ -n "$IDLE_FROM" ] || fail "no quiet stretch of $IDLE_SETTLE + $IDLE_CYCLES cycles in run $IDLE_RUN"
    fi
    bench idle "+test=$IDLE_RUN" +window=idle +window_from="$IDLE_FROM" \
        +window_cycles=$IDLE_CYCLES +saif="$RUN/idle.saif" || fail "idle run failed ($RUN/idle.log)"
    errors=$(bench_errors "$RUN/idle.log")
    [ -z "$errors" ] || fail "idle run: $errors"
    window=$(grep "^WINDOW idle " "$RUN/idle.log")
    [ -n "$window" ] || fail "the idle run ended before its window ($RUN/idle.log)"
    read -r _ _ _ from _ to _ busy <<< "$window"
    note "idle_window" "run $IDLE_RUN, cycles $from to $to, settled $IDLE_SETTLE cycles"
    [ "$busy" = 0 ] || fail "idle window of run $IDLE_RUN holds $busy cycles of traffic or codewords in the engines"
    IDLE_SAIF="$RUN/idle.saif"
else
    note "idle_window" "activity file $IDLE_SAIF"
fi

wait "$workload_pid" || fail "workload run failed ($RUN/workload.log)"
errors=$(bench_errors "$RUN/workload.log")
[ -z "$errors" ] || fail "workload run: $errors"
grep -q "^BENCH PASS" "$RUN/workload.log" || fail "workload run gave no BENCH PASS ($RUN/workload.log)"
window=$(grep "^WINDOW workload " "$RUN/workload.log")
[ -n "$window" ] || fail "no workload window in $RUN/workload.log"
read -r _ _ _ from _ to _ codewords <<< "$window"
note "workload_window" "cycles $from to $to, $codewords codewords after the first 16"
note "gbytes_per_s" "$(grep "^FIGURE gbytes_per_s" "$RUN/workload.log" | cut -d' ' -f3)"
note "sim_s" "$(( $(date +%s) - start ))"
for saif in "$RUN/workload.saif" "$IDLE_SAIF"; do
    [ -s "$saif" ] || fail "missing activity file $saif"
done

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

mkdir -p "$BUILD/spef" || fail "cannot create $BUILD/spef"
for level in bfd_engine bfd_top; do
    odb="$ENGINE_ODB"
    [ "$level" = bfd_top ] && odb="$TOP_ODB"
    IDLE_POWER_CORNERS="$ROOT/flow/common/corners.tcl" IDLE_POWER_ODB="$odb" \
        IDLE_POWER_SPEF="$BUILD/spef/$level.spef" \
        step "$RUN_SECONDS" "$BUILD/spef/$level.log" \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$SCRIPTS/parasitics.tcl" \
        || fail "parasitics of $level failed ($BUILD/spef/$level.log)"
    [ -s "$BUILD/spef/$level.spef" ] || fail "no SPEF of $level"
    note "parasitics" "$level $(cut -d' ' -f1 "$BUILD/spef/$level.spef.method")"
done

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# power(run, level, scope, result): one OpenROAD session
power() {
    local run="$1" level="$2" scope="$3" result="$4"
    local odb="$ENGINE_ODB" libs="" saif="$RUN/workload.saif"
    [ "$run" = idle ] && saif="$IDLE_SAIF"
    if [ "$level" = bfd_top ]; then
        odb="$TOP_ODB"
        libs="$ENGINE_VIEW"
    else
        for macro in $MACROS; do
            libs="$libs $KIT_LIB/$macro.lib"
        done
    fi
    IDLE_POWER_ODB="$odb" IDLE_POWER_SDC="$SOURCE/constraints/${level}_func.sdc" \
        IDLE_POWER_SPEF="$BUILD/spef/$level.spef" IDLE_POWER_BLOCK_LIBS="$libs" \
        IDLE_POWER_SAIF="$saif" IDLE_POWER_SCOPE="$scope" IDLE_POWER_OUT="$result" \
        step "$RUN_SECONDS" "${result%.txt}.log" \
        openroad -no_init -no_splash -threads 1 -exit "$SCRIPTS/power.tcl"
}

# Ten sessions, at most THREADS at a time
start=$(date +%s)
SESSIONS=()
for run in workload idle; do
    SESSIONS+=("$run bfd_top TOP/bfd_tb/dut $RUN/power_${run}_top.txt")
    for engine in $ENGINES; do
        SESSIONS+=("$run bfd_engine TOP/bfd_tb/dut/u_engine$engine $RUN/power_${run}_engine$engine.txt")
    done
done
rm -f "$RUN"/power_*.txt
pids=()
for session in "${SESSIONS[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
        sleep 1
    done
    power $session &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
note "power_s" "$(( $(date +%s) - start ))"

for session in "${SESSIONS[@]}"; do
    read -r run level scope result <<< "$session"
    [ -f "$result" ] || fail "no result of $run $scope (${result%.txt}.log)"
    reason=$(grep "^FAIL " "$result" | cut -d' ' -f2-)
    [ -z "$reason" ] || fail "$run $scope: $reason"
    grep -q "^power_mw " "$result" || fail "no power in $result (${result%.txt}.log)"
done

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

python3 "$SCRIPTS/summary.py" "$RUN" "$LIMIT_PCT" "$ANNOTATION_PCT" "$RUN/workload.saif" "$IDLE_SAIF" \
    >> "$REPORT"
[ $? -eq 0 ] || fail "figures not computed from $RUN"

verdict=$(tail -1 "$REPORT")
echo "$verdict"
case "$verdict" in
    "PASS idle_power "*) exit 0 ;;
    *) exit 1 ;;
esac
