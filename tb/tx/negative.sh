#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/tx/negative
frames=$root/build/tx/frames.hex
mkdir -p "$build"

common="$root/rtl/common/secded_pkg.sv $(ls "$root"/rtl/common/*.sv | grep -v secded_pkg.sv | sort | tr '\n' ' ')"
tx_files="tx_pkg.sv tx_input_copy.sv tx_input_sync.sv tx_gearing.sv tx_framer_next.sv tx_framer.sv tx_status.sv tx_core.sv tx_io.sv tx_link.sv"
prims="ODDRX2F.v ECLKSYNCB.v CLKDIVF.v"
failed=0

# mutant NAME FILE PATTERN REPLACEMENT TEST [PLUSARGS]
mutant() {
  local name=$1 file=$2 pattern=$3 replacement=$4 test=$5 plusargs=${6:-}
  local dir=$build/$name
  rm -rf "$dir" && mkdir -p "$dir/src"
  for f in $tx_files; do cp "$root/rtl/tx/$f" "$dir/src/"; done
  for f in $prims; do cp "$root/tb/prims/$f" "$dir/src/"; done
  python3 - "$dir/src/$file" "$pattern" "$replacement" <<'PY'
import sys
path, pattern, replacement = sys.argv[1:]
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(f"negative.sh: pattern found {text.count(pattern)} times in {path}")
open(path, "w").write(text.replace(pattern, replacement))
PY
  [ $? = 0 ] || { echo "FAIL $name: the fault could not be planted"; failed=1; return; }
  local sources="$common"
  for f in $tx_files; do sources="$sources $dir/src/$f"; done
  for f in $prims; do sources="$sources $dir/src/$f"; done
  if ! verilator --binary --timing --timescale 1ps/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -DFAULT_INJECT \
      --top-module tb_tx_link -Mdir "$dir/obj" -o "$dir/sim" $sources "$root/tb/common/models/DP16KD.sv" \
      "$here/mass_memory.sv" "$here/tb_tx_link.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: the mutant does not build"; failed=1; return
  fi
  "$dir/sim" +test="$test" +seed=3 +frames="$frames" $plusargs > "$dir/run.log" 2>&1
  if grep -q "^$test: PASS" "$dir/run.log"; then
    echo "FAIL $name: test $test passed with the fault planted"; failed=1
  else
    echo "caught $name: $(grep -m1 -E 'ERROR|FAIL' "$dir/run.log" | sed 's/^ *//')"
  fi
}

mutant ready_ignored tx_framer_next.sv "else if (ready && current.available" "else if (current.available" random
mutant no_frame_start tx_framer.sv "assign frame_start = state_q[0].kind == KIND_DATA && sync_a && tail_b;" \
  "assign frame_start = 1'b0;" random
mutant no_fifo_ecc tx_framer_next.sv "if (take[4] && fifo_double) next.ecc_pending = 1'b1;" "" double_error
mutant no_flush_clear tx_framer_next.sv "      next.loaded  = '0;" "" core_reset
mutant position_kept tx_core.sv "if (flush_q[copy][0] || last) position_d[copy] = '0;" \
  "if (last) position_d[copy] = '0;" tx_reset
mutant drops_unreported tx_framer.sv "frames_next.discard = frames_now.snapshot - accounted_now;" \
  "frames_next.discard = '0;" tx_reset
mutant drops_unpaced tx_framer.sv "frame_dropped = state_q[0].word == 8'd3" \
  "frame_dropped = state_q[0].word[1:0] == 2'd3" tx_reset
mutant empty_frame_unmarked tx_framer.sv "word_e[26:0] == '0 && mask != '0;" \
  "word_e[26:0] == '0 && periods != '0 && mask != '0;" random
mutant reset_read_error tx_status.sv "gray_next(single_gray, read_single && !tx_rst)" \
  "gray_next(single_gray, read_single)" training "+verilator+rand+reset+2 +verilator+seed+1"
mutant lane_order ODDRX2F.v "      odd_bit <= captured[1];" "      odd_bit <= captured[2];" random +lanes

# Two copies of one bit upset together, which the voters cannot mask
"$root/build/tx/sim/Vtb_tx_link" +test=upset +double_upset +seed=17 +frames="$frames" > "$build/double_upset.log" 2>&1
if grep -q "^upset: PASS" "$build/double_upset.log"; then
  echo "FAIL double_upset: the upset test passed with two copies hit"; failed=1
else
  echo "caught double_upset: $(grep -m1 ERROR "$build/double_upset.log" | sed 's/^ *//')"
fi

# A flipped payload bit in the received stream must fail the model's decode or compare
python3 - "$root/build/tx/random.rx" "$build/corrupt.rx" <<'PY'
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if not line.startswith("#") and (int(line, 16) >> 16) == 0xF6F628 and (int(line, 16) >> 14) & 3 == 0:
        word = int(lines[index + 40], 16) ^ (1 << 17)
        lines[index + 40] = f"{word:010x}"
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
if python3 "$here/frames.py" check "$build/corrupt.rx" --seed 1 --count 60 --expect-all > "$build/corrupt.log" 2>&1; then
  echo "FAIL corrupt_stream: the stream check passed a corrupted file"; failed=1
else
  echo "caught corrupt_stream: $(grep -m1 FAIL "$build/corrupt.log")"
fi

[ $failed = 0 ] && echo "PASS negative: every planted fault was caught" || exit 1
