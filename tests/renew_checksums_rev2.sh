#!/usr/bin/env bash
# Renew the stored revision-2 port checksums
set -euo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/checksums_rev2
file=tests/cases/checksums_rev2.txt

# patch a copy of the frozen tree
make --no-print-directory eco-tree BUILD="$build"
design=$build/eco/tree/design.json

# build and run the patched bench, whose runs may still fail on the old checksums
mkdir -p "$(dirname "$out")"
signoff run signoff/rans_enc.toml -D revision=eco -D eco_build="$build/eco" -j "${THREADS:-4}" --only bench --out "$out" > "$out.log" 2>&1 || true
if [ ! -d "$out/bench" ]; then
    echo "renew: the revision-2 bench was not built, see $out.log"
    exit 1
fi

# repeat each run in the patched design.json's order, printing its entry
entries=$(mktemp)
trap 'rm -f "$entries"' EXIT
for run in $(python3 -c 'import json, sys; [print(",".join(word.lstrip("+") for word in args.split())) for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design"); do
    command_file="$out/bench/run.$run.log.cmd"
    log="$out/bench/renew.$run.log"
    if [ ! -f "$command_file" ]; then
        echo "renew: $run has no command file"
        exit 1
    fi
    status=0
    bash -c "$(cat "$command_file") +checksums_renew" > "$log" 2>&1 || status=$?
    last=$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^$' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
        echo "renew: $run did not pass, see $log"
        exit 1
    fi
    grep -m1 "^CHECKSUM_ENTRY " "$log" | cut -d' ' -f2- >> "$entries"
    echo "renew: $run $(tail -1 "$entries")"
done

# write the file in one step
{
    echo "# Port checksums of the first verified revision-2 RTL, one line per bench run: test, seed, core checksum, ring checksum"
    echo "# Written by tests/renew_checksums_rev2.sh from the patched bench's +checksums_renew runs"
    cat "$entries"
} > "$file.new"
mv "$file.new" "$file"
echo "renew: $(wc -l < "$entries") runs written to $file"
