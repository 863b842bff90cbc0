#!/usr/bin/env bash
# One-lane bench
set -euo pipefail
cd "$(dirname "$0")/.."
out=${BUILD:-build}/one_lane
stored=tests/cases/checksums_one_lane.txt
renew=0
if [ "${1:-}" = "--renew" ]; then
    renew=1
elif [ $# -gt 0 ]; then
    echo "usage: tests/one_lane.sh [--renew]"
    exit 2
fi

# find the kit's models of the clock gate cell and the SRAMs
if [ -z "${PDK_ROOT:-}" ]; then
    echo "one-lane: PDK_ROOT is not set"
    exit 1
fi
kit=$PDK_ROOT/sky130A/libs.ref
libraries=("$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")
srams=("$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
       "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v")
for model in "${libraries[@]}" "${srams[@]}"; do
    if [ ! -f "$model" ]; then
        echo "one-lane: $model is missing"
        exit 1
    fi
done

# read the sources, the runs and the core clock from design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# build the design and the bench with one lane
# The C++ is compiled at -O0, which builds in a quarter of a minute where -O1 takes two.
rm -rf "$out"
mkdir -p "$out"
echo "one-lane: building $top with BENCH_ONE_LANE in $out"
# shellcheck disable=SC2086
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_ONE_LANE --x-initial unique --x-assign unique \
        --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench \
        --output-groups 4 --output-split-cfuncs 1000 -Itb -Irtl \
        -v "${libraries[0]}" -v "${libraries[1]}" "${srams[@]}" $rtl $bench > "$out/build.log" 2>&1; then
    echo "one-lane: Verilator failed, see $out/build.log"
    exit 1
fi
if ! make -s -C "$out/obj" -f Vbench.mk -j "${THREADS:-4}" OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
    echo "one-lane: the C++ build failed, see $out/build.log"
    exit 1
fi

# run each of the bench's runs against the one-lane checksums
entries=$out/entries.txt
: > "$entries"
passed=0
failed=0
number=0
while IFS= read -r args; do
    number=$((number + 1))
    name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$out/run$number.log
    extra=(+checksums=$stored)
    if [ "$renew" -eq 1 ]; then
        extra=(+checksums_renew)
    fi
    status=0
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" $args "${extra[@]}" +period_ns=$period > "$log" 2>&1 < /dev/null || status=$?
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        passed=$((passed + 1))
        echo "one-lane: $name passed"
        grep -m1 "^CHECKSUM_ENTRY " "$log" | cut -d' ' -f2- >> "$entries" || true
    else
        failed=$((failed + 1))
        reason=$(grep -m1 -e "BENCH FAIL" -e "%Error" "$log" || echo "exit status $status, last line: $last")
        echo "one-lane: $name FAILED: $reason"
    fi
done <<< "$runs"
echo "one-lane: $passed passed, $failed failed"
if [ "$passed" -eq 0 ] || [ "$failed" -ne 0 ]; then
    exit 1
fi

# write the renewed checksums in one step
if [ "$renew" -eq 1 ]; then
    if [ "$(wc -l < "$entries")" -ne "$passed" ]; then
        echo "one-lane: a run printed no checksum entry"
        exit 1
    fi
    {
        echo "# Port checksums of the one-lane build, one line per bench run: test, seed, core checksum, ring checksum"
        echo "# Written by tests/one_lane.sh --renew from the bench's +checksums_renew runs"
        cat "$entries"
    } > "$stored.new"
    mv "$stored.new" "$stored"
    echo "one-lane: $passed runs written to $stored"
fi
