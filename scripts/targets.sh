#!/bin/bash
# ============================================================================
# targets.sh : clock, lane, SLVT and utilization targets of a layout
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
variant=${FLOW_VARIANT:-base}
results=$root/build/flow/results/asap7/ksch/$variant
odb=$results/6_final.odb
floorplan=$results/2_floorplan.odb
spef_slow=""
spef_fast=""
edit=""
floorplan_edit=""
out=$root/build/targets
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

while [ $# -gt 0 ]; do
    case "$1" in
        --odb)            odb=$2;            shift 2 ;;
        --floorplan)      floorplan=$2;      shift 2 ;;
        --spef)           spef_slow=$2; spef_fast=$2; shift 2 ;;
        --spef-slow)      spef_slow=$2;      shift 2 ;;
        --spef-fast)      spef_fast=$2;      shift 2 ;;
        --edit)           edit=$2;           shift 2 ;;
        --floorplan-edit) floorplan_edit=$2; shift 2 ;;
        --out)            out=$2;            shift 2 ;;
        *)
            echo "usage: $0 [--odb FILE] [--floorplan FILE] [--spef FILE | --spef-slow FILE --spef-fast FILE]"
            echo "          [--edit FILE] [--floorplan-edit FILE] [--out DIR]"
            echo "TARGETS FAIL: unknown option $1"
            exit 2
            ;;
    esac
done

fail() {
    echo "TARGETS FAIL: $*"
    exit 1
}

