#!/bin/sh
# Usage: tb/unit/top/run.sh [base|iqc] [case prefix] [bursts]
set -eu
cd "$(dirname "$0")/../../.."

revision=${1:-base}
case_prefix=${2:-tests/cases/clean}
bursts=${3:-3}
build=build/top/$revision
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

top=fulmar_mfa
if [ "$revision" = iqc ]; then
  top=fulmar_mfa_iqc
fi

mkdir -p "$build"
verilator --binary --timing --no-skip-identical -j 3 --top-module tb_top -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN +define+FUNCTIONAL +define+DUT="$top" \
  -f rtl/files.f \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v \
  tb/unit/top/tb_top.sv \
  --Mdir "$build" -o simv > "$build"/build.log 2>&1 || { tail -30 "$build"/build.log; exit 1; }

"$build"/simv +case="$case_prefix" +revision="$revision" +bursts="$bursts" | tee "$build"/run.log
grep -q '^PASS' "$build"/run.log
