#!/usr/bin/env bash
# Scan shift check of a dbe netlist: trace every chain, then flush patterns through it in Icarus
#
# Usage: scripts/scan_flush.sh [--build DIR] NETLIST.v
#
# NETLIST.v is a flat netlist of dbe written by OpenROAD's write_verilog, placed, routed or final.
#
# The check was seen to fail on a copy of the placed netlist under build/ with two defects: the SCD pin
# of the 200th flop of chain 3 was moved to a tie-low net, and so was the SCE pin of the clock gate
# u_calibrator/u_result_gate/u_cell. It printed FAIL for chain 3 (cut at the tie cell, 218 flops before
# scan_out[3]) and for the 199 flops left on no chain. Chains 6, 7 and 8, which hold flops behind that
# gate, passed the trace and failed the flush with 784 to 923 wrong bits. The other 13 chains passed,
# and it exited with 1.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/scan/flush"
netlist=""

fail() {
    echo "FAIL scan_flush: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --build)
            [ $# -ge 2 ] || fail "--build needs a folder"
            build=$2
            shift 2
            ;;
        -*)
            fail "unknown option $1"
            ;;
        *)
            [ -z "$netlist" ] || fail "more than one netlist given"
            netlist=$1
            shift
            ;;
    esac
done
[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "missing netlist $netlist"

# Tools and kit files
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
tracer="$root/scripts/scan_chains.py"
bench="$root/tests/scan_flush_tb.sv"
for file in "$tracer" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# Memory models of the macros in the netlist
models=()
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sort -u); do
    [ -f "$sram/$macro.v" ] || fail "missing model $sram/$macro.v"
    models+=("$sram/$macro.v")
done
[ ${#models[@]} -gt 0 ] || fail "no SRAM macros in $netlist"

mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/{trace.log,chains.args,chains.order,cells.v,compile.log,flush.vvp,run.log}

# Chains from the netlist
python3 "$tracer" "$netlist" --models "$cells/sg13g2_stdcell.v" "${models[@]}" \
    --plusargs "$build/chains.args" --orders "$build/chains.order" > "$build/trace.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -5 "$build/trace.log"
    fail "tracing stopped with $status, see $build/trace.log"
fi
[ "$(grep -c '^CHAIN ' "$build/trace.log")" -eq 16 ] || fail "the tracer did not report 16 chains, see $build/trace.log"

# Flops change Q 0.1 ns after the clock. With zero delay, a flop deeper in the clock tree sees its
# predecessor's new bit at the same edge, and the chain loses bits.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$build/cells.v" \
    || fail "cannot write $build/cells.v"
grep -q 'buf #0.1 (Q, ' "$build/cells.v" || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

# Compile and run
if ! iverilog -g2012 -DFUNCTIONAL -s scan_flush_tb -o "$build/flush.vvp" \
        "$bench" "${models[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$build/cells.v" "$cells/sg13g2_udp.v" "$netlist" \
        > "$build/compile.log" 2>&1; then
    grep -v "sorry" "$build/compile.log" | head -20
    fail "compile error on $netlist, see $build/compile.log"
fi

timeout 600 vvp -n "$build/flush.vvp" $(cat "$build/chains.args") > "$build/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s, see $build/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $build/run.log"
grep -q "^FAIL" "$build/run.log" && fail "$(grep -m 1 '^FAIL' "$build/run.log"), see $build/run.log"
grep -q "^END" "$build/run.log" || fail "the bench did not finish, see $build/run.log"

# One line a chain
failures=0
for chain in $(seq 0 15); do
    read -r _ _ length clock inverted problem <<< "$(grep "^CHAIN $chain " "$build/trace.log")"
    result=$(grep "^RESULT chain $chain " "$build/run.log")
    read -r _ _ _ _ _ _ checked _ errors <<< "$result"
    polarity=""
    [ "$inverted" = 1 ] && polarity=", inverted"
    if [ "$problem" != ok ]; then
        echo "FAIL scan_flush chain $chain: $problem"
        failures=$((failures + 1))
    elif [ -z "$result" ]; then
        echo "FAIL scan_flush chain $chain: no result from the bench"
        failures=$((failures + 1))
    elif [ "$errors" != 0 ]; then
        echo "FAIL scan_flush chain $chain: $length flops on $clock$polarity, $errors of $checked bits wrong"
        grep "^MISMATCH chain $chain " "$build/run.log" | head -3 | sed 's/^/    /'
        failures=$((failures + 1))
    else
        echo "PASS scan_flush chain $chain: $length flops on $clock$polarity, $checked bits"
    fi
done

# Flops outside the chains
while read -r _ count rest; do
    echo "FAIL scan_flush: $count $rest"
    failures=$((failures + 1))
done < <(grep "^LOOSE " "$build/trace.log")

grep "^FLOPS " "$build/trace.log" | sed 's/^FLOPS /scan_flush: /'
[ $failures -eq 0 ] || exit 1
