foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    [$inst findITerm CLK] disconnect
    break
  }
}
