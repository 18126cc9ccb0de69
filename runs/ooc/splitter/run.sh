#!/usr/bin/env bash
# usage: runs/ooc/splitter/run.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/splitter/ooc/seed$seed
mkdir -p "$out"
export TMPDIR=/tmp
cd "$root"

files="rtl/common/secded_pkg.sv $(ls rtl/common/*.sv | grep -v secded_pkg | sort | tr '\n' ' ')
  rtl/splitter/splitter_pkg.sv rtl/splitter/tmr_state_reg.sv rtl/splitter/frame_writer_next.sv rtl/splitter/frame_writer.sv
  rtl/splitter/chunk_reader_next.sv rtl/splitter/chunk_reader.sv rtl/splitter/splitter_next.sv
  rtl/splitter/splitter.sv rtl/splitter/splitter_unit.sv"
files=$(echo $files)

# PLACE AND ROUTE
# nextpnr exits with an error when a clock misses its target, and scripts/ooc.sh then stops
# before it copies the figures. They and the triplication check are still wanted, so the
# status is kept and returned at the end, and the figures are read from the log below.
status=0
scripts/ooc.sh "$out" splitter_unit "sram_clk=200 core_clk=120" "$seed" -- $files || status=$?
[ -f "$out/splitter_unit.json" ] || { echo "run.sh: no netlist" >&2; exit 1; }

# TRIPLICATION
yosys -q -p "read_slang $files --top splitter_unit; proc; flatten; write_json $out/elaborated.json"
python3 scripts/check_tmr_netlist.py "$out/splitter_unit.json" --reference "$out/elaborated.json" \
  --top splitter_unit --expect-cells DP16KD=2 > "$out/tmr_check.txt" || status=1
tail -3 "$out/tmr_check.txt"

# The same check must fail on a netlist read flat, where the copies merge.
yosys -q -p "read_slang $files --top splitter_unit; synth_ecp5 -top splitter_unit -nowidelut -json $out/flat.json"
if python3 scripts/check_tmr_netlist.py "$out/flat.json" --reference "$out/elaborated.json" \
     --top splitter_unit > "$out/tmr_flat_check.txt"; then
  echo "run.sh: the triplication check passed a flat netlist" >&2
  status=1
else
  echo "flat netlist: $(grep -c '^FAIL' "$out/tmr_flat_check.txt") failures, as it must"
fi

sed -n '/Routing complete/,$p' "$out/pnr.log" | grep "Max frequency" || status=1
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/pnr.log" | head -3
exit $status
