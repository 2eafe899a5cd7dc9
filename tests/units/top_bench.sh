#!/bin/sh
# ==============================================================
# top_bench.sh   Top-level bench build shared by the unit runners
# ==============================================================
# Prints the path of the bench binary. The build is redone only when the
# sources change in content, so the runners of one make units share it.

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/units/top_bench
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root" || exit 1

# Sources
rtl="rtl/xcd_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/xcd_pkg.sv$')"
tb="tb/xcd_tb_pkg.sv tb/xcd_ahb_master.sv tb/xcd_stream_source.sv tb/xcd_stream_sink.sv tb/xcd_power_ctrl.sv tb/xcd_tb_checker.sv tb/xcd_tb_drain_checker.sv tb/xcd_tb.sv"
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for macro in 1P_256x16_c2_bm_bist 1P_256x32_c2_bm_bist 1P_256x48_c2_bm_bist 1P_256x64_c2_bm_bist \
             2P_256x32_c2_bm_bist 1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v"
done
hash=$(cat $rtl $tb tb/*.svh $models "$0" | sha256sum | cut -d' ' -f1)

# Build
if [ ! -x "$build/obj/xcd_tb" ] || [ "$(cat "$build/hash" 2>/dev/null)" != "$hash" ]; then
  rm -rf "$build/obj" "$build/hash"
  verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    --top-module xcd_tb -j 4 -Itb --Mdir "$build/obj" -o xcd_tb \
    $rtl $models $tb > "$build/build.log" 2>&1 || { tail -40 "$build/build.log" >&2; exit 1; }
  echo "$hash" > "$build/hash"
fi
echo "$build/obj/xcd_tb"
