#!/bin/bash
# ============================================================================
# fairness.sh : bank fairness bound on revisions A and B
# ============================================================================
# Usage: fairness.sh REVISION_A_RTL REVISION_B_RTL OUT_FOLDER

set -euo pipefail

revision_a=${1:?revision A RTL folder}
revision_b=${2:?revision B RTL folder}
out=${3:?output folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out"/a "$out"/b "$out/clock_gates.v"

fail() {
  echo "FAIRNESS FAIL $*"
  exit 1
}

# Clock gate
# Verilator has no model of the kit's gate, so the bench gets this latch.
cat > "$out/clock_gates.v" <<'EOF'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

# Benches
for revision in a b; do
  case $revision in
    a) rtl=$revision_a ;;
    b) rtl=$revision_b ;;
  esac
  [[ -f $rtl/gather_bank/gb_scheduler.sv ]] || fail "revision $revision: no bank RTL in $rtl"
  mkdir -p "$out/$revision"
  verilator --binary -j 1 --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --Mdir "$out/$revision/obj" -o bench --top-module gb_fairness_tb \
    "$out/clock_gates.v" "$rtl"/common/svd_pkg.sv "$rtl"/common/svd_clock_gate.sv \
    "$rtl"/macros/svd_sram_sp_256x128.sv "$rtl"/macros/fakeram_256x128.v "$rtl"/gather_bank/*.sv \
    "$root"/tb/svd_tb_pkg.sv "$root"/tb/gb_staging_probe.sv "$root"/tb/gb_fairness_tb.sv \
    > "$out/$revision/build.log" 2>&1 \
    || { tail -20 "$out/$revision/build.log"; fail "revision $revision: Verilator failed"; }
done

# Runs
# Revision A must fail on the bound itself and revision B pass. A crash or a
# missing figure counts as neither.
status=0
worst=(0 0 0 0)
for revision in a b; do
  for seed in 1 2 3; do
    log=$out/$revision/run.seed$seed.log
    code=0
    timeout 600 "$out/$revision/obj/bench" +seed=$seed > "$log" 2>&1 || code=$?
    oldest=$(sed -n 's/^FIGURE fairness_oldest_wait_cycles \([0-9]*\)$/\1/p' "$log")
    second=$(sed -n 's/^FIGURE fairness_second_wait_cycles \([0-9]*\)$/\1/p' "$log")
    name="revision ${revision^^} seed $seed"
    if [[ $code -ne 0 ]]; then
      echo "FAIRNESS FAIL $name: simulator exited with $code, see $log"
      status=1
      continue
    elif [[ -z $oldest || -z $second ]]; then
      echo "FAIRNESS FAIL $name: no wait figures in $log"
      status=1
      continue
    fi
    if [[ $revision == a ]]; then
      if grep -q "^BENCH PASS" "$log"; then
        echo "FAIRNESS FAIL $name: passed, oldest wait $oldest cycles, second $second"
        status=1
      elif grep -q "as the oldest request, limit" "$log" \
           && ! grep -v "as the oldest request, limit\|as the second of a pair, limit" "$log" \
                | grep -q "^BENCH FAIL at"; then
        grep -m 2 "^BENCH FAIL at" "$log"
        echo "fairness: $name refused, as it must: oldest wait $oldest cycles, second $second"
      else
        grep -m 3 "^BENCH FAIL" "$log" || true
        echo "FAIRNESS FAIL $name: failed for a reason other than the bound, see $log"
        status=1
      fi
      (( oldest > worst[0] )) && worst[0]=$oldest
      (( second > worst[1] )) && worst[1]=$second
    else
      if grep -q "^BENCH PASS" "$log"; then
        echo "fairness: $name: oldest wait $oldest cycles, second $second"
      else
        grep -m 3 "^BENCH FAIL" "$log" || true
        echo "FAIRNESS FAIL $name: oldest wait $oldest cycles, second $second"
        status=1
      fi
      (( oldest > worst[2] )) && worst[2]=$oldest
      (( second > worst[3] )) && worst[3]=$second
    fi
  done
done

if (( status == 0 )); then
  echo "fairness: revision A worst waits $((worst[0])) and $((worst[1])) cycles"
  echo "FIGURE fairness_oldest_wait_cycles ${worst[2]}"
  echo "FIGURE fairness_second_wait_cycles ${worst[3]}"
  echo "FAIRNESS PASS"
fi
exit $status
