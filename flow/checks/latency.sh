#!/bin/bash
# ============================================================================
# latency.sh : conflict-free line latency at RTL or on a netlist
# ============================================================================
# Usage: latency.sh RTL_FOLDER OUT_FOLDER [LEVEL=NETLIST]

set -euo pipefail

rtl=${1:?RTL folder}
out=${2:?output folder}
replace=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
lines_expected=16
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/obj" "$out/flat.v" "$out/clock_gates.v" "$out"/run.*.log

fail() {
  echo "LATENCY FAIL $*"
  exit 1
}

# Netlist
# The level's own RTL folder gives way to its netlist, which Yosys flattens
# down to gates from the typical-corner Liberty of every Vt.
level=${replace%%=*}
netlist=${replace#*=}
case $level in
  "")          run_name=rtl; skipped= ;;
  decode_pack) run_name=$level; skipped=decode_pack ;;
  gather_bank) run_name=$level; skipped=gather_bank ;;
  svd_top)     run_name=$level; skipped=top ;;
  *)           fail "$replace: no such level" ;;
esac
netlist_files=()
if [[ -n $level ]]; then
  [[ -s $netlist ]] || fail "$run_name: netlist $netlist missing"
  liberty=("${FLOW_HOME:?}"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_TT_nldm_*)
  yosys -q -l "$out/yosys.log" -p "
    $(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}")
    read_verilog $netlist
    hierarchy -top $level
    flatten -noscopeinfo
    opt_clean -purge
    write_verilog -noattr $out/flat.v" || fail "$run_name: Yosys could not flatten $netlist"
  netlist_files=("$out/flat.v")
fi

# Clock gates
# Yosys skips the state table that the kit's Liberty gives the clock gates,
# so every gate in use gets this latch model.
gates=$( { echo ICGx1_ASAP7_75t_L; cat "${netlist_files[@]}" /dev/null \
           | { grep -oE '^\s+ICG\w+_ASAP7_75t_\w+' || true; } | tr -d ' '; } | sort -u)
for gate in $gates; do
  cat <<EOF
module $gate (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done > "$out/clock_gates.v"

# Bench
sources=("$rtl"/common/svd_pkg.sv "$rtl"/common/svd_sync.sv "$rtl"/common/svd_reset_sync.sv
         "$rtl"/common/svd_clock_gate.sv "$rtl"/macros/*.sv "$rtl"/macros/*.v)
for folder in gather_bank decode_pack top; do
  if [[ $folder != "$skipped" ]]; then
    sources+=("$rtl/$folder"/*.sv)
  fi
done
verilator --binary -j 1 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --Mdir "$out/obj" -o bench --top-module svd_tb \
  "$out/clock_gates.v" "${netlist_files[@]}" "${sources[@]}" \
  "$root"/tb/svd_tb_pkg.sv "$root"/tb/svd_tb_latency.sv "$root"/tb/svd_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "$run_name: Verilator failed"; }

# Runs
# Three random start states and all ones, as in the sign-off's gate-level
# runs. The bench reads its directed cases from the project root.
cd "$root"
status=0
worst_all=0
for start in seed1 seed2 seed3 ones; do
  case $start in
    ones) start_args=(+verilator+rand+reset+1) ;;
    *)    start_args=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}") ;;
  esac
  log=$out/run.$start.log
  code=0
  timeout 900 "$out/obj/bench" +test=latency +period_ns=1 "${start_args[@]}" > "$log" 2>&1 || code=$?
  timed=$(sed -n 's/^FIGURE conflict_free_lines_timed \([0-9]*\)$/\1/p' "$log")
  worst=$(sed -n 's/^FIGURE conflict_free_latency_cycles \([0-9]*\)$/\1/p' "$log")
  if [[ $code -ne 0 ]]; then
    echo "LATENCY FAIL $run_name $start: simulator exited with $code, see $log"
    status=1
  elif [[ -z $timed || -z $worst ]]; then
    echo "LATENCY FAIL $run_name $start: no latency figures in $log"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    grep -m 3 "^BENCH FAIL" "$log" || true
    echo "LATENCY FAIL $run_name $start: worst line $worst cycles, bench failed"
    status=1
  elif (( timed < lines_expected )); then
    echo "LATENCY FAIL $run_name $start: $timed of $lines_expected lines timed"
    status=1
  else
    echo "latency: $run_name $start: $timed lines, worst $worst cycles"
  fi
  if [[ -n $worst ]] && (( worst > worst_all )); then
    worst_all=$worst
  fi
done

if (( status == 0 )); then
  echo "FIGURE conflict_free_latency_cycles $worst_all"
  echo "LATENCY PASS $run_name"
fi
exit $status
