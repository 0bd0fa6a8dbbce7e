#!/bin/bash
# Four-state simulation of vxe_top: no X or Z on a control output after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/four_state
[ $# -eq 0 ] || { echo "usage: $0" >&2; exit 2; }

mkdir -p "$out"
cd "$root"
start=$SECONDS

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/vxe_top.json"))["files"]))')

# Icarus reads the SystemVerilog but simulates the lane registers wrongly, so
# yosys writes the RTL out as plain Verilog first. The SRAM and the clock gate
# stay black boxes there, so that our models of them are simulated.
netlist=$out/vxe_top_rtl.v
if ! yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib tb/fakeram_256x64.v tests/four_state_icg.v
    read_slang --top vxe_top ${sources[*]}
    hierarchy -top vxe_top
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $netlist" > /dev/null 2>&1; then
  grep -m 5 -i "error" "$out/yosys.log" >&2 || true
  echo "four_state: netlist failed" >&2
  exit 1
fi

# Outputs checked, from the top port table of the interface document:
#   every clock edge from the second edge of reset on
#     pts_tready, rec_tvalid, cfg_awready, cfg_wready, cfg_bvalid,
#     cfg_arready, cfg_rvalid, cfg_irq
#   only while their valid is 1
#     rec_tlast, rec_tuser, rec_tdata (rec_tvalid), cfg_bresp (cfg_bvalid),
#     cfg_rresp, cfg_rdata (cfg_rvalid)
# rec_tlast and the two responses have no reset, and the stream and AXI4-Lite
# protocols give them no meaning while the valid is 0, so the bench only
# notes them then. scan_out belongs to scan test and is not checked.
if ! iverilog -g2005 -o "$out/rtl.vvp" -s four_state_tb \
    "$netlist" tb/fakeram_256x64.v tests/four_state_icg.v tests/four_state_tb.v \
    > "$out/rtl.compile.log" 2>&1; then
  head -n 5 "$out/rtl.compile.log" >&2
  echo "four_state: compile failed" >&2
  exit 1
fi

status=0
timeout 300 vvp -n "$out/rtl.vvp" > "$out/rtl.log" 2>&1 || status=$?
grep "^four_state:" "$out/rtl.log" || true
echo "four_state: rtl run $((SECONDS - start)) s, log $out/rtl.log"

if [ $status != 0 ] || ! grep -q "^four_state: end of bench" "$out/rtl.log"; then
  echo "four_state: bench did not reach its end (status $status)" >&2
  exit 1
fi

if grep -q "FAIL" "$out/rtl.log" || ! grep -q "^four_state: PASS" "$out/rtl.log"; then
  exit 1
fi
