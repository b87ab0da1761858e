set inst [$block findInst u_record_0.u_macro]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y + 40 * [$block getDbUnitsPerMicron]}]
