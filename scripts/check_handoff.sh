#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_ROOT:-build}
tile_views=${TILE_HANDOFF:-$build/xe_tile/handoff}
top_views=${TOP_HANDOFF:-$build/xe_top/handoff}
pin_doc=${PIN_DOC:-doc/pins}
out=${OUT:-$build/checks/handoff}
threads=${HANDOFF_THREADS:-2}
jobs=${HANDOFF_JOBS:-3}
limit=${HANDOFF_TIMEOUT:-900}
openroad_command=${OPENROAD:-openroad -no_init -exit}
levels="xe_tile xe_top flat"
modes="func shift"
corners="slow typ fast"

# Tolerances in ns, against the flow's final reports and the project's flat
# checks.
#
# Slack, flow: the flow's session reads the project's SDC with both corners
# loaded, and its port delays refer to the register nearest the mean clock
# arrival at both corners at once; the hand-off SDC refers to the nearest at its
# own corner. Port paths move by the difference, measured at 15 ps on the
# tile's out_data[41] (setup, slow) and 7 ps on out_model_data[22] (hold, fast).
#
# Insertion, flow: the same tree, parasitics and derates in both; the report
# rounds to 1 ps and the figures agree within 0.5 ps.
#
# Flat checks: the same extraction, read top first as here, but their port
# delays refer to a register chosen among all flat registers, which moved one
# port path by 29 ps against the hand-off SDC's choice.
slack_flow=0.025
insertion_flow=0.002
slack_flat=0.04
insertion_flat=0.005

failures=()
fail() {
    failures+=("$*")
}

for tool in sta openroad klayout timeout jq awk; do
    command -v $tool >/dev/null || { echo "handoff check: FAIL ($tool not found)"; exit 1; }
done
mkdir -p "$out/timing" "$out/views" || { echo "handoff check: FAIL (cannot write $out)"; exit 1; }
echo "hand-off views: $tile_views, $top_views"
start=$(date +%s)

# Sessions run in the background; a stopped check stops them too, since a
# session left behind keeps its cores for up to the time-out.
stop() {
    local job
    for job in $(jobs -p); do
        kill "$job" 2>/dev/null
    done
    echo "handoff check: FAIL (stopped)"
    exit 1
}
trap stop INT TERM

# timing sessions, a few at a time
run_timing() {
    local level=$1 mode=$2 corner=$3 session
    LEVEL=$level MODE=$mode CORNER=$corner TILE_HANDOFF=$tile_views TOP_HANDOFF=$top_views \
        timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/handoff_timing.tcl \
        >"$out/timing/${level}_${mode}_$corner.log" 2>&1 &
    session=$!
    trap 'kill $session 2>/dev/null; exit 1' TERM
    wait $session
    echo $? >"$out/timing/${level}_${mode}_$corner.status"
}
running=0
for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            rm -f "$out/timing/${level}_${mode}_$corner".{log,status}
            run_timing $level $mode $corner &
            running=$((running + 1))
            if [ $running -ge "$jobs" ]; then
                wait -n
                running=$((running - 1))
            fi
        done
    done
done
wait

# views
for level in xe_tile xe_top; do
    views=$([ $level = xe_tile ] && echo "$tile_views" || echo "$top_views")
    LEVEL=$level LEF=$views/$level.lef PIN_TABLES="$views/pins $pin_doc" \
        timeout "$limit" $openroad_command scripts/handoff_views.tcl >"$out/views/$level.lef.log" 2>&1
    echo $? >"$out/views/$level.lef.status"
    timeout "$limit" klayout -b -r scripts/handoff_gds.py -rd level=$level -rd gds="$views/$level.gds" \
        -rd netlist="$views/$level.v" -rd pins="$views/pins" >"$out/views/$level.gds.log" 2>&1
    echo $? >"$out/views/$level.gds.status"
done
elapsed=$(($(date +%s) - start))

