#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain
# ============================================================================

# scripts/scan_shift.sh BLOCK WORK NETLIST [NETLIST...]
# The first netlist is the level's own, the others are its hardened blocks.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "SCAN SHIFT FAIL: usage scripts/scan_shift.sh BLOCK WORK NETLIST [NETLIST...]"
    exit 1
fi
block=$1
work=$2
shift 2
root=$(pwd)
netlists=()
for netlist in "$@"; do
    netlists+=("$(realpath -m "$netlist")")
done

case $block in
    tlb_slice)      chains=4; walk="" ;;
    bannerfish_tlb) chains=3; walk="-DWALK" ;;
    *)              echo "SCAN SHIFT FAIL: no chain target for $block"; exit 1 ;;
esac
for tool in yosys verilator awk; do
    command -v $tool >/dev/null || { echo "SCAN SHIFT FAIL: $tool not found"; exit 1; }
done
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }
done

case $(realpath -m "$work") in
    /|"$root") echo "SCAN SHIFT FAIL: $work is no work folder"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys builds each cell's function from the kit's typical Liberty. The
# clock gates carry a statetable that it does not read, so they are written
# here as a latch and an AND.
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
reads=""
for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT RVT SLVT; do
        file=$(ls $liberty/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* | head -1)
        reads="$reads read_liberty -ignore_miss_func $file;"
    done
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v"

for master in $(cat "${netlists[@]}" | grep -o 'ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*' | sort -u); do
    cat >> "$work/cells.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
EOF
done

# ----------------------------------------------------------------------------
# Scan flops in the flattened netlist
# ----------------------------------------------------------------------------

flops=$(awk -v top="$block" '
    /^module / { module = $2; sub(/\(.*/, "", module); next }
    /^ [A-Za-z_][A-Za-z0-9_]* / && $1 !~ /^(input|output|inout|wire|assign|reg)$/ {
        if ($1 ~ /^SDFH/) own[module]++
        else children[module, $1]++
        masters[$1] = 1
    }
    function flat(name,    total, child) {
        total = own[name]
        for (child in masters) {
            if ((name, child) in children && child in defined) total += children[name, child] * flat(child)
        }
        return total
    }
    /^endmodule/ { defined[module] = 1 }
    END { print flat(top) + 0 }
' "${netlists[@]}")
if [ "$flops" -eq 0 ]; then
    echo "SCAN SHIFT FAIL: no scan flops in $block"
    exit 1
fi
echo "$block: $flops scan flops, $chains chains"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

models=$(ls "$root"/rtl/models/fakeram7_*.v)
timeout 3600 verilator --binary --timing -O1 --x-assign 0 --x-initial 0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -DTOP=$block -DCHAINS=$chains -DFLOPS=$flops $walk \
    -j ${OWN_THREADS:-2} --Mdir "$work/obj" -o scan_shift \
    "$root/tests/scan_shift_tb.sv" "$work/cells.v" $models "${netlists[@]}" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }

timeout 3600 "$work/obj/scan_shift" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"
