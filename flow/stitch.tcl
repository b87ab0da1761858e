# Scan chains by location
# Each chain climbs the west half of its strip and comes back down the east
# half, so both ends lie near the south pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snake {flops up} {
  global dbu
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / (40 * $dbu)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$up ? $row : -$row}] $along $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/CLK]
  set box [$inst getBBox]
  dict lappend flops [get_name [get_property $pin clocks]] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_en [[$block findBTerm scan_en] getNet]
set index 0
foreach {clock count} {clk 8 ring_clk 1} {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set size [expr {double([llength $members]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {round($strip * $size)}]
    set last [expr {round(($strip + 1) * $size) - 1}]
    set half [expr {($first + $last + 1) / 2}]
    set chain [concat [snake [lrange $members $first [expr {$half - 1}]] 1] \
      [snake [lrange $members $half $last] 0]]

    # A synchronizer's first stage (meta) never ends a chain
    set end [llength $chain]
    while {[string match *.meta_reg [[lindex $chain [incr end -1]] getName]]} {}
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low until now
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
    odb::dbNet_destroy $tie
    $port connect $net
    puts "scan chain $index: $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
    incr index
  }
}
