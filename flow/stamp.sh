#!/bin/sh
# Stage input stamp
set -e
stamp=$1
settings=$2
shift 2

# Rewrite the stamp only when the hash of the settings and of the files' contents changes, so that make
# redoes a stage for a change of content and never for a change of date.
hash=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stamp: $stamp changed, stage will run"
