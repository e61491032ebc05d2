#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_ROOT:-build}
tile_views=${TILE_HANDOFF:-$build/xe_tile/handoff}
top_views=${TOP_HANDOFF:-$build/xe_top/handoff}
out=${1:-$build/checks/handoff/cases}
moved_pin=${MOVED_PIN:-hwrite}

fail() {
    echo "handoff cases: FAIL ($*)"
    exit 1
}

# A case is a folder of links to one level's views with one file spoiled, the
# variable that points the check at it, and the text its failure must carry.
new_case() {
    local name=$1 variable=$2 source=$3 level=$4
    local folder=$out/$name/$level
    rm -rf "${out:?}/$name"
    mkdir -p "$folder" || fail "cannot write $folder"
    [ -d "$source" ] || fail "missing $source"
    for path in "$source"/*; do
        ln -s "$(realpath "$path")" "$folder/$(basename "$path")" || fail "cannot link $path"
    done
    echo "$variable=$folder" >"$out/$name/variables"
}

# tile slow SPEF with the typical corner's capacitance unit
new_case tile_slow_spef_unit TILE_HANDOFF "$tile_views" xe_tile
spef=$out/tile_slow_spef_unit/xe_tile/xe_tile_slow.spef
rm "$spef"
sed '0,/^\*C_UNIT .*/s//*C_UNIT 1 PF/' "$tile_views/xe_tile_slow.spef" >"$spef" || fail "cannot write $spef"
grep -m1 -qx '\*C_UNIT 1 PF' "$spef" || fail "no capacitance unit replaced in $spef"
echo 'xe_tile_slow.spef has *C_UNIT 1 PF' >"$out/tile_slow_spef_unit/expect"

# One top pin moved along its edge by ten tracks, still on its layer and the
# edge, so only the pin tables tell.
new_case top_lef_pin_moved TOP_HANDOFF "$top_views" xe_top
lef=$out/top_lef_pin_moved/xe_top/xe_top.lef
rm "$lef"
awk -v pin="$moved_pin" '
    $1 == "SIZE" { width = $2 }
    $1 == "PIN" { inside = ($2 == pin) }
    inside && $1 == "RECT" && !moved {
        if ($2 == 0 || $4 == width) { $3 += 4.2; $5 += 4.2 } else { $2 += 4.8; $4 += 4.8 }
        $0 = "        " $0
        moved = 1
    }
    { print }
    END { if (!moved) exit 3 }' "$top_views/xe_top.lef" >"$lef" || fail "no pin $moved_pin moved in $lef"
echo "pin $moved_pin of " >"$out/top_lef_pin_moved/expect"

for name in tile_slow_spef_unit top_lef_pin_moved; do
    echo "$name: $(cat "$out/$name/variables")"
done
