#!/usr/bin/env bash
# Four-state reset check of dbe in Icarus, on the RTL of designs/dbe.json or on a netlist
#
# Usage: scripts/fourstate.sh [--build DIR] [--root DIR] [NETLIST.v]
#
# The check was seen to fail on a copy of the RTL under build/ from which the
# reset of ro_out_valid (rtl/readout.sv) had been removed. Run with --root on
# that copy, it printed a FAIL line for ro_out_valid at every judged edge until
# shortly after the release, and exited with 1.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/fourstate"
source_root="$root"
netlist=""

fail() {
    echo "FAIL fourstate: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case "$1" in
        --build)
            [ $# -ge 2 ] || fail "--build needs a folder"
            build=$2
            shift 2
            ;;
        # RTL files of designs/dbe.json taken from another tree
        --root)
            [ $# -ge 2 ] || fail "--root needs a folder"
            source_root=$(cd "$2" 2>/dev/null && pwd) || fail "no folder $2"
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

# Tools and kit files
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
design="$root/designs/dbe.json"
bench="$root/tests/fourstate_tb.sv"
for file in "$design" "$bench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# Memory models of the macros in the design
macros=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design") \
    || fail "cannot read the macros of $design"
[ -n "$macros" ] || fail "$design lists no macros"
models=()
for macro in $macros; do
    [ -f "$sram/$macro.v" ] || fail "missing model $sram/$macro.v"
    models+=("$sram/$macro.v")
done
models+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Design files: the netlist, or the RTL in the order of designs/dbe.json
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    sources=("$netlist")
    view="netlist $netlist"
else
    files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
        || fail "cannot read the files of $design"
    [ -n "$files" ] || fail "$design lists no files"
    sources=()
    for file in $files; do
        [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
        sources+=("$source_root/$file")
    done
    view="RTL from $source_root"
fi

# Compile and run
# The bench goes first, so that its timescale also holds for the design files that have none.
mkdir -p "$build" || fail "cannot make $build"
if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$build/fourstate.vvp" \
        "$bench" "${models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sources[@]}" \
        > "$build/compile.log" 2>&1; then
    grep -v "sorry" "$build/compile.log" | head -20
    fail "compile error on the $view, see $build/compile.log"
fi

timeout 600 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$build/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status on the $view, see $build/run.log"
grep -q "^FAIL" "$build/run.log" && fail "unknown outputs after reset on the $view"
grep -q "^PASS fourstate" "$build/run.log" || fail "no result from the bench on the $view, see $build/run.log"
echo "PASS fourstate: the $view"
