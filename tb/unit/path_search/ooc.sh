#!/bin/sh
# out-of-context synthesis and place and route of the path search, a third above core_clk
set -e
out=build/path_search/ooc
mkdir -p $out

yosys -q -l $out/synth.log -p "read_slang rtl/pkg/ngh_pkg.sv rtl/pkg/ngh_hash_pkg.sv rtl/engine/path_search.sv \
  --top path_search; synth_ecp5 -top path_search -nowidelut -json $out/path_search.json; tee -q -o $out/stat.txt stat"
grep -E "LUT4|PFUMX|L6MUX21|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D" $out/stat.txt

# seed 1 must pass, and at least one of the other three
passed=""
for seed in 1 2 3 4; do
  if nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100 --seed $seed \
      --json $out/path_search.json --report $out/report_$seed.json > $out/pnr_$seed.log 2>&1; then
    passed="$passed $seed"
  fi
  echo "seed $seed: $(grep 'Max frequency' $out/pnr_$seed.log | tail -1 | sed 's/^[A-Za-z]*: //')"
done
grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" $out/pnr_1.log | head -4

echo "passed on seeds:$passed"
case "$passed" in
  " 1 "*) ;;
  *) echo "FAIL timing"; exit 1 ;;
esac
