#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: stamp.sh STAMP INPUT... [--text SETTING...]" >&2
    exit 2
fi

stamp=$1
shift

# DIGEST
# Files count by content, settings by their text, so a touched file or a rebuilt copy with the same bytes changes nothing.
digest=$(
    while [ $# -gt 0 ]; do
        if [ "$1" = "--text" ]; then
            shift
            for setting in "$@"; do printf 'text %s\n' "$setting"; done
            break
        fi
        if [ ! -f "$1" ]; then
            echo "stamp.sh: input $1 does not exist" >&2
            exit 1
        fi
        printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
        shift
    done | sha256sum | cut -d' ' -f1
)

# UPDATE
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
