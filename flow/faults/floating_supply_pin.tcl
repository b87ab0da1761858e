foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
