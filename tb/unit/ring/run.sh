#!/bin/bash
# Control ring unit test. With "mutants", also checks that each planted fault fails it.
set -euo pipefail

root=${ROOT:-$(git -C "$(dirname "$0")" rev-parse --show-toplevel)}
here=$(cd "$(dirname "$0")" && pwd)
build=${OUT:-$root/build/ring}
rtl=${RTL:-$root/rtl}
seed=${SEED:-1}
sources="mfa_sync.sv mfa_reset_sync.sv mfa_handshake.sv mfa_ring_node.sv mfa_regs.sv mfa_ring.sv"

# run NAME RTL_DIR: build and simulate, true only on a passing result line
run() {
  local name=$1
  local rtl=$2
  local files=""
  for file in $sources; do
    files="$files $rtl/$file"
  done
  rm -rf "$build/$name.obj"
  verilator --binary --timing -j 2 --timescale 1ps/1ps --no-sched-zero-delay \
    --x-assign unique --x-initial unique --top-module tb_mfa_ring \
    -Mdir "$build/$name.obj" $files "$here/tb_mfa_ring.sv" > "$build/$name.build.log" 2>&1 \
    || { tail -20 "$build/$name.build.log"; return 2; }
  "$build/$name.obj/Vtb_mfa_ring" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/$name.log" 2>&1 || true
  grep -q "^RESULT PASS" "$build/$name.log"
}

mkdir -p "$build"
verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL --top-module mfa_ring \
  $(for file in $sources; do echo "$rtl/$file"; done)

if run design "$rtl"; then
  grep "^sweep\|^RESULT" "$build/design.log"
else
  grep "FAIL\|^RESULT\|Error" "$build/design.log" | head -20 || true
  echo "unit test failed, log in $build/design.log"
  exit 1
fi

if [ "${1:-}" != mutants ]; then
  exit 0
fi

# Each mutant changes one line or block of a copy of the RTL, and must fail.
mutate() {
  local name=$1
  local file=$2
  local script=$3
  local dir=$build/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  for source in $sources; do
    cp "$rtl/$source" "$dir/"
  done
  perl -0pi -e "$script" "$dir/$file"
  if cmp -s "$rtl/$file" "$dir/$file"; then
    echo "mutant $name: substitution did not apply"
    return 1
  fi
  local status=0
  run "mutant_$name" "$dir" || status=$?
  if [ $status -eq 0 ]; then
    echo "mutant $name: passed, the test missed it"
    return 1
  fi
  if [ $status -eq 2 ]; then
    echo "mutant $name: did not build"
    return 1
  fi
  echo "mutant $name: failed as it should ($(grep -c '^FAIL' "$build/mutant_$name.log" || true) errors)"
}

missed=0
mutate snapshot_held_reset mfa_handshake.sv \
  's/always_ff \@\(posedge answer_clk\) begin\n      if \(load\) begin/always_ff \@(posedge answer_clk or negedge answer_rst_n) begin\n      if (!answer_rst_n) begin\n        held <= \x270;\n      end else if (load) begin/' || missed=1
mutate result_held_reset mfa_handshake.sv \
  's/always_ff \@\(posedge request_clk\) begin\n      if \(start\) begin/always_ff \@(posedge request_clk or negedge request_rst_n) begin\n      if (!request_rst_n) begin\n        held <= \x270;\n      end else if (start) begin/' || missed=1
mutate busy_without_acknowledge mfa_handshake.sv \
  's/assign busy = request \| acknowledge_seen;/assign busy = request;/' || missed=1
mutate owned_on_hop_zero mfa_ring_node.sv \
  's/owned <= byte_data == 8\x27d1;/owned <= byte_data == 8\x27d0;/' || missed=1
mutate short_reset_window mfa_ring_node.sv \
  's/assign live = settle;/assign live = 1\x27b1;/' || missed=1
mutate live_result_view mfa_regs.sv \
  's/7\x27h12: read_data = view\[63:32\];/7\x27h12: read_data = result_set[95:64];/' || missed=1
mutate write_at_byte_four mfa_ring_node.sv \
  's/byte_index == 3\x27d5 && command\[7\]/byte_index == 3\x27d4 \&\& command[7]/' || missed=1
exit $missed
