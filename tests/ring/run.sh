#!/bin/sh
# Builds and runs the ring unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ring"
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 2 -CFLAGS -O0 -Wno-fatal --top-module tb_ring -Mdir "$build/obj" \
  "$root/tests/ring/ring_far_model.sv" "$root/tests/ring/tb_ring.sv" \
  "$root/rtl/lancelet_sync.sv" "$root/rtl/lancelet_reset_sync.sv" \
  "$root/rtl/lancelet_toggle_sync.sv" "$root/rtl/lancelet_async_fifo.sv" "$root/rtl/lancelet_link.sv" "$root/rtl/lancelet_ring.sv" \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }
"$build/obj/Vtb_ring"
