#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state.sh: Icarus check for unknown control outputs of bfd_top
# ------------------------------------------------------------------

set -uo pipefail

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
SOURCE="$(cd "${1:-$ROOT}" 2>/dev/null && pwd)"
BUILD="$(realpath -ms "${FOUR_STATE_BUILD:-$ROOT/build/four_state}")"
BENCH="$ROOT/scripts/four_state"
DESIGN="$ROOT/designs/bfd_top.json"
CODEWORDS="$ROOT/tests/cases/zero/codewords.hex"
STEP_SECONDS="${FOUR_STATE_SECONDS:-25}"

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

[ -n "$SOURCE" ] || fail "no source folder ${1:-}"

# ------------------------------------------------------------------
# Tools and files
# ------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

CELLS=("$BENCH/ICGx1_ASAP7_75t_L.sv" "$BENCH/AO21x1_ASAP7_75t_L.sv" "$BENCH/OAI21x1_ASAP7_75t_L.sv")
for file in "$DESIGN" "$CODEWORDS" "$BENCH/tb_four_state.sv" "${CELLS[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# RTL in the design's order, then the macro models
LIST=$(python3 - "$DESIGN" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
# A hardened block's RTL is among the files already
hardened = {name.rsplit("/", 1)[-1][:-3] for name in design["files"]}
for macro in design["macros"]:
    if macro not in hardened:
        print("rtl/macros/%s.sv" % macro)
EOF
) || fail "cannot read $DESIGN"

SOURCES=()
for name in $LIST; do
    [ -f "$SOURCE/$name" ] || fail "missing $SOURCE/$name"
    SOURCES+=("$SOURCE/$name")
done
[ "${#SOURCES[@]}" -gt 0 ] || fail "no RTL files in $DESIGN"

mkdir -p "$BUILD" || fail "cannot create $BUILD"
rm -f "$BUILD/tb_four_state.vvp" "$BUILD/compile.log" "$BUILD/run.log"

# ------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------

# The bench goes first so that its timescale holds for the RTL.
timeout "$STEP_SECONDS" iverilog -g2012 -gsupported-assertions -s tb_four_state \
    -o "$BUILD/tb_four_state.vvp" \
    "$BENCH/tb_four_state.sv" "${CELLS[@]}" "${SOURCES[@]}" \
    > "$BUILD/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "compile time-out after $STEP_SECONDS s"
if [ "$status" -ne 0 ] || grep -q ": error" "$BUILD/compile.log"; then
    grep -v "constant selects in always_" "$BUILD/compile.log" | head -10
    fail "compile error ($BUILD/compile.log)"
fi

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

timeout "$STEP_SECONDS" vvp -n "$BUILD/tb_four_state.vvp" "+codewords=$CODEWORDS" \
    > "$BUILD/run.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "simulation time-out after $STEP_SECONDS s"
[ "$status" -eq 0 ] || fail "simulation exit status $status ($BUILD/run.log)"

grep "^FOUR_STATE ERROR" "$BUILD/run.log"

# Every line must be the bench's own or the end of the run.
unknown=$(grep -v -e "^FOUR_STATE \(ERROR\|PASS\|FAIL\) " -e ": \$finish called at " "$BUILD/run.log")
if [ -n "$unknown" ]; then
    echo "$unknown" | head -10
    fail "unexpected simulator output ($BUILD/run.log)"
fi

result=$(grep -c "^FOUR_STATE \(PASS\|FAIL\) " "$BUILD/run.log")
[ "$result" -eq 1 ] || fail "no single result line in $BUILD/run.log"

if grep -q "^FOUR_STATE FAIL " "$BUILD/run.log"; then
    fail "$(grep "^FOUR_STATE FAIL " "$BUILD/run.log" | cut -d' ' -f3-)"
fi

read -r _ _ _ clk_cycles _ ring_cycles _ beats _ ring_bytes < <(grep "^FOUR_STATE PASS " "$BUILD/run.log")
echo "PASS four_state: $clk_cycles clk and $ring_cycles ring_clk cycles checked with no unknown" \
    "control output ($beats beats and $ring_bytes ring bytes returned)"
