#!/bin/bash
# Carrier loop latency of both revisions, against the design plan
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/bench/loop_latency}
rtl=${RTL:-$root/rtl}
mkdir -p "$out"
cd "$root"
failed=0

for iq in ${REVISIONS:-0 1}; do
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
      -GIQ_CORRECTION=$iq -y "$rtl" --top-module loop_latency_tb \
      -Mdir "$out/iq$iq" -o bench tests/loop_latency/loop_latency_tb.sv > "$out/iq$iq.log" 2>&1; then
    grep -E "^%Error" "$out/iq$iq.log" | head -20
    failed=1
    continue
  fi
  for step in 100 257 402; do
    "$out/iq$iq/bench" +step=$step > "$out/iq$iq.step$step.log" 2>&1 || failed=1
    grep -E "^(step|carrier|LOOP)|LOOP LATENCY" "$out/iq$iq.step$step.log" || failed=1
  done
done

exit $failed
