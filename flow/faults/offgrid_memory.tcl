set inst [$block findInst u_symbol_1.u_macro]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 1}] $y
