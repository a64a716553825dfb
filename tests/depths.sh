#!/usr/bin/env bash
set -euo pipefail

if [ $# -eq 0 ]; then
    echo "usage: tests/depths.sh DEPTH..." >&2
    exit 2
fi

# BENCH FROM DESIGN.JSON
read_design() {
    python3 -c 'import json, sys
design = json.load(open("design.json"))
macros = [macro["model"] for macro in design["macros"] if macro.get("model")]
key = sys.argv[1]
values = {"rtl": design["files"], "bench": design["bench"]["files"], "models": macros, "top": [design["bench"]["top"]],
          "plusargs": design["bench"]["plusargs"], "period": [str(design["clocks"][0]["period_ns"])]}[key]
print("\n".join(values))' "$1"
}
mapfile -t rtl < <(read_design rtl)
mapfile -t bench < <(read_design bench)
mapfile -t models < <(read_design models)
mapfile -t runs < <(read_design plusargs)
top=$(read_design top)
period=$(read_design period)

failed=()
for depth in "$@"; do
    folder=build/depths/$depth
    rm -rf "$folder"
    mkdir -p "$folder/rtl"

    # PARAMETERS
    # Every RTL file is copied beside the changed header, so each include finds it whatever the search order.
    cp rtl/*.v rtl/*.vh "$folder/rtl/"
    sed -E "s/^(.*DELAY_DEPTH[^0-9]*)[0-9]+/\1$depth/" rtl/enc_params.vh > "$folder/rtl/enc_params.vh"
    if ! grep -Eq "DELAY_DEPTH[^0-9]*$depth\b" "$folder/rtl/enc_params.vh"; then
        echo "depth $depth: DELAY_DEPTH not found in rtl/enc_params.vh" >&2
        exit 1
    fi

    # BUILD
    sources=()
    for file in "${rtl[@]}"; do sources+=("$folder/$file"); done
    sources+=("${models[@]}" tests/models/ICGx2_ASAP7_75t_L.v "${bench[@]}")
    # The bench's long test tasks take many minutes to optimise, so the model is compiled at -O0.
    if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module "$top" -I"$folder/rtl" \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
            --Mdir "$folder/obj" -o bench "${sources[@]}" > "$folder/build.log" 2>&1; then
        echo "depth $depth: bench build failed, see $folder/build.log"
        failed+=("$depth")
        continue
    fi

    # RUNS
    number=0
    for plusargs in "${runs[@]}"; do
        number=$((number + 1))
        log=$folder/run_$number.log
        # shellcheck disable=SC2086
        timeout 600 "$folder/obj/bench" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
        verdict=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1 || true)
        if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
            echo "depth $depth: $plusargs failed, see $log"
            failed+=("$depth:$plusargs")
            continue
        fi
        reported=$(sed -nE 's/^FIGURE delay_depth ([0-9]+).*/\1/p' "$log" | tail -n 1)
        if [ -n "$reported" ] && [ "$reported" != "$depth" ]; then
            echo "depth $depth: $plusargs reports delay_depth $reported"
            failed+=("$depth:$plusargs")
            continue
        fi
        echo "depth $depth: $plusargs passed"
    done
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "depths failed: ${failed[*]}"
    exit 1
fi
echo "depths passed: $*"
