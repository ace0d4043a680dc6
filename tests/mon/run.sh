#!/bin/sh
# Builds and runs the monitor-domain unit testbench in Verilator.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mon
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --top-module mon_tb -Mdir "$build/obj" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY \
  "$root/rtl/lancelet_bias.sv" "$root/rtl/lancelet_trace.sv" "$root/rtl/lancelet_mon_regs.sv" \
  "$root/rtl/lancelet_sram_256x64.sv" "$root/rtl/lancelet_clock_gate.sv" \
  "$platform/fakeram_256x64.v" "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tests/mon/mon_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/Vmon_tb" | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
