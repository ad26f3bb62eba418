#!/bin/bash
# ============================================================================
# views_check.sh : hand-off views read back once
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
views=$root/build/views
out=""
edit=""
tolerance=1.0
share=2.0
threads=4
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

while [ $# -gt 0 ]; do
    case "$1" in
        --views)     views=$2;     shift 2 ;;
        --out)       out=$2;       shift 2 ;;
        --edit-lib)  edit=$2;      shift 2 ;;
        --tolerance) tolerance=$2; shift 2 ;;
        --share)     share=$2;     shift 2 ;;
        --threads)   threads=$2;   shift 2 ;;
        *)
            echo "usage: $0 [--views DIR] [--out DIR] [--edit-lib AWK] [--tolerance PS] [--share PERCENT] [--threads N]"
            echo "VIEWS CHECK FAIL: unknown option $1"
            exit 2
            ;;
    esac
done

fail() {
    echo "VIEWS CHECK FAIL: $*"
    exit 1
}

absolute() {
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

for tool in openroad sta yosys make timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -d "$views" ] || fail "no folder $views; make views writes it"
views=$(absolute "$views")
[ -n "$out" ] || out=$views/check/readback
[ -z "$edit" ] || [ -f "$edit" ] || fail "no file $edit"
[ -z "$edit" ] || edit=$(absolute "$edit")
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
out=$(absolute "$out")
echo 1000 > /proc/$$/oom_score_adj

models="func_ss func_ff func_tt shift_ss shift_ff"
for view in ksch.gds ksch.lef ksch.v ksch_pg.v ksch_ss.spef ksch_ff.spef ksch_tt.spef \
            ksch_func.sdc ksch_shift.sdc $(for model in $models; do echo ksch_$model.lib; done); do
    [ -s "$views/$view" ] || fail "no view $view in $views"
done
for figures in layout $models; do
    [ -s "$views/check/$figures.figures" ] || fail "no figures $views/check/$figures.figures from make views"
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

cd "$root"
setting() {
    make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
        WORK_HOME="$out/flow" "print-$1" 2> /dev/null | sed -n "s/^$1: *//p"
}
tech_lef=$(setting TECH_LEF)
lefs="$tech_lef $(setting SC_LEF) $(setting ADDITIONAL_LEFS)"
slow_libs=$(setting SLOW_LIB_FILES)
for file in $lefs $slow_libs; do
    [ -f "$file" ] || fail "no file $file from the flow settings"
done

