#!/bin/bash
# usage: scripts/scan_shift.sh [--capture] [DATABASE.odb | NETLIST.v]
# The default input is the placed database of make place. --capture adds a capture cycle after each of
# four chain fills, in which the SRAM enables must stay off because scan_mode is still 1.
set -u -o pipefail

capture=""
if [ "${1:-}" = "--capture" ]; then
    capture=+capture
    shift
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=build/checks/scan_shift
mkdir -p "$out"
input=${1:-build/ofp/3_place.odb}

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

# tools and inputs
for tool in openroad yosys iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT and FLOW_HOME must be set"
[ -f "$input" ] || fail "missing $input"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
    || fail "cannot read the macros from design.json"
export MACROS
models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $MACROS; do
    models="$models $srams/$macro.v"
done
for file in $cells $models tests/scan/ofp_scan_tb.sv tests/scan/clock_gates.v; do
    [ -f "$file" ] || fail "missing $file"
done

# netlist
case "$input" in
    *.odb)
        netlist=$out/ofp_scan.v
        rm -f "$netlist"
        DATABASE=$input NETLIST=$netlist timeout 600 openroad -no_init -threads 4 -exit tests/scan/write_netlist.tcl \
            > "$out/write_netlist.log" 2>&1 || fail "write_verilog failed, see $out/write_netlist.log"
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        fail "$input is neither .odb nor .v"
        ;;
esac
[ -s "$netlist" ] || fail "no netlist in $netlist"

# chains traced from scan_out back to scan_in
chain_clocks="clk_core clk_core clk_core clk_core clk_core clk_core hclk clk_smp"
rm -f "$out/chains.txt"
NETLIST=$netlist CHAIN_CLOCKS="$chain_clocks" OUT_FILE=$out/chains.txt timeout 600 openroad -no_init -threads 4 -exit \
    tests/scan/trace_chains.tcl > "$out/trace.log" 2>&1
status=$?
grep -E "^(chain [0-9]|scan flops|Error)" "$out/trace.log"
[ $status -eq 0 ] || fail "chain trace failed, see $out/trace.log"
[ "$(grep -c '^chain [0-7] length [0-9]* inverted [01] ' "$out/chains.txt")" -eq 8 ] \
    || fail "$out/chains.txt does not hold 8 chains"
plusargs=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $2, $4, $2, $6 }' "$out/chains.txt")

# cell models
# The kit's UDP flops update in the active region, so in zero-delay simulation a flop behind a clock gate
# takes its neighbour's new value. Models written from Liberty update by nonblocking assignment. Liberty
# leaves out the clock gates, whose models are in tests/scan.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || fail "yosys could not read $cells, see $out/cells.log"

# compile and shift
ports=""
grep -q '\\scan_in\[0\] ' "$netlist" && ports=-DSCALAR_SCAN_PORTS
iverilog -g2012 -DFUNCTIONAL $ports -s ofp_scan_tb -o "$out/sim.vvp" tests/scan/ofp_scan_tb.sv "$netlist" \
    "$out/cells.v" tests/scan/clock_gates.v $models > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    head -20 "$out/compile.log"
    fail "iverilog exited with $status, see $out/compile.log"
fi
timeout 600 vvp -n "$out/sim.vvp" $plusargs $capture > "$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 600 s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $out/sim.log"

# verdict
awk '
    /^scan: chain [0-7] length / { chains++; print; next }
    /^scan: capture after fill / { captures++; print; next }
    /^scan: SRAM enables checked at [1-9]/ { enables++; print; next }
    /^SCAN PASS$/ { pass = 1; print; next }
    /^SCAN FAIL/ { failed++; print; next }
    /\$finish called at/ { next }
    { unparsed++; print "unparsed: " $0 }
    END { exit !(pass && chains == 8 && enables == 1 && captures == want_captures && !failed && !unparsed) }
' want_captures=$([ -n "$capture" ] && echo 4 || echo 0) "$out/sim.log" || fail "see $out/sim.log"
echo "scan_shift: PASS"
