#!/bin/bash
# ============================================================================
# reset_xcheck.sh : four-state outputs of the RTL through each reset
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
patch_file=""
out=$root/build/reset_xcheck
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)   rtl=$2;        shift 2 ;;
        --patch) patch_file=$2; shift 2 ;;
        --out)   out=$2;        shift 2 ;;
        *)
            echo "usage: $0 [--rtl DIR] [--patch FILE] [--out DIR]"
            echo "RESET XCHECK FAIL: unknown option $1"
            exit 2
            ;;
    esac
done

fail() {
    echo "RESET XCHECK FAIL: $*"
    exit 1
}

for tool in iverilog vvp patch timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$cells" ] || fail "no clock gate model $cells"

rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# The RTL is read from a copy, so a patch never touches the checkout.
[ -d "$rtl" ] || fail "no RTL folder $rtl"
mkdir -p "$out/rtl"
cp "$rtl"/*.sv "$out/rtl/" && cp -r "$root/macros" "$out/" || fail "cannot copy the RTL"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "no patch $patch_file"
    patch -p1 -d "$out" --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" 2>&1 \
        || fail "patch does not apply, see $out/patch.log"
fi
echo "rtl: $rtl${patch_file:+ with $patch_file}, sources sha256 $(cat "$out"/rtl/*.sv | sha256sum | cut -c1-16)"

# The clock gate wrapper holds the kit's ICG cell, so its model comes along.
timeout 600 iverilog -g2012 -o "$out/ksch_xcheck.vvp" -s ksch_xcheck_tb \
    "$root/tb/xcheck/ksch_xcheck_tb.sv" "$out"/rtl/*.sv "$out"/macros/*.v "$cells" \
    > "$out/compile.log" 2>&1 || fail "bench not built, see $out/compile.log"

failures=0
for power_up in all core; do
    log=$out/xcheck_$power_up.log
    timeout 900 vvp -n "$out/ksch_xcheck.vvp" +power_up=$power_up > "$log" 2>&1
    status=$?
    grep -E '^(phase |ERROR)' "$log"
    verdict=$(grep -E '^RESET XCHECK (PASS|FAIL)' "$log")
    phases=$(grep -cE '^phase .* (PASS|FAIL)$' "$log")
    expected=$([ $power_up = all ] && echo 4 || echo 1)
    if [ $status -ne 0 ]; then
        echo "power-up $power_up: simulation ended with status $status, see $log"
        failures=$((failures + 1))
    elif [ -z "$verdict" ] || [ "$phases" -ne "$expected" ]; then
        echo "power-up $power_up: $phases phase lines and no complete verdict, see $log"
        failures=$((failures + 1))
    elif [[ "$verdict" != "RESET XCHECK PASS"* ]] || grep -q '^ERROR' "$log"; then
        failures=$((failures + 1))
    fi
done

[ $failures -eq 0 ] || fail "$failures of 2 power-up runs failed"
echo "RESET XCHECK PASS"
