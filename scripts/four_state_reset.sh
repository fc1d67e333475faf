#!/bin/bash
# Icarus four-state run of the RTL from unknown flip-flops and memories; pass +no_reset to see it fail.
set -euo pipefail
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/four_state
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o $out/reset_tb.vvp -s reset_tb \
    $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    sim/fakeram_256x64.v sim/fakeram_256x128.v $files tb/reset_four_state_tb.sv
vvp -n $out/reset_tb.vvp "$@" | tee $out/reset_tb.log
grep -q "^PASS" $out/reset_tb.log
