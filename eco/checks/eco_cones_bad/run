#!/bin/sh
# ==============================================================
# run   ECO cone comparison on a netlist with one gate changed
# ==============================================================
. "$(dirname "$0")/../../../tests/checks/common.sh"

lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# One register behind a gate; the faulty copy takes OR for AND, and a
# repair buffer in the good copy changes nothing
netlist() {
  cat <<NET
module medano_xcd (core_clk, a, b, q);
  input core_clk;
  input a;
  input b;
  output q;
  wire _1_;
  wire _2_;
  sg13g2_$1 _3_ (
    .X(_1_),
    .A(a),
    .B(b)
  );
  sg13g2_buf_1 $2 (
    .X(_2_),
    .A(_1_)
  );
  sg13g2_dfrbpq_1 \\u_core.r\$_DFF_P_  (
    .Q(q),
    .CLK(core_clk),
    .D(_2_),
    .RESET_B(core_clk)
  );
endmodule
NET
}
netlist and2_1 _4_ > "$work/synth.v"
netlist and2_1 rebuffer9 > "$work/good.v"
netlist or2_1 _4_ > "$work/bad.v"

python3 "$root/eco/cones.py" "$work/synth.v" "$work/good.v" --lib "$lib" --same \
  --list "$work/good.txt" --patch "$work/good.tcl" > "$work/good.log" 2>&1 \
  || { echo "$name: FAIL on the good netlist (see $work/good.log)"; exit 1; }
python3 "$root/eco/cones.py" "$work/synth.v" "$work/bad.v" --lib "$lib" --same \
  --list "$work/bad.txt" --patch "$work/bad.tcl" > "$work/check.log" 2>&1
status=$?
grep -q '^changed   u_core.r  data' "$work/bad.txt" || { echo "$name: FAIL, the changed register is not listed"; exit 1; }
expect_failure $status "$work/check.log" "cones: FAIL, .* does not act as .*1 registers changed"
