#!/bin/bash
# usage: tests/tile/run_tile_bench.sh   (WIDTHS and TILES pick the runs, RTL_DIR replaces rtl/, OUT is the work folder)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/checks/tile_bench}
rtl_dir=${RTL_DIR:-rtl}
widths=${WIDTHS:-7 8 9 10}
tiles=${TILES:-0 1 2 3 4 5}
cases=tests/cases/tile
bench=tests/tile/xe_tile_tb.sv
gate_model=tests/scan/sg13g2_slgcp_1.v
mkdir -p "$out"

fail() {
    echo "tile bench: FAIL ($*)"
    exit 1
}

command -v verilator >/dev/null || fail "verilator not found"

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/xe_tile.json) ||
    fail "cannot read the file list of designs/xe_tile.json"
sources=()
for file in $files; do
    sources+=("$rtl_dir/${file#rtl/}")
done
for file in "${sources[@]}" "$gate_model" "$bench" "$cases/stim.hex"; do
    [ -f "$file" ] || fail "missing $file"
done

status=0
for width in $widths; do
    build=$out/w$width
    rm -rf "$build"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module xe_tile_tb \
        -GCOEF_WIDTH=$width -Mdir "$build" -o tile_bench \
        "$gate_model" "${sources[@]}" "$bench" >"$out/w$width.build.log" 2>&1 ||
        { tail -20 "$out/w$width.build.log"; fail "width $width did not build, see $out/w$width.build.log"; }
    for tile in $tiles; do
        log=$out/w${width}_t$tile.log
        timeout 120 "$build/tile_bench" +cases=$cases +tile=$tile >"$log" 2>&1
        result=$?
        if [ $result -eq 0 ] && grep -q '^tile bench: PASS$' "$log" && ! grep -q 'FAIL' "$log"; then
            echo "$(grep '^tile bench: width' "$log")"
        else
            cat "$log" | head -25
            echo "width $width, tile $tile: FAIL (exit $result, see $log)"
            status=1
        fi
    done
done

[ $status -eq 0 ] || fail "a run failed"
echo "tile bench: PASS"
