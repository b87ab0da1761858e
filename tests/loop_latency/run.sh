#!/bin/bash
# Carrier loop latency of both revisions, against the design plan
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/bench/loop_latency}
rtl=${RTL:-$root/rtl}
mkdir -p "$out"
cd "$root"
failed=0

# UNITS picks the ACS unit counts, and the 16-unit runs keep their names
for units in ${UNITS:-16}; do
  for iq in ${REVISIONS:-0 1}; do
    name=iq$iq
    [ "$units" = 16 ] || name=u$units.iq$iq
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        -GIQ_CORRECTION=$iq -GACS_UNITS=$units -y "$rtl" --top-module loop_latency_tb \
        -Mdir "$out/$name" -o bench tests/loop_latency/loop_latency_tb.sv > "$out/$name.log" 2>&1; then
      grep -E "^%Error" "$out/$name.log" | head -20
      failed=1
      continue
    fi
    for step in 100 257 402; do
      "$out/$name/bench" +step=$step > "$out/$name.step$step.log" 2>&1 || failed=1
      grep -E "^(step|carrier|LOOP|the carrier)|LOOP LATENCY" "$out/$name.step$step.log" || failed=1
    done
  done
done

exit $failed