absolute() {
    [ -z "$1" ] || echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

for tool in openroad make timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$odb" "$floorplan" $spef_slow $spef_fast $edit $floorplan_edit; do
    [ -f "$file" ] || fail "no file $file"
done
[ -z "$spef_slow" ] && [ -n "$spef_fast" ] && fail "a fast SPEF without a slow one"
[ -n "$spef_slow" ] && [ -z "$spef_fast" ] && fail "a slow SPEF without a fast one"

odb=$(absolute "$odb")
floorplan=$(absolute "$floorplan")
spef_slow=$(absolute "$spef_slow")
spef_fast=$(absolute "$spef_fast")
edit=$(absolute "$edit")
floorplan_edit=$(absolute "$floorplan_edit")

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
out=$(absolute "$out")

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# The flow's own lists: LVT, RVT and SLVT cells and the register files.
cd "$root"
libraries() {
    make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
        WORK_HOME="$out/flow" "print-$1" 2> /dev/null | sed -n "s/^$1: *//p"
}
slow_libs=$(libraries SLOW_LIB_FILES)
fast_libs=$(libraries FAST_LIB_FILES)
for list in "$slow_libs" "$fast_libs"; do
    [ "$(echo $list | wc -w)" -gt 0 ] || fail "no library list from the flow settings"
    for library in $list; do
        [ -f "$library" ] || fail "no library $library"
    done
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Two corner sessions at a time, four threads each.
clock_session() {
    local corner=$1 libs=$2 spef=$3
    KSCH_ROOT=$root KSCH_TARGET_ODB=$odb KSCH_TARGET_CORNER=$corner KSCH_TARGET_LIBS=$libs \
    KSCH_TARGET_SPEF=$spef KSCH_TARGET_EDIT=$edit \
    KSCH_TARGET_REPORT=$out/clock_$corner.txt KSCH_TARGET_RESULTS=$out/clock_$corner.results \
        timeout 3600 openroad -exit -no_init -no_splash -threads 4 "$root/scripts/clock_report.tcl" \
        > "$out/clock_$corner.log" 2>&1
    echo $? > "$out/clock_$corner.status"
}

cells_session() {
    local stage=$1 database=$2 change=$3
    KSCH_ROOT=$root KSCH_TARGET_ODB=$database KSCH_TARGET_STAGE=$stage KSCH_TARGET_EDIT=$change \
    KSCH_TARGET_REPORT=$out/cells_$stage.txt KSCH_TARGET_RESULTS=$out/cells_$stage.results \
        timeout 1200 openroad -exit -no_init -no_splash -threads 4 "$root/scripts/cells_report.tcl" \
        > "$out/cells_$stage.log" 2>&1
    echo $? > "$out/cells_$stage.status"
}

start=$(date +%s)
clock_session slow "$slow_libs" "$spef_slow" &
clock_session fast "$fast_libs" "$spef_fast" &
wait
cells_session floorplan "$floorplan" "$floorplan_edit"
cells_session layout "$odb" "$edit"
echo "sessions: $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Every key below must come back from its session, or the run fails.
expected=""
for corner in slow fast; do
    for key in core_clk_insertion core_clk_skew \
               rx_clk0_insertion rx_clk0_spread rx_clk1_insertion rx_clk1_spread \
               tx0_latest_skew tx0_earliest_skew tx1_latest_skew tx1_earliest_skew \
               rx0_input_hold rx0_write_hold rx1_input_hold rx1_write_hold; do
        expected="$expected ${key}_$corner"
    done
done
[ -n "$spef_slow" ] && expected="$expected parasitics_slow parasitics_fast"
expected="$expected utilization_floorplan slvt_share_layout utilization_layout utilization_free_layout"

summary=$out/targets.txt
problems=0
{
    echo "targets of ksch"
    echo "database    $odb"
    echo "floorplan   $floorplan"
    if [ -n "$spef_slow" ]; then
        echo "parasitics  extracted: $spef_slow (SS), $spef_fast (FF)"
    else
        echo "parasitics  placement estimate, not for sign-off"
    fi
    [ -n "$edit$floorplan_edit" ] && echo "edited by   $edit $floorplan_edit"
    echo
    printf "%-30s %-10s %-10s %-7s %s\n" target limit measured verdict description
} > "$summary"

for session in clock_slow clock_fast cells_floorplan cells_layout; do
    status=$(cat "$out/$session.status" 2> /dev/null)
    if [ "$status" != "0" ]; then
        echo "session $session ended with status ${status:-none}, see $out/$session.log" >> "$summary"
        problems=$((problems + 1))
    fi
done

all_results=$(cat "$out"/*.results 2> /dev/null)
for key in $expected; do
    line=$(echo "$all_results" | awk -v key="$key" '$1 == "RESULT" && $2 == key' )
    count=$(echo -n "$line" | grep -c '^RESULT')
    if [ "$count" -ne 1 ]; then
        printf "%-30s %-10s %-10s %-7s %s\n" "$key" "" none FAIL "found $count times, not measured" >> "$summary"
        problems=$((problems + 1))
        continue
    fi
    read -r _ name limit measured verdict description <<< "$line"
    case "$verdict" in
        PASS|FIGURE) ;;
        FAIL) problems=$((problems + 1)) ;;
        *)
            verdict="FAIL"
            description="unknown verdict: $description"
            problems=$((problems + 1))
            ;;
    esac
    printf "%-30s %-10s %-10s %-7s %s\n" "$name" "$limit" "$measured" "$verdict" "$description" >> "$summary"
done

# A key that no one asked for is a result that this summary would drop.
extra=$(echo "$all_results" | awk '$1 == "RESULT" {print $2}' | while read -r name; do
    case " $expected " in *" $name "*) ;; *) echo "$name" ;; esac
done)
for name in $extra; do
    line=$(echo "$all_results" | awk -v key="$name" '$1 == "RESULT" && $2 == key')
    read -r _ name limit measured verdict description <<< "$line"
    [ "$verdict" = "FIGURE" ] || problems=$((problems + 1))
    printf "%-30s %-10s %-10s %-7s %s\n" "$name" "$limit" "$measured" "$verdict" "$description" >> "$summary"
done

echo >> "$summary"
if [ $problems -eq 0 ] && [ -z "$spef_slow" ]; then
    echo "TARGETS PASS on placement estimates" >> "$summary"
elif [ $problems -eq 0 ]; then
    echo "TARGETS PASS" >> "$summary"
else
    echo "TARGETS FAIL: $problems" >> "$summary"
fi
cat "$summary"
[ $problems -eq 0 ]
