#!/usr/bin/env bash
# ------------------------------------------------------------------
# eco_rounds.sh: timing ECO rounds, one OpenROAD session each
# ------------------------------------------------------------------
set -euo pipefail

level=$1
rounds=$2
session=$3

eco=build/$level/eco
database=build/$level/route/$level.odb
spef=build/$level/route/$level.spef
key=$(sha256sum < "$eco/inputs.sha" | cut -c1-16)
routed=0

# Rounds
start=$(date +%s)
for round in $(seq 1 "$rounds"); do
    if [ "$(cat "$eco/round_$round.key" 2>/dev/null)" = "$key" ] \
       && { [ -f "$eco/round_$round.odb" ] || [ -f "$eco/round_$round.none" ]; }; then
        echo "eco_rounds.sh: round $round kept from an earlier run"
    else
        rm -f "$eco"/round_"$round".* "$eco"/round_"$round"_*
        log=$eco/round_$round.log
        # Repair and route; the routed database is written before the
        # session extracts it. A session that ends with status 3 has
        # listed cells with pins that the router found without an access
        # point, and the round starts again in a fresh session that
        # clears around them, at most six times.
        export BFD_ECO_ROUND=$round BFD_ECO_LOG=$log BFD_REPORTS=$eco BFD_ECO_STEP=route \
               BFD_ODB_IN=$database BFD_SPEF=$spef BFD_ODB_ROUTED=$eco/round_$round.routed.odb \
               BFD_ECO_STUCK=$eco/round_${round}_stuck.txt
        attempt=0
        while true; do
            status=0
            eval "$session" > "$log" 2>&1 || status=$?
            [ "$status" -eq 0 ] && break
            if [ "$status" -ne 3 ] || [ "$attempt" -ge 6 ]; then
                tail -30 "$log"
                exit 1
            fi
            attempt=$((attempt + 1))
            mv "$log" "$eco/round_${round}_attempt_$attempt.log"
            echo "eco_rounds.sh: round $round stopped on a pin without access, started again with $(wc -l < "$BFD_ECO_STUCK") stuck cells"
        done
        if [ ! -f "$eco/round_$round.none" ]; then
            [ -f "$eco/round_$round.routed.odb" ] && [ -f "$eco/round_${round}_swaps.txt" ] \
                || { echo "eco_rounds.sh: round $round wrote no routed database or swap list"; exit 1; }
            # Setup swaps on the routed database, in a session of its own
            log=$eco/round_${round}_swap.log
            export BFD_ECO_LOG=$log BFD_ECO_STEP=swap BFD_ODB_IN=$eco/round_$round.routed.odb \
                   BFD_SPEF=$eco/round_$round.spef BFD_ODB_OUT=$eco/round_$round.odb.tmp
            eval "$session" > "$log" 2>&1 || { tail -30 "$log"; exit 1; }
            mv "$eco/round_$round.odb.tmp" "$eco/round_$round.odb"
            rm -f "$eco/round_$round.routed.odb"
        fi
        echo "$key" > "$eco/round_$round.key"
    fi
    if [ -f "$eco/round_$round.none" ]; then
        echo "eco_rounds.sh: round $round found nothing to repair"
        break
    fi
    grep -E "^func " "$eco/round_${round}_timing.rpt" | sed "s/^/round $round: /"
    database=$eco/round_$round.odb
    spef=$eco/round_$round.spef
    routed=$round
done

# Results of the last routed round, or the routed database unchanged
if [ "$routed" -eq 0 ]; then
    cp build/"$level"/route/drc_summary.rpt "$eco/drc_summary.rpt"
    cp build/"$level"/route/timing.rpt "$eco/timing.rpt"
else
    cp "$eco/round_${routed}_drc_summary.rpt" "$eco/drc_summary.rpt"
    cp "$eco/round_${routed}_timing.rpt" "$eco/timing.rpt"
fi
cp "$spef" "$eco/$level.spef"
cp "$database" "$eco/$level.odb.tmp"
mv "$eco/$level.odb.tmp" "$eco/$level.odb"
echo "eco_rounds.sh: $routed rounds routed in $(( $(date +%s) - start )) s" | tee "$eco/runtime.txt"
