set box [[$block findInst u_sample_1.u_macro] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
        && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
      odb::dbSBox_destroy $shape
    }
  }
}
