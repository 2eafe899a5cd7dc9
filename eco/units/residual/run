#!/bin/sh
# ==============================================================
# run   Residual unit tests of the ECO 1 RTL, block budget on
# ==============================================================

set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
unit=$root/tests/units/residual
rtl=${ECO_RTL:-$root/build/eco/rtl}
build=$root/build/eco/units/residual
kit=/opt/pdk/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"

if [ ! -f "$rtl/xcd_requant.sv" ]; then
  echo "no patched RTL in $rtl"
  echo FAIL
  exit 1
fi

models=""
for macro in 1P_256x16_c2_bm_bist 1P_256x32_c2_bm_bist 1P_256x48_c2_bm_bist 1P_256x64_c2_bm_bist 1P_core_behavioral_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_$macro.v"
done
flags="--binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2"
status=0

# Intra reconstruction of the model against a decoder, rule on
python3 "$here/budget_cases.py" decoder || status=1

# Requantizer against the model, release cases and budget cases
verilator $flags --top-module tb_requant --Mdir "$build/obj" -o tb_requant \
  "$rtl/xcd_pkg.sv" "$rtl/xcd_sram_1p.sv" "$rtl"/xcd_requant*.sv "$rtl"/xcd_intra*.sv \
  $models "$unit/tb_requant.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo FAIL; exit 1; }
python3 "$here/budget_cases.py" requant "$build/obj/tb_requant" "$build" || status=1

# Reset in the middle of a changed macroblock
verilator $flags --top-module tb_reset --Mdir "$build/obj_reset" -o tb_reset \
  "$rtl/xcd_pkg.sv" "$rtl/xcd_sram_1p.sv" "$rtl"/xcd_requant*.sv "$rtl"/xcd_intra*.sv \
  $models "$here/tb_reset.sv" \
  > "$build/build_reset.log" 2>&1 || { tail -30 "$build/build_reset.log"; echo FAIL; exit 1; }
python3 "$here/budget_cases.py" reset "$build/obj_reset/tb_reset" "$build" || status=1

# Intra edges through the above-row store
verilator $flags --top-module tb_store --Mdir "$build/obj_store" -o tb_store \
  "$rtl/xcd_pkg.sv" "$rtl/xcd_sram_1p.sv" "$rtl/xcd_above_store.sv" "$rtl"/xcd_requant*.sv "$rtl"/xcd_intra*.sv \
  $models "$unit/tb_store.sv" \
  > "$build/build_store.log" 2>&1 || { tail -30 "$build/build_store.log"; echo FAIL; exit 1; }
python3 "$here/budget_cases.py" store "$build/obj_store/tb_store" "$build" || status=1

if [ $status -eq 0 ]; then
  echo PASS
else
  echo FAIL
fi
exit $status