# A session passes on exit 0 with its PASS line; anything else is its failure.
verdict_of() {
    local log=$1 title=$2 status
    status=$(cat "${log%.log}.status" 2>/dev/null)
    local line
    line=$(grep "^$title: " "$log" 2>/dev/null | tail -1)
    if [ "$status" = 0 ] && [ "$line" = "$title: PASS" ]; then
        echo PASS
    elif [ "$status" = 124 ]; then
        echo "FAIL (timed out after $limit s)"
    elif [ -n "$line" ] && [ "$line" != "$title: PASS" ]; then
        echo "${line#"$title: "}"
    else
        echo "FAIL (no verdict, exit ${status:-unknown})"
    fi
}

number='^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$'
declare -A figures
for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            log=$out/timing/${level}_${mode}_$corner.log
            verdict=$(verdict_of "$log" "handoff timing $level $mode $corner")
            figures[$level.$mode.$corner.verdict]=$verdict
            [ "$verdict" = PASS ] || fail "timing $level $mode $corner: $verdict"
            names="setup hold registers insertion_min insertion_max insertion_mean insertion_skew"
            [ $level = flat ] && names="$names no_derate_min no_derate_max no_derate_late_mean no_derate_skew"
            for name in $names; do
                value=$(awk -v name=$name '$1 == "figure" && $2 == name { value = $3 } END { print value }' "$log" 2>/dev/null)
                if [[ $value =~ $number ]]; then
                    figures[$level.$mode.$corner.$name]=$value
                elif [ "$verdict" = PASS ]; then
                    fail "timing $level $mode $corner: no figure $name"
                fi
            done
        done
    done
done
for level in xe_tile xe_top; do
    for view in lef gds; do
        log=$out/views/$level.$view.log
        title=$([ $view = lef ] && echo "handoff views $level" || echo "handoff gds $level")
        verdict=$(verdict_of "$log" "$title")
        # OpenROAD reports a broken LEF as a warning and carries on.
        if [ "$verdict" = PASS ] && grep -q '^\[\(WARNING\|ERROR\)' "$log"; then
            verdict="FAIL ($(grep -m1 '^\[\(WARNING\|ERROR\)' "$log"))"
        fi
        figures[$level.$view]=$verdict
        [ "$verdict" = PASS ] || fail "$view $level: $verdict"
    done
done

