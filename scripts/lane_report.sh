#!/bin/bash
# ============================================================================
# lane_report.sh : per-lane table from the figures of make targets
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
targets=$root/build/targets
run=""
out=$root/runs/lane_report.rst

while [ $# -gt 0 ]; do
    case "$1" in
        --targets) targets=$2; shift 2 ;;
        --run)     run=$2;     shift 2 ;;
        --out)     out=$2;     shift 2 ;;
        *)
            echo "usage: $0 --run NAME [--targets DIR] [--out FILE]"
            echo "LANES FAIL: unknown option $1"
            exit 2
            ;;
    esac
done

fail() {
    echo "LANES FAIL: $*"
    exit 1
}

[ -n "$run" ] || fail "no run name given (--run, or LANE_RUN= for make)"
[ -d "$targets" ] || fail "no folder $targets; make targets writes it"

# ----------------------------------------------------------------------------
# Figures of make targets
# ----------------------------------------------------------------------------

# The write-lane window is the specification's +-60 ps at the pins, less
# the 35 ps setup and 10 ps hold uncertainty that sign-off counts, so data
# may switch from 50 ps before to 25 ps after its forwarded clock. The
# limits in the figures must be these.
window=60.0
setup_uncertainty=35.0
hold_uncertainty=10.0
latest_limit=$(awk -v w=$window -v u=$setup_uncertainty 'BEGIN {printf "%.1f", w - u}')
earliest_limit=$(awk -v w=$window -v u=$hold_uncertainty 'BEGIN {printf "%.1f", u - w}')
spread_limit=25.0
insertion_limit=150.0

for corner in slow fast; do
    [ -f "$targets/clock_$corner.results" ] || fail "no $targets/clock_$corner.results"
    status=$(cat "$targets/clock_$corner.status" 2> /dev/null)
    [ "$status" = "0" ] || fail "the $corner clock session of make targets ended with status ${status:-none}"
done
[ -f "$targets/targets.txt" ] || fail "no $targets/targets.txt"

database=$(awk '$1 == "database" {print $2}' "$targets/targets.txt")
parasitics=$(awk '$1 == "parasitics" {$1 = ""; sub(/^ +/, ""); print; exit}' "$targets/targets.txt")
[ -n "$database" ] || fail "no database line in $targets/targets.txt"
case "$parasitics" in
    extracted*) ;;
    *) fail "the figures are not from extracted parasitics: ${parasitics:-no parasitics line}" ;;
esac

# One tab-separated row per figure: lane, corner, figure, target, measured,
# margin and verdict. The margin is what is left inside the target.
rows=""
problems=0
misses=0
row() {
    rows="$rows$1"$'\t'"$2"$'\t'"$3"$'\t'"$4"$'\t'"$5"$'\t'"$6"$'\t'"$7"$'\n'
}

