#!/bin/bash
# Four-state simulation of both tops with the kit's memory and clock gate models
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/bench/four_state}
rtl=${RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -f "$out"/*.run.log
cd "$root"
failed=0

models="$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

# the kit's cell models print a sorry for each ifnone path, which Icarus then ignores
for revision in ${REVISIONS:-base iqc}; do
  define=""
  [ $revision = iqc ] && define="-DFULMAR_IQC"
  [ $revision = acs8 ] && define="-DFULMAR_ACS8"
  if ! iverilog -g2012 -DFUNCTIONAL $define -s four_state_tb -o "$out/$revision.vvp" \
      $(sed "s#^rtl/#$rtl/#" rtl/files.f) $models tests/four_state/four_state_tb.sv > "$out/$revision.log" 2>&1; then
    echo "$revision: the design does not build under Icarus"
    grep -E "error|sorry" "$out/$revision.log" | grep -v "ifnone\|constant selects" | head -10
    failed=1
    continue
  fi
  vvp -n "$out/$revision.vvp" > "$out/$revision.run.log" 2>&1 &
done
wait

for revision in ${REVISIONS:-base iqc}; do
  [ -f "$out/$revision.run.log" ] || continue
  echo "$revision:"
  grep -E "ns:|checks|FOUR STATE" "$out/$revision.run.log"
  grep -q "FOUR STATE PASS" "$out/$revision.run.log" || failed=1
done

exit $failed
