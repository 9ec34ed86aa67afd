#!/bin/sh
# interface_probes.sh : the two bench probes behind interface 3.1 and 6.2
#   half_free  the half_free_probe bound into the bench, runs without resets
#   reset      the bench with reset_window.patch: the scoreboard is reset 9
#              cycles after rst_n falls, so beats in that window are checked
# Usage: runs/trials/interface_probes.sh OUT_DIR   (from the repository root)
# BAD=1 runs both on a broken copy of the RTL, on which both must fail: the
# half waits for an idle data stream before it is released, and data_tdata
# is inverted while the rst_n pin is low.
set -e
out=$(realpath -m "${1:?output folder}")
mkdir -p "$out/tb" "$out/rtl"
files=$(python3 -c "import json; d = json.load(open('designs/svd_top.json')); print(' '.join(d['files']))")
if [ "${BAD:-0}" = 1 ]; then
  copied=""
  for f in $files; do
    mkdir -p "$out/$(dirname "$f")"; cp "$f" "$out/$f"; copied="$copied $out/$f"
  done
  files=$copied
  sed -i 's/&& (&(answered | answers));/\&\& (\&(answered | answers)) \&\& !svd_tb.dut.data_tvalid;/' \
    "$out/rtl/top/svd_half_control.sv"
  sed -i -e 's/\.data_tdata      (data_tdata),/.data_tdata      (pack_data_bad),/' \
    -e 's/^  logic \[7:0\]                          pack_offs_tkeep;/&\n  logic [255:0] pack_data_bad;\n  assign data_tdata = rst_n ? pack_data_bad : ~pack_data_bad;/' \
    "$out/rtl/top/svd_top.sv"
  grep -q 'data_tvalid;' "$out/rtl/top/svd_half_control.sv" && grep -q 'pack_data_bad;' "$out/rtl/top/svd_top.sv" \
    || { echo "interface_probes: the BAD edits did not apply"; exit 1; }
fi
cp tb/svd_tb.sv tb/svd_tb_pkg.sv "$out/tb/"
(cd "$out" && patch -s -p1 < "$OLDPWD/runs/trials/reset_window.patch")
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module svd_tb \
  -Mdir "$out/half" -o sim $files rtl/macros/*.v runs/trials/icg_model.sv tb/svd_tb_pkg.sv tb/svd_tb.sv \
  runs/trials/half_free_probe.sv > "$out/half.log" 2>&1
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --top-module svd_tb \
  -Mdir "$out/reset" -o sim $files rtl/macros/*.v runs/trials/icg_model.sv tb/svd_tb_pkg.sv "$out/tb/svd_tb.sv" \
  > "$out/reset.log" 2>&1
missed=""
for test in workload inline long random halves merges latency; do
  "$out/half/sim" +test=$test > "$out/half_$test.log" 2>&1 || true
  echo "half_free $test: $(grep -h 'BENCH PASS\|BENCH FAIL\|PROBE checked' "$out/half_$test.log" | tr '\n' ' ')"
  grep -q 'PROBE checked=[1-9][0-9]* late=0 ' "$out/half_$test.log" && grep -q 'BENCH PASS' "$out/half_$test.log" \
    || missed="$missed half_free/$test"
done
for test in reset_core reset_both; do
  for seed in 1 2 3 4 5 6; do
    "$out/reset/sim" +test=$test +seed=$seed > "$out/reset_${test}_$seed.log" 2>&1 || true
    echo "reset $test seed $seed: $(grep -c 'PROBE window' "$out/reset_${test}_$seed.log") window beats," \
         "$(grep -c 'BENCH FAIL' "$out/reset_${test}_$seed.log") fails, $(grep -h 'BENCH PASS' "$out/reset_${test}_$seed.log")"
    grep -q 'BENCH PASS' "$out/reset_${test}_$seed.log" || missed="$missed reset/$test/$seed"
  done
done
if [ -n "$missed" ]; then
  echo "interface_probes: FAIL:$missed"; exit 1
fi
echo "interface_probes: PASS"
