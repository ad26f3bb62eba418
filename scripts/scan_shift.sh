#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
variant=${FLOW_VARIANT:-base}
odb=$root/build/flow/results/asap7/ksch/$variant/3_place.odb
report=$root/build/flow/reports/asap7/ksch/$variant/scan_chains.txt
netlist=""
edit=""
out=$root/build/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
    case "$1" in
        --odb)     odb=$2;     shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --edit)    edit=$2;    shift 2 ;;
        --report)  report=$2;  shift 2 ;;
        --out)     out=$2;     shift 2 ;;
        *)
            echo "usage: $0 [--odb FILE | --netlist FILE] [--edit FILE] [--report FILE] [--out DIR]"
            echo "SCAN SHIFT FAIL: unknown option $1"
            exit 2
            ;;
    esac
done

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for tool in tclsh iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "$netlist" ] || command -v openroad > /dev/null || fail "openroad is not on PATH"
[ -f "$report" ] || fail "no chain report $report"
[ -d "$kit" ] || fail "no cell models in $kit"

export TMPDIR=/tmp
rm -rf "$out"
mkdir -p "$out/models" || fail "cannot make $out"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if [ -z "$netlist" ]; then
    [ -f "$odb" ] || fail "no database $odb"
    [ -z "$edit" ] || [ -f "$edit" ] || fail "no edit script $edit"
    netlist=$out/ksch_scan.v
    KSCH_SCAN_ODB=$odb KSCH_SCAN_EDIT=$edit KSCH_SCAN_NETLIST=$netlist \
        timeout 600 openroad -exit -no_init -no_splash -threads 4 "$root/scripts/scan_netlist.tcl" \
        > "$out/netlist.log" 2>&1 || fail "netlist not written, see $out/netlist.log"
    echo "netlist: $netlist from $odb${edit:+ with $edit}"
else
    [ -z "$edit" ] || fail "--edit works on a database, not on --netlist"
    [ -f "$netlist" ] || fail "no netlist $netlist"
    echo "netlist: $netlist"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models are RVT only, so each threshold gets a renamed copy. The
# flops get 50 ps from clock to output, because with a zero-delay clock tree
# a flop could otherwise see its neighbour's new value on the same edge.
model_count=0
for vt in R L SL; do
    for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
        [ -f "$model" ] || continue
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.05 (\2, \3);/' \
            "$model" > "$out/models/$(basename "$model" .v)_$vt.v"
        model_count=$((model_count + 1))
    done
done
[ $model_count -eq 18 ] || fail "expected 18 cell model files, made $model_count from $kit"
delayed=$(grep -c "buf #0.05" "$out/models/asap7sc7p5t_SEQ_RVT_TT_220101_R.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit's sequential models"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

timeout 600 tclsh "$root/scripts/scan_trace.tcl" "$netlist" "$out/chains.txt" "$report" \
    > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
[ -s "$out/chains.txt" ] || fail "no chains traced, see $out/trace.log"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

timeout 1200 iverilog -g2012 -o "$out/ksch_scan.vvp" -s ksch_scan_tb \
    "$root/tb/scan/ksch_scan_tb.sv" "$netlist" "$out"/models/*.v "$root"/macros/*.v \
    > "$out/compile.log" 2>&1 || fail "bench not built, see $out/compile.log"

start=$(date +%s)
timeout 3600 vvp -n "$out/ksch_scan.vvp" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
run_status=$?
echo "shift: $(( $(date +%s) - start )) s"

chain_lines=$(grep -cE '^chain +[0-9]+ .* (PASS|FAIL)$' "$out/shift.log")
passed=$(grep -cE '^chain +[0-9]+ .* PASS$' "$out/shift.log")
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/shift.log")
grep -E '^(chain |ERROR)' "$out/shift.log"

[ $run_status -eq 0 ] || fail "simulation ended with status $run_status, see $out/shift.log"
[ -n "$verdict" ] || fail "no verdict in $out/shift.log"
[ "$chain_lines" -eq 20 ] || fail "$chain_lines chain lines in $out/shift.log, not 20"
[ $trace_status -eq 0 ] || fail "netlist trace found faults, see $out/trace.log"
[ "$passed" -eq 20 ] || fail "$((20 - passed)) of 20 chains failed"
grep -q '^ERROR' "$out/shift.log" && fail "bench errors in $out/shift.log"
[[ "$verdict" == "SCAN SHIFT PASS"* ]] || fail "$verdict"

echo "$verdict"
