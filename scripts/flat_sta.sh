#!/bin/bash
# usage: [TILE_DB=... TOP_DB=... TILE_SPEF=... TOP_SPEF=...] scripts/flat_sta.sh clock_tree_report|flat_timing
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
check=${1:-}
out=${OUT:-build/checks/flat}
threads=${THREADS:-4}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}

case $check in
    clock_tree_report) title="clock tree" ;;
    flat_timing) title="flat timing" ;;
    *) echo "usage: $0 clock_tree_report|flat_timing"; exit 2 ;;
esac

fail() {
    echo "$title: FAIL ($*)"
    exit 1
}

for tool in openroad sta; do
    command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$out/$check"

latest() {
    ls build/$1/[0-9]*.odb 2>/dev/null | sort -V | tail -1
}

# Without extracted parasitics the database's placement gives an estimate.
prepare() {
    local level=$1 netlist=$2 spef=$3 database=$4
    if [ -n "$netlist" ]; then
        [ -f "$netlist" ] || fail "missing netlist $netlist"
        prepared_netlist=$netlist
        prepared_spef=$spef
        return
    fi
    [ -n "$database" ] && [ -f "$database" ] || fail "no database for $level"
    prepared_netlist=$out/$level.v
    prepared_spef=$spef
    local estimate=
    if [ -z "$spef" ]; then
        prepared_spef=$out/$level.estimated.spef
        estimate=$prepared_spef
    fi
    DB=$database NETLIST=$prepared_netlist SPEF=$estimate VIEWS=build/xe_tile/views \
        openroad -no_init -exit -threads "$threads" scripts/write_netlist.tcl >"$out/$level.netlist.log" 2>&1 ||
        fail "writing the $level netlist failed, see $out/$level.netlist.log"
    grep -q '^write_netlist: xe_' "$out/$level.netlist.log" || fail "no $level netlist, see $out/$level.netlist.log"
    echo "$level: $prepared_netlist from $database, parasitics ${prepared_spef:-none}${estimate:+ (placement estimate)}"
}

# Each corner reads the wires as sign-off's extraction corners do: 12% more
# capacitance than nominal at the slow corner and 12% less at the fast one.
# The copies differ from their source only in the capacitance unit.
capacitance_scale() {
    case $1 in
        slow) echo 1.12 ;;
        fast) echo 0.88 ;;
        *) return 1 ;;
    esac
}
corner_copies() {
    local level=$1 spef=$2 corner scale source target
    for corner in $corners; do
        scale=$(capacitance_scale "$corner") || fail "no capacitance scale for corner $corner"
        source=${spef//CORNER/$corner}
        [ -f "$source" ] || fail "missing parasitics $source"
        target=$out/${level}_$corner.spef
        awk -v scale="$scale" '
            /^\*C_UNIT / && !done { printf "*C_UNIT %g %s\n", $2 * scale, $3; done = 1; next }
            { print }
            END { if (!done) exit 3 }' "$source" >"$target" || fail "no capacitance unit in $source"
    done
    corner_spef=$out/${level}_CORNER.spef
}

prepare xe_tile "${TILE_NETLIST:-}" "${TILE_SPEF:-}" "${TILE_DB:-$(latest xe_tile)}"
tile_netlist=$prepared_netlist
corner_copies xe_tile "$prepared_spef"
tile_spef=$corner_spef
prepare xe_top "${TOP_NETLIST:-}" "${TOP_SPEF:-}" "${TOP_DB:-$(latest xe_top)}"
top_netlist=$prepared_netlist
corner_copies xe_top "$prepared_spef"
top_spef=$corner_spef
echo "parasitics per corner: $(for corner in $corners; do printf '%s x%s ' $corner $(capacitance_scale $corner); done)"

result=0
verdicts=()
for mode in $modes; do
    for corner in $corners; do
        log=$out/$check/${mode}_$corner.log
        echo "== $mode, $corner corner"
        MODE=$mode CORNER=$corner TILE_NETLIST=$tile_netlist TOP_NETLIST=$top_netlist \
            TILE_SPEF=$tile_spef TOP_SPEF=$top_spef REPORT=$out/$check/${mode}_$corner.rpt \
            timeout 1800 sta -no_init -no_splash -threads "$threads" -exit scripts/$check.tcl >"$log" 2>&1
        status=$?
        tail -n 40 "$log"
        verdict=$(grep "^$title $mode $corner: " "$log" | tail -1)
        if [ -z "$verdict" ]; then
            verdict="$title $mode $corner: FAIL (no verdict, sta exited with $status)"
        elif [ $status -ne 0 ] && [[ $verdict == *PASS* ]]; then
            verdict="$title $mode $corner: FAIL (sta exited with $status)"
        fi
        [[ $verdict == *": PASS"* ]] || result=1
        verdicts+=("$verdict")
    done
done

echo "== summary"
printf '%s\n' "${verdicts[@]}"
if [ $result -eq 0 ]; then
    echo "$title: PASS"
else
    echo "$title: FAIL"
fi
exit $result