# reference figures
declare -A references
declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
final_line='wns +(-?[0-9.]+) .* hold slow +(-?[0-9.]+) fast +(-?[0-9.]+)'
clock_line='^clk: ([0-9]+) flops, insertion ([0-9.]+) to ([0-9.]+) ns \(mean ([0-9.]+)\), skew ([0-9.]+) ns$'
reference() {
    local key=$1 value=$2 origin=$3
    if [[ $value =~ $number ]]; then
        references[$key]=$value
    else
        fail "no reference figure $key in $origin"
    fi
}
for level in xe_tile xe_top; do
    summary=$build/$level/reports/summary.txt
    line=$(grep '^final ' "$summary" 2>/dev/null | tail -1)
    if [[ $line =~ $final_line ]]; then
        matched=("${BASH_REMATCH[@]}")
        reference flow.$level.setup.slow "${matched[1]}" "$summary"
        reference flow.$level.hold.slow "${matched[2]}" "$summary"
        reference flow.$level.hold.fast "${matched[3]}" "$summary"
    else
        fail "no final line in $summary"
    fi
    latency=$build/$level/reports/final_latency.rpt
    read -r early late < <(awk '
        /^Clock / { clock = ($2 == "clk") }
        clock && /^rise -> rise/ { rise = 1; next }
        /^(fall|rise) -> / { rise = 0 }
        clock && rise && /^ *-?[0-9.]+ +-?[0-9.]+ latency$/ { print $1, $2; exit }' "$latency" 2>/dev/null)
    reference flow.$level.insertion_min "${early:-}" "$latency"
    reference flow.$level.insertion_max "${late:-}" "$latency"

    report=$build/signoff/$level/report.json
    for mode in $modes; do
        for corner in $corners; do
            for pair in setup:setup_slack hold:hold_slack insertion_mean:clock_arrival_clk; do
                key=${pair#*:}_${mode}_${corner_names[$corner]}_ns
                value=$(jq -r --arg key "$key" '.figures[$key] // empty' "$report" 2>/dev/null)
                reference signoff.$level.$mode.$corner.${pair%%:*} "$value" "$report"
            done
        done
    done
done
for mode in $modes; do
    for corner in slow fast; do
        log=$build/checks/flat/flat_timing/${mode}_$corner.log
        reference flat.$mode.$corner.setup "$(awk '$1 == "all" && $2 == "setup" { print $3; exit }' "$log" 2>/dev/null)" "$log"
        reference flat.$mode.$corner.hold "$(awk '$1 == "all" && $2 == "hold" { print $3; exit }' "$log" 2>/dev/null)" "$log"
        log=$build/checks/flat/clock_tree_report/${mode}_$corner.log
        line=$(grep -m1 '^clk: ' "$log" 2>/dev/null)
        if [[ $line =~ $clock_line ]]; then
            matched=("${BASH_REMATCH[@]}")
            reference flat.$mode.$corner.registers "${matched[1]}" "$log"
            reference flat.$mode.$corner.no_derate_min "${matched[2]}" "$log"
            reference flat.$mode.$corner.no_derate_max "${matched[3]}" "$log"
            reference flat.$mode.$corner.no_derate_late_mean "${matched[4]}" "$log"
            reference flat.$mode.$corner.no_derate_skew "${matched[5]}" "$log"
        else
            fail "no clk line in $log"
        fi
    done
done

# Comparisons, a row each, judged where a tolerance is given. A missing figure
# has failed already where it was read.
rows=()
compare() {
    local level=$1 mode=$2 corner=$3 figure=$4 here=$5 there=$6 source=$7 tolerance=$8
    if [ -z "$here" ] || [ -z "$there" ]; then
        rows+=("$(printf '%-8s %-6s %-10s %-20s %9s %9s  %-9s %9s %9s  %s' $level $mode $corner $figure \
            "${here:--}" "${there:--}" $source - "$tolerance" missing)")
        return
    fi
    local row
    row=$(awk -v here="$here" -v there="$there" -v tolerance="$tolerance" 'BEGIN {
        difference = here - there
        if (tolerance == "-") verdict = "reported"
        else verdict = (difference > tolerance + 1e-9 || -difference > tolerance + 1e-9) ? "OVER" : "ok"
        format = (here == int(here) && there == int(there)) ? "%d %d %+d %s" : "%.4f %.4f %+.4f %s"
        printf format, here, there, difference, verdict }')
    read -r shown_here shown_there difference verdict <<<"$row"
    rows+=("$(printf '%-8s %-6s %-10s %-20s %9s %9s  %-9s %9s %9s  %s' $level $mode $corner $figure \
        $shown_here $shown_there $source $difference $tolerance $verdict)")
    [ "$verdict" != OVER ] || fail "$source $level $mode $corner $figure: $here against $there, off by $difference (tolerance $tolerance)"
}
# the flow's latency report spans both of its corners, so both must be here
minimum() {
    [ -n "$1" ] && [ -n "$2" ] && awk -v a="$1" -v b="$2" 'BEGIN { print (a + 0 < b + 0) ? a : b }'
}
maximum() {
    [ -n "$1" ] && [ -n "$2" ] && awk -v a="$1" -v b="$2" 'BEGIN { print (a + 0 > b + 0) ? a : b }'
}
get() {
    echo "${figures[$1]:-}"
}

for level in xe_tile xe_top; do
    compare $level func slow setup "$(get $level.func.slow.setup)" "${references[flow.$level.setup.slow]:-}" flow $slack_flow
    compare $level func slow hold "$(get $level.func.slow.hold)" "${references[flow.$level.hold.slow]:-}" flow $slack_flow
    compare $level func fast hold "$(get $level.func.fast.hold)" "${references[flow.$level.hold.fast]:-}" flow $slack_flow
    compare $level func slow+fast insertion_min \
        "$(minimum "$(get $level.func.slow.insertion_min)" "$(get $level.func.fast.insertion_min)")" \
        "${references[flow.$level.insertion_min]:-}" flow $insertion_flow
    compare $level func slow+fast insertion_max \
        "$(maximum "$(get $level.func.slow.insertion_max)" "$(get $level.func.fast.insertion_max)")" \
        "${references[flow.$level.insertion_max]:-}" flow $insertion_flow
done
for mode in $modes; do
    for corner in slow fast; do
        for name in setup hold; do
            compare flat $mode $corner $name "$(get flat.$mode.$corner.$name)" "${references[flat.$mode.$corner.$name]:-}" \
                flat $slack_flat
        done
        compare flat $mode $corner registers "$(get flat.$mode.$corner.registers)" \
            "${references[flat.$mode.$corner.registers]:-}" flat 0
        for name in no_derate_min no_derate_max no_derate_late_mean no_derate_skew; do
            compare flat $mode $corner $name "$(get flat.$mode.$corner.$name)" "${references[flat.$mode.$corner.$name]:-}" \
                flat $insertion_flat
        done
    done
done
for level in xe_tile xe_top; do
    for mode in $modes; do
        for corner in $corners; do
            for name in setup hold insertion_mean; do
                compare $level $mode $corner $name "$(get $level.$mode.$corner.$name)" \
                    "${references[signoff.$level.$mode.$corner.$name]:-}" sign-off -
            done
        done
    done
done

# summary
{
    echo "hand-off check of $tile_views and $top_views"
    echo
    echo "timing, ns; insertion at the clk registers' clock pins, rise, as the hand-off SDC times it"
    printf '%-8s %-6s %-6s %9s %9s %9s %9s %9s %9s %9s  %s\n' level mode corner setup hold "ins min" "ins max" \
        "ins mean" skew registers verdict
    for level in $levels; do
        for mode in $modes; do
            for corner in $corners; do
                values=()
                for name in setup hold insertion_min insertion_max insertion_mean insertion_skew; do
                    value=$(get $level.$mode.$corner.$name)
                    values+=("$([ -n "$value" ] && printf '%.4f' "$value" || echo -)")
                done
                printf '%-8s %-6s %-6s %9s %9s %9s %9s %9s %9s %9s  %s\n' $level $mode $corner "${values[@]}" \
                    "$(get $level.$mode.$corner.registers)" "$(get $level.$mode.$corner.verdict)"
            done
        done
    done
    echo
    echo "flat, without derates as the project's clock tree check measures: min, max, late mean and skew of clk"
    printf '%-6s %-6s %9s %9s %9s %9s\n' mode corner min max "late mean" skew
    for mode in $modes; do
        for corner in $corners; do
            values=()
            for name in no_derate_min no_derate_max no_derate_late_mean no_derate_skew; do
                value=$(get flat.$mode.$corner.$name)
                values+=("$([ -n "$value" ] && printf '%.4f' "$value" || echo -)")
            done
            printf '%-6s %-6s %9s %9s %9s %9s\n' $mode $corner "${values[@]}"
        done
    done
    echo
    echo "comparisons, ns: flow = final reports, flat = the project's flat checks, sign-off = reported only"
    printf '%-8s %-6s %-10s %-20s %9s %9s  %-9s %9s %9s  %s\n' level mode corner figure here reference source \
        difference tolerance verdict
    printf '%s\n' "${rows[@]}"
    echo
    echo "views"
    for level in xe_tile xe_top; do
        echo "lef $level: $(get $level.lef)"
        echo "gds $level: $(get $level.gds)"
        grep '^\(top cells\|macros placed\|standard cells\|empty cells\):' "$out/views/$level.gds.log" 2>/dev/null |
            sed 's/^/  /'
    done
    echo
    echo "run time ${elapsed} s"
    if [ ${#failures[@]} -gt 0 ]; then
        echo
        echo "failures"
        printf '  %s\n' "${failures[@]}"
    fi
} | tee "$out/summary.txt"

if [ ${#failures[@]} -gt 0 ]; then
    count=${#failures[@]}
    echo "handoff check: FAIL ($count $([ $count = 1 ] && echo failure || echo failures), first: ${failures[0]})" |
        tee -a "$out/summary.txt"
    exit 1
fi
echo "handoff check: PASS" | tee -a "$out/summary.txt"