# The block's ports as name, direction and width, from the netlist.
awk '
    /^module ksch / { inside = 1 }
    inside && /^ *(input|output|inout) / {
        sub(/;.*/, "")
        width = 1
        if (match($2, /^\[[0-9]+:[0-9]+\]$/)) {
            split(substr($2, 2, length($2) - 2), range, ":")
            width = range[1] - range[2] + 1
        }
        print $NF, $1, width, ($2 ~ /^\[/ ? $2 : "")
    }
    inside && /^endmodule/ { exit }
' "$views/ksch.v" > "$out/ports.txt"
[ -s "$out/ports.txt" ] || fail "no ports found in ksch.v"

# The timing model alone in a wrapper with the same ports.
{
    echo "module ksch_wrapper ($(awk '{print $1}' "$out/ports.txt" | paste -sd, | sed 's/,/, /g'));"
    awk '{print "  " $2, ($4 == "" ? "" : $4 " ") $1 ";"}' "$out/ports.txt"
    echo "  ksch u_ksch ($(awk '{print "." $1 "(" $1 ")"}' "$out/ports.txt" | paste -sd, | sed 's/,/, /g'));"
    echo "endmodule"
} > "$out/ksch_wrapper.v"

# The bad input of this check is an edit of one Liberty view.
declare -A library
for model in $models; do
    library[$model]=$views/ksch_$model.lib
done
if [ -n "$edit" ]; then
    awk -f "$edit" "$views/ksch_func_ss.lib" > "$out/ksch_func_ss.lib" || fail "edit $edit did not apply"
    cmp -s "$views/ksch_func_ss.lib" "$out/ksch_func_ss.lib" && fail "edit $edit changed nothing"
    library[func_ss]=$out/ksch_func_ss.lib
fi

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

steps=$out/steps.txt
: > "$steps"
step() {
    local name=$1
    shift
    local start=$(date +%s)
    timeout 1200 "$@" > "$out/$name.log" 2>&1
    local status=$?
    echo "$name $status $(( $(date +%s) - start ))" >> "$steps"
}

export KSCH_ROOT=$root KSCH_VIEWS_DIR=$views

throttle() {
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        sleep 2
    done
}

KSCH_TECH_LEF=$tech_lef \
    step lef openroad -exit -no_init -no_splash -threads 1 scripts/views_check_lef.tcl &
throttle
# The netlist with each mode's constraints, and the supply netlist alone.
for session in func shift supply; do
    netlist=ksch.v
    sdc=ksch_$session.sdc
    libs=$slow_libs
    if [ $session = supply ]; then
        netlist=ksch_pg.v
        sdc=""
        libs=""
    fi
    KSCH_VIEWS_NETLIST=$netlist KSCH_VIEWS_SDC=$sdc KSCH_VIEWS_LIBS=$libs KSCH_VIEWS_LEFS=$lefs \
        step netlist_$session openroad -exit -no_init -no_splash -threads 1 scripts/views_check_netlist.tcl &
    throttle
done

for model in $models; do
    mode=${model%_*}
    load=$(sed -n 's/^ *set_load \([0-9.]*\) \[all_outputs\].*/\1/p' "$views/work/ksch_${mode}_model.sdc")
    [ -n "$load" ] || load=none
    KSCH_VIEWS_LIB=${library[$model]} KSCH_VIEWS_FIGURES=$views/check/$model.figures \
    KSCH_VIEWS_WRAPPER=$out/ksch_wrapper.v KSCH_VIEWS_LOAD=$load KSCH_VIEWS_TOLERANCE=$tolerance KSCH_VIEWS_SHARE=$share \
        step sta_$model sta -no_init -no_splash -exit scripts/views_check_liberty.tcl &
    throttle
    step yosys_$model yosys -q -p "read_liberty -lib ${library[$model]}; tee -q -o $out/yosys_$model.txt dump =ksch"
done
wait

# Yosys must see the same ports, directions and widths as the netlist. The
# models state the supply pins as inputs without arcs.
awk '$1 == "pin" && ($3 == "POWER" || $3 == "GROUND") {print $2, "input", 1}' "$views/check/layout.figures" | \
    sort -u > "$out/supply.ports"
for model in $models; do
    awk '$1 == "wire" {
            width = 1; direction = ""
            for (i = 2; i < NF; i++) {
                if ($i == "width") width = $(i + 1)
                if ($i == "input" || $i == "output" || $i == "inout") direction = $i
            }
            name = $NF; sub(/^\\/, "", name)
            print name, direction, width
         }' "$out/yosys_$model.txt" 2> /dev/null | sort > "$out/yosys_$model.ports"
    awk '{print $1, $2, $3}' "$out/ports.txt" | cat - "$out/supply.ports" | sort > "$out/netlist.ports"
    if [ -s "$out/yosys_$model.ports" ] && cmp -s "$out/yosys_$model.ports" "$out/netlist.ports"; then
        echo "yosys_ports_$model 0 0" >> "$steps"
    else
        echo "yosys_ports_$model 1 0" >> "$steps"
    fi
done

# No clock-to-output table may hold a negative value.
for model in $models; do
    negative=$(awk '/timing_type :/ {edge = ($3 ~ /_edge;/)}
                    edge && /^ *values\(/ && /("|,) *-[0-9]/ {count++}
                    END {print count + 0}' "${library[$model]}")
    echo "negative_arcs_$model $negative 0" >> "$steps"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

summary=$out/readback.txt
problems=0
{
    echo "read-back of the views in $views"
    [ -n "$edit" ] && echo "edited by   $edit (ksch_func_ss.lib)"
    echo
    printf "%-22s %-7s %s\n" step status seconds
    while read -r name status seconds; do
        printf "%-22s %-7s %s\n" "$name" "$status" "$seconds"
        [ "$status" = 0 ] || problems=$((problems + 1))
    done < "$steps"
    for name in lef netlist_func netlist_shift netlist_supply $(for model in $models; do echo sta_$model; done); do
        echo
        echo "---- $name"
        grep -vE '^\[(WARNING|INFO)' "$out/$name.log" | grep -v '^$'
    done
    echo
    if [ $problems -eq 0 ]; then
        echo "VIEWS CHECK PASS"
    else
        echo "VIEWS CHECK FAIL: $problems steps"
    fi
} > "$summary"
cat "$summary"
[ $problems -eq 0 ]
