#!/bin/bash
# Usage: scripts/four_state.sh [netlist]   (from the repository root; Icarus on the RTL of bwl_top,
#        or on the routed netlists that scripts/scan_shift.sh wrote for both levels, in SCAN_DIR)
set -o pipefail
models="macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v macros/fakeram7_128x64.v tests/scan/ICGx1_ASAP7_75t_L.v"

# Routed netlists with the cell models from the kit's Liberty, as the scan shift uses them
if [ "$1" = netlist ]; then
  out=build/checks/four_state_netlist
  scan=${SCAN_DIR:-build/checks/scan}
  mkdir -p $out
  for file in $scan/bwl_top/netlist.v $scan/bwl_channel/netlist.v $scan/bwl_top/cells.v; do
    [ -s $file ] || { echo "FAIL: no $file (run scripts/scan_shift.sh first)"; exit 1; }
  done
  echo "netlists of $(date -r $scan/bwl_top/netlist.v '+%F %T') in $scan"
  iverilog -g2012 -o $out/four_state.vvp -s four_state_tb scripts/four_state.sv $scan/bwl_top/netlist.v \
    $scan/bwl_channel/netlist.v $scan/bwl_top/cells.v $models > $out/compile.log 2>&1 \
    || { tail -20 $out/compile.log; echo "FAIL: compile"; exit 1; }
  timeout 1800 vvp -n $out/four_state.vvp > $out/run.log 2>&1
  status=$?
  tail -4 $out/run.log
  [ $status -eq 0 ] || { echo "FAIL: simulation exit $status"; exit 1; }
  grep -q '^PASS: four-state reset$' $out/run.log && ! grep -q '^FAIL' $out/run.log || { echo "FAIL: no pass line"; exit 1; }
  exit 0
fi

out=build/checks/four_state
mkdir -p $out

# Icarus cannot parse some of the partition's RTL, so Yosys elaborates the
# partition into one plain Verilog module first (processes to muxes and flops,
# no mapping). The top keeps its own RTL and the shared wrappers.
read -r top_files channel_files < <(python3 -c '
import json, re
top = json.load(open("design.json"))["files"]
channel = json.load(open("designs/bwl_channel.json"))["files"]
own = [f for f in channel if not re.search(r"/(clock_gate|sram_\w+)\.sv$", f)]
print(",".join(f for f in top if f not in own), ",".join(channel))') || { echo "FAIL: cannot read the design files"; exit 1; }
TMPDIR=/tmp yosys -q -p "read_verilog -lib $models; read_slang --top bwl_channel ${channel_files//,/ };
  hierarchy -top bwl_channel; proc; opt_clean; write_verilog -noattr $out/bwl_channel.v" > $out/yosys.log 2>&1 \
  || { tail -20 $out/yosys.log; echo "FAIL: partition elaboration"; exit 1; }

iverilog -g2012 -o $out/four_state.vvp -s four_state_tb scripts/four_state.sv ${top_files//,/ } $out/bwl_channel.v \
  $models > $out/compile.log 2>&1 || { tail -20 $out/compile.log; echo "FAIL: compile"; exit 1; }

timeout 600 vvp -n $out/four_state.vvp > $out/run.log 2>&1
status=$?
tail -12 $out/run.log
if [ $status -ne 0 ]; then
  echo "FAIL: simulation exit $status"
  exit 1
fi
grep -q '^PASS: four-state reset$' $out/run.log && ! grep -q '^FAIL' $out/run.log || { echo "FAIL: no pass line"; exit 1; }
