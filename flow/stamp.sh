#!/usr/bin/env bash
# ------------------------------------------------------------------
# stamp.sh: rewrite a stage stamp when its inputs' content changes
# ------------------------------------------------------------------
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp)
trap 'rm -f "$fresh"' EXIT

# Files by content, settings by text
while [ $# -gt 0 ]; do
    case $1 in
        -t)
            printf 'text %s\n' "$2" >> "$fresh"
            shift 2
            ;;
        *)
            if [ ! -f "$1" ]; then
                echo "stamp.sh: missing input $1" >&2
                exit 1
            fi
            sha256sum "$1" >> "$fresh"
            shift
            ;;
    esac
done

# A stamp is rewritten only when the hashes differ, so that make sees
# a new date exactly when some input changed.
if ! cmp -s "$fresh" "$stamp"; then
    cp "$fresh" "$stamp"
    echo "stamp.sh: $stamp changed"
fi