figure() {
    local lane=$1 corner=$2 key=$3 sense=$4 limit=$5 text=$6
    local name target line count limit_found measured pins margin
    name=$([ "$corner" = slow ] && echo SS || echo FF)
    target=$([ "$sense" = max ] && echo "<= $limit" || echo ">= $limit")
    line=$(awk -v key="${key}_$corner" '$1 == "RESULT" && $2 == key' "$targets/clock_$corner.results")
    count=$(printf '%s' "$line" | grep -c '^RESULT')
    if [ "$count" -ne 1 ]; then
        row "$lane" "$name" "$text" "$target" none none "FAIL, found $count times"
        problems=$((problems + 1))
        return
    fi
    read -r _ _ limit_found measured _ <<< "$line"
    if ! [[ "$measured" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        row "$lane" "$name" "$text" "$target" "$measured" none "FAIL, not a number"
        problems=$((problems + 1))
        return
    fi
    if [ "${limit_found#[<>]=}" != "$limit" ]; then
        row "$lane" "$name" "$text" "$target" "$measured" none "FAIL, limit $limit_found"
        problems=$((problems + 1))
        return
    fi
    if [ "$sense" = max ]; then
        margin=$(awk -v l="$limit" -v m="$measured" 'BEGIN {printf "%.1f", l - m}')
    else
        margin=$(awk -v l="$limit" -v m="$measured" 'BEGIN {printf "%.1f", m - l}')
    fi
    pins=$(printf '%s' "$line" | grep -oE 'over [0-9]+ (pins|sinks)' | head -1)
    if awk -v m="$margin" 'BEGIN {exit !(m >= 0)}'; then
        row "$lane" "$name" "$text${pins:+ $pins}" "$target" "$measured" "$margin" met
    else
        row "$lane" "$name" "$text${pins:+ $pins}" "$target" "$measured" "$margin" MISS
        misses=$((misses + 1))
    fi
}

for corner in slow fast; do
    for lane in 0 1; do
        figure "write $lane" $corner tx${lane}_latest_skew   max "$latest_limit"   "latest pin after tx_clk$lane"
        figure "write $lane" $corner tx${lane}_earliest_skew min "$earliest_limit" "earliest pin after tx_clk$lane"
    done
    for lane in 0 1; do
        figure "read $lane" $corner rx_clk${lane}_spread    max "$spread_limit"    "capture spread"
        figure "read $lane" $corner rx_clk${lane}_insertion max "$insertion_limit" "insertion"
    done
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

commit=$(git -C "$root" rev-parse HEAD 2> /dev/null) || fail "$root is not a git checkout"
[ -z "$(git -C "$root" status --porcelain --untracked-files=no 2> /dev/null)" ] || \
    commit="$commit, with uncommitted changes"

widths="7 6 42 9 8 6 20"
rule=$(for width in $widths; do printf '%s  ' "$(printf '%*s' "$width" '' | tr ' ' '=')"; done | sed 's/ *$//')
format="%-7s  %-6s  %-42s  %-9s  %-8s  %-6s  %s"

mkdir -p "$(dirname "$out")" || fail "cannot make the folder of $out"
{
    echo ".. Generated by scripts/lane_report.sh (make lane-report) from the figures of"
    echo "   make targets in $targets. Do not edit."
    echo
    title="Per-lane report of run $run"
    echo "$title"
    echo "$title" | sed 's/./=/g'
    echo
    fmt -w 96 <<- EOF
	Run $run, commit $commit. The figures are those of make targets
	(scripts/clock_report.tcl) on $database, with parasitics $parasitics.

	A write-lane pin must switch within the specification's 60 ps of its forwarded clock at the
	pins. With the clock uncertainty of $setup_uncertainty ps (setup) and $hold_uncertainty ps (hold) that sign-off counts,
	data may switch from ${earliest_limit#-} ps before to $latest_limit ps after the clock. Each read lane's capture clock
	has the specification's targets of $spread_limit ps spread and $insertion_limit ps insertion. The margin is what
	is left inside the target, negative for a miss. The figures, in ps, are listed below.
	EOF
    if [ "$(echo "$parasitics" | grep -oE '[^ ,]+\.spef' | sort -u | wc -l)" -eq 1 ]; then
        echo
        echo "SS and FF are timed on one SPEF, since the kit has one extraction rule set."
    fi
    echo
    echo "$rule"
    printf "$format\n" Lane Corner Figure Target Measured Margin Verdict | sed 's/ *$//'
    echo "$rule"
    printf '%s' "$rows" | while IFS=$'\t' read -r lane corner text target measured margin verdict; do
        printf "$format\n" "$lane" "$corner" "$text" "$target" "$measured" "$margin" "$verdict" | sed 's/ *$//'
    done
    echo "$rule"
    echo
    total=$(printf '%s' "$rows" | grep -c .)
    if [ $problems -gt 0 ]; then
        echo "Of $total figures, $problems are missing or not understood and $misses are outside their targets."
    elif [ $misses -gt 0 ]; then
        echo "Of $total figures, $misses are outside their targets."
    else
        echo "All $total figures are within their targets."
    fi
} > "$out" || fail "cannot write $out"
echo "lane report: $out"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

sed -n '/^=======  /,$p' "$out"
if [ $problems -gt 0 ]; then
    echo "LANES FAIL: $problems figures missing or not understood, $misses outside their targets"
    exit 1
fi
if [ $misses -gt 0 ]; then
    echo "LANES FAIL: $misses figures outside their targets"
    exit 1
fi
echo "LANES PASS"
