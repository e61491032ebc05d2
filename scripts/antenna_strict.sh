#!/bin/bash
# usage: scripts/antenna_strict.sh GDS TOPCELL OUT [DATABASE]
set -u

gds=${1:-}
topcell=${2:-}
out=${3:-}
database=${4:-}
limit=${TIMEOUT:-5400}
threads=${THREADS:-4}

fail() {
    echo "strict antenna $topcell: FAIL ($*)"
    exit 1
}

[ -n "$out" ] || { echo "usage: $0 GDS TOPCELL OUT [DATABASE]"; exit 2; }
for tool in klayout python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$gds" ] || fail "no layout $gds"
mkdir -p "$out"
rm -f "$out/$topcell.lyrdb" "$out/$topcell.markers"

# The kit's deck counts a net as protected once any diffusion joins it at any
# layer. The strict copy credits diffusion to a layer's ratio only where it
# joins the gate through that layer or below, and takes no net as diode
# protected, so a driver that only a higher metal reaches protects nothing.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$out/strict.drc
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$deck" || fail "the strict deck was not written"
changed=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
[ "$changed" = 4 ] || fail "the strict deck differs from the kit's in $changed lines, not 4: the kit's deck has changed"
grep -q "put('has_diode', 0)" "$deck" && grep -q '{ "d" => diode, var =>' "$deck" &&
    grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "a substitution did not take in the strict deck"

start=$(date +%s)
timeout "$limit" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$topcell" \
    -rd report="$(realpath "$out")/$topcell.lyrdb" -rd threads="$threads" >"$out/$topcell.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "klayout exited with $status, see $out/$topcell.log"
[ -f "$out/$topcell.lyrdb" ] || fail "no report $out/$topcell.lyrdb"

python3 "$(dirname "$0")/antenna_markers.py" "$out/$topcell.lyrdb" "$topcell" >"$out/$topcell.markers" ||
    fail "the report $out/$topcell.lyrdb was not read"
markers=$(grep -vc '^#' "$out/$topcell.markers")
if [ "$markers" -gt 0 ] && [ -n "$database" ]; then
    DB=$database MARKERS=$out/$topcell.markers openroad -no_init -exit "$(dirname "$0")/antenna_markers.tcl" \
        >"$out/$topcell.nets.log" 2>&1 || fail "the markers were not placed on nets, see $out/$topcell.nets.log"
    grep '^marker' "$out/$topcell.nets.log"
fi
cat "$out/$topcell.markers"
if [ "$markers" -gt 0 ]; then
    fail "$markers markers in $seconds s"
fi
echo "strict antenna $topcell: PASS (no marker, $seconds s)"
