#!/bin/bash
# ============================================================================
# four_state.sh : four-state Icarus run of svd_top
# ============================================================================
# Usage: four_state.sh RTL_FOLDER OUT_FOLDER

set -euo pipefail

rtl=${1:?RTL folder}
out=${2:?output folder}
checks=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
rm -f "$out/svd_top_rtl.v" "$out/sim.vvp" "$out/sim.log"

# Run-time netlist
# Icarus does not read the RTL's SystemVerilog, so Yosys elaborates it and
# writes it back flat, with the macros and the clock gate left as cells.
sources=("$rtl"/common/svd_pkg.sv "$rtl"/common/svd_sync.sv "$rtl"/common/svd_reset_sync.sv
         "$rtl"/common/svd_clock_gate.sv "$rtl"/macros/*.sv "$rtl"/gather_bank/*.sv
         "$rtl"/decode_pack/*.sv "$rtl"/top/*.sv)
cat > "$out/cell_ports.v" <<'EOF'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib $rtl/macros/fakeram_256x128.v $rtl/macros/fakeregfile_128x64.v $out/cell_ports.v
  read_slang ${sources[*]} --top svd_top
  proc
  flatten
  opt_clean
  write_verilog -noattr $out/svd_top_rtl.v"

# Clock gate
# The kit models the RVT cell alone, so the LVT one is a renamed run-time copy
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "${FLOW_HOME:?}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v \
  > "$out/cells_seq_L.v"

# Simulation
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  "$checks/four_state_tb.sv" "$out/svd_top_rtl.v" "$(yosys-config --datdir)/simlib.v" \
  "$out/cells_seq_L.v" "$rtl"/macros/fakeram_256x128.v "$rtl"/macros/fakeregfile_128x64.v \
  2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
vvp -n "$out/sim.vvp" | tee "$out/sim.log"

# A failed RTL assertion shows as ERROR and does not stop the run
if grep -q "^ERROR" "$out/sim.log"; then
  echo "FOUR-STATE FAIL: an RTL assertion failed"
  exit 1
fi
grep -q "^FOUR-STATE PASS" "$out/sim.log"
