#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of one level
# ============================================================================
# Usage: scan_shift.sh LEVEL NETLIST OUT_FOLDER [PARTITION=NETLIST ...]
# A level with partitions needs a passing run of each partition netlist in
# OUT_FOLDER/../PARTITION, as make runs them.

set -euo pipefail

level=${1:?level}
netlist=${2:?netlist}
out=${3:?output folder}
shift 3
partitions=("$@")
checks=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$checks/../.." && pwd)
stdcell=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out/scan_chains.svh" "$out/partition_models.v" "$out/sim.vvp" "$out/sim.log" "$out/passed"

# Partition runs
# The top simulates each partition as a model of its chains alone, because
# every partition flop toggling on every clock made the flat run take an
# hour. The top's own cells and its clock, scan_en and scan nets up to each
# partition pin are still simulated from the netlist. This is sound only for
# partition netlists that have passed their own shift, so each must match
# the checksum that its passing run recorded.
for partition in "${partitions[@]}"; do
  module=${partition%%=*}
  file=${partition#*=}
  record="$(dirname "$out")/$module/passed"
  sum=$(sha256sum "$file" | cut -d' ' -f1)
  if [[ ! -f $record ]] || [[ $(cut -d' ' -f1 "$record") != "$sum" ]]; then
    echo "SCAN SHIFT FAIL: no passing shift run of $module on $file in $record"
    exit 1
  fi
  echo "scan_shift: $module passed its own shift on $file"
done

# Chains
# DESCRIPTION replaces the trace, to simulate a netlist against the chains
# of another.
if [[ -n ${DESCRIPTION:-} ]]; then
  cp "$DESCRIPTION" "$out/scan_chains.svh"
else
  tclsh "$checks/scan_shift.tcl" "$level" "$netlist" "$out/scan_chains.svh" "${partitions[@]}"
fi
partition_models=()
if [[ ${#partitions[@]} -gt 0 ]]; then
  partition_models=("$out/partition_models.v")
fi

# Cell models
# The kit models RVT alone, so each Vt gets a renamed run-time copy. The clock
# tree has no delay here, and a flop on a late leaf would take its
# neighbour's new QN, so QN is given 20 ps in the copies. The gates that feed
# only the flops' timing-check conditions are left out of the copies, as
# Icarus skips those checks. They took a third of the run time.
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.02 (QN, int_fwire_IQN);/' \
        -e '/\/\/ Additional timing gates/,/^\s*specify\b/{/^\s*\(not\|and\|or\)\s*(/d}' "$file"
  done > "$out/cells_$vt.v"
  grep -q "buf #0.02 (QN" "$out/cells_$vt.v"
done

# Simulation
# The stream stays at the longest chain plus 128 bits. Every chain then
# carries at least 129 checked bits from end to end, and a shorter stream
# would save a few percent.
iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s scan_shift_tb \
  "$checks/scan_shift_tb.sv" "$netlist" "${partition_models[@]}" \
  "$out"/cells_R.v "$out"/cells_L.v "$out"/cells_SL.v \
  "$root"/rtl/macros/fakeram_256x128.v "$root"/rtl/macros/fakeregfile_128x64.v \
  2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q "^SCAN SHIFT PASS" "$out/sim.log"

# Pass record for the top's partition models
if [[ -z ${DESCRIPTION:-} ]]; then
  sha256sum "$netlist" > "$out/passed"
fi
