source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Routed database
# The constraints are read once its extraction is in place, as in the
# timing ECO passes (flow/eco.tcl), so that the port budgets count from
# the register that sign-off chooses.
rename read_constraints read_constraints_after_parasitics
proc read_constraints {} {}
open_stage_corners $build_dir/final.odb
rename read_constraints {}
rename read_constraints_after_parasitics read_constraints
read_corner_parasitics $build_dir/final.spef
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix [expr {$design eq "fulmar_mfa_iqc" ? "u_mfa." : ""}]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output net"
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]}]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Touched endpoints
# The summary's mean frequency reaches the record queue's bits 30 to 49,
# and the ECO register frame_data[0] of the ring node.
set touched {}
foreach slot {0 1 2} {
  for {set bit 30} {$bit < 50} {incr bit} {
    lappend touched [escaped "${prefix}u_record_out.queue\[$slot\]\[$bit\]_reg"]/D
  }
}
lappend touched [escaped "${prefix}u_ring.u_node.frame_data\[0\]_reg"]/D

proc report_touched {label} {
  global touched prefix
  set setup 1e9
  set hold 1e9
  set pins {}
  foreach name $touched {
    set pin [get_pins $name]
    lappend pins $pin
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "touched endpoints %s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
  set results [get_cells -quiet "${prefix}u_sequencer.result_freq*_reg"]
  foreach delay {max min} {
    set path [find_timing_paths -from $results -to $pins -path_delay $delay -group_path_count 1]
    puts [format "result registers to the queue %s: %s slack %.3f ns" $label $delay [get_property $path slack]]
  }
  report_checks -to $pins -path_delay max -group_path_count 3 -format end
  report_checks -to $pins -path_delay min -group_path_count 3 -format end
  return [list $setup $hold]
}

puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before [report_touched before]

# Cones of the summary's mean frequency
# Synthesis merged the pair multiplexer into the queue's input gates, so
# each pair's result register bit j feeds one gate pin whose cone ends at
# the queue registers of summary bit j + 21. That pin is found by its cone,
# through any buffers, and every other load of the register is left alone.
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set pins [concat $pins [loads [output_net $inst]]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc endpoints {inst depth} {
  if {$depth > 10} {
    return [list deep]
  }
  set ends {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[sequential $load]} {
      lappend ends [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
    } else {
      set ends [concat $ends [endpoints $load [expr {$depth + 1}]]]
    }
  }
  return [lsort -unique $ends]
}

set summary_pins [dict create]
foreach pair {0 1} {
  for {set bit 8} {$bit <= 28} {incr bit} {
    set register [instance [escaped "${prefix}u_sequencer.result_freq\[$pair\]\[$bit\]_reg"]]
    dict set result_net $pair $bit [output_net $register]
  }
  for {set bit 9} {$bit <= 28} {incr bit} {
    set found {}
    foreach iterm [loads [dict get $result_net $pair $bit]] {
      if {[sequential [$iterm getInst]]} {
        continue
      }
      set ends [endpoints [$iterm getInst] 0]
      set queue [lsearch -all -inline -regexp $ends {u_record_out\.queue\[\d\]\[\d+\]_reg/D$}]
      if {[llength $queue] == 0} {
        continue
      }
      set wanted [lsearch -all -inline -regexp $ends "u_record_out\\.queue\\\[\\d\\\]\\\[[expr {$bit + 21}]\\\]_reg/D\$"]
      if {[llength $wanted] != [llength $ends]} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches more than summary bit [expr {$bit + 21}]: $ends"
      }
      lappend found $iterm
    }
    if {[llength $found] != 1} {
      error "pair $pair bit $bit: [llength $found] summary pins, 1 expected"
    }
    dict set summary_pins $pair $bit [lindex $found 0]
  }
}

# New cells
# The global-route state is taken before the netlist changes, so that the
# routes of the unchanged nets stay as they are. Each cell is named after
# the net it drives with a u_ in front, since a netlist cannot give a cell
# and a net one name.
global_route -start_incremental
set new_cells {}
proc add_cell {master name} {
  global block new_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] u_$name]
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Rounding
# Each pair's result is incremented by its bit 8 before the multiplexer:
# sum[j] = r[j] xor c[j], where the carry c[j] is the AND of r[8] to
# r[j-1]. A ripple of 19 AND gates left 0.41 ns of setup in the final
# revision, so the carries come from groups of four bits instead: the
# AND of each group (all), the carry into each group from the groups
# below (into), and the carries inside a group from its carry-in, so that
# no carry is more than three gates deep. The multiplexer pin of bit j
# then takes sum[j] in place of r[j].
set anchors [dict create]

proc all_of {pair name nets anchor} {
  global anchors
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set cell [add_cell sg13g2_and[llength $nets]_1 eco1_round${pair}_$name]
  foreach pin {A B C D} net $nets {
    if {$net ne ""} {
      join_pin $cell $pin $net
    }
  }
  set out [add_net eco1_round${pair}_$name]
  join_pin $cell X $out
  dict set anchors [$cell getName] $anchor
  return $out
}

foreach pair {0 1} {
  set r {}
  for {set bit 8} {$bit <= 28} {incr bit} {
    dict set r $bit [dict get $result_net $pair $bit]
  }
  set gate {}
  for {set bit 9} {$bit <= 28} {incr bit} {
    dict set gate $bit [[dict get $summary_pins $pair $bit] getInst]
  }

  # carries by group of four bits, 8 to 27
  set groups {}
  for {set group 0} {$group < 5} {incr group} {
    set base [expr {8 + 4 * $group}]
    set bits [lmap k {0 1 2 3} {dict get $r [expr {$base + $k}]}]
    set into [lrange $groups 0 end]
    if {[llength $into] > 0} {
      set carry_in [all_of $pair into$base $into [dict get $gate $base]]
      dict set carry $base $carry_in
      set head [list $carry_in]
    } else {
      set head {}
    }
    for {set k 1} {$k <= 3} {incr k} {
      set bit [expr {$base + $k}]
      dict set carry $bit [all_of $pair carry$bit [concat $head [lrange $bits 0 [expr {$k - 1}]]] [dict get $gate $bit]]
    }
    set last [expr {min($base + 4, 28)}]
    lappend groups [all_of $pair all$base $bits [dict get $gate $last]]
  }
  dict set carry 28 [all_of $pair carry28 [list [dict get $carry 24] [lindex $groups 4]] [dict get $gate 28]]

  # sums
  for {set bit 9} {$bit <= 28} {incr bit} {
    set pin [dict get $summary_pins $pair $bit]
    set sum_cell [add_cell sg13g2_xor2_1 eco1_round${pair}_sum$bit]
    set sum [add_net eco1_round${pair}_sum$bit]
    join_pin $sum_cell A [dict get $r $bit]
    join_pin $sum_cell B [dict get $carry $bit]
    join_pin $sum_cell X $sum
    dict set anchors [$sum_cell getName] [$pin getInst]
    $pin disconnect
    $pin connect $sum
  }
}

# ECO register
# 0x05 read 0 before, so only frame_data[0] changes. A read of 0x05 is an
# owned frame's command byte (framed, byte_index 1) of value 0x05, and
# then D = D or hit. The node's byte_data[6:0] is the ring's read_address.
proc register_net {name} {
  global prefix
  return [output_net [instance [escaped $prefix$name]]]
}

set frame [instance [escaped "${prefix}u_ring.u_node.frame_data\[0\]_reg"]]
set ring_cells {
  eco1_read_high sg13g2_nor4_1 {A read_address[6] B read_address[5] C read_address[4] D u_node.byte_data[7]} Y
  eco1_read_low sg13g2_nor2_1 {A read_address[3] B read_address[1]} Y
  eco1_read_byte sg13g2_and4_1 {A eco1_read_high B eco1_read_low C read_address[2] D read_address[0]} X
  eco1_read_index sg13g2_nor2_1 {A u_node.byte_index[2] B u_node.byte_index[1]} Y
  eco1_read_frame sg13g2_and4_1 {A eco1_read_index B u_node.byte_index[0] C u_node.framed D u_node.owned} X
  eco1_read_hit sg13g2_and2_1 {A eco1_read_byte B eco1_read_frame} X
}
foreach {name master inputs output} $ring_cells {
  set cell [add_cell $master $name]
  foreach {pin source} $inputs {
    if {[string match eco1_* $source]} {
      join_pin $cell $pin [$block findNet $source]
    } else {
      join_pin $cell $pin [register_net "u_ring.${source}_reg"]
    }
  }
  join_pin $cell $output [add_net $name]
  dict set anchors [$cell getName] $frame
}
set data_pin [$frame findITerm D]
set old_data [$data_pin getNet]
set merge [add_cell sg13g2_or2_1 eco1_read_data]
join_pin $merge A $old_data
join_pin $merge B [$block findNet eco1_read_hit]
$data_pin disconnect
join_pin $merge X [add_net eco1_read_data]
$data_pin connect [$block findNet eco1_read_data]
dict set anchors [$merge getName] $frame
# Fanout
# The kit allows 8 loads on a pin. Where an existing net passes that with
# its new loads (two read address bits of the final revision have 8
# already), a buffer beside the new cells takes them, together with the
# existing load nearest those cells if the net would still be over.
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set gained [dict create]
dict for {pair bits} $result_net {
  dict for {bit net} $bits {
    dict set gained [$net getName] $net
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match eco1_* [$net getName]]} {
      dict set gained [$net getName] $net
    }
  }
}
set taps 0
dict for {name net} $gained {
  set pins [load_pins $net]
  if {[llength $pins] <= 8} {
    continue
  }
  set moved {}
  set others {}
  foreach iterm $pins {
    if {[string match u_eco1_* [[$iterm getInst] getName]]} {
      lappend moved $iterm
    } else {
      lappend others $iterm
    }
  }
  set anchor [dict get $anchors [[[lindex $moved 0] getInst] getName]]
  if {[llength $others] + 1 > 8} {
    set box [$anchor getBBox]
    set nearest {}
    foreach iterm $others {
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        continue
      }
      set other_box [$inst getBBox]
      set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $iterm]
      }
    }
    lappend moved [lindex $nearest 1]
  }
  incr taps
  set buffer [add_cell sg13g2_buf_1 eco1_tap$taps]
  set tapped [add_net eco1_tap$taps]
  join_pin $buffer A $net
  join_pin $buffer X $tapped
  dict set anchors [$buffer getName] $anchor
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $tapped
  }
  puts "fanout of $name: [llength $pins] loads, [llength $moved] moved behind [$buffer getName]"
  if {[llength [load_pins $net]] > 8 || [llength [load_pins $tapped]] > 8} {
    error "$name is still over 8 loads"
  }
}
puts "ECO cells added: [llength $new_cells]"

# Free sites
# A new cell goes on the free sites nearest its anchor, the gate or
# register it serves, with at least one free site on each side, so that
# no start cell gains a neighbour and no route of the routed database
# loses its pin access. Fill cells count as free. Sites within 25 um of a
# memory, or within 20 um of the branch metrics (under the congestion spot
# of Metal2 and Metal3), are not taken.
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - 25 * $dbu}] [expr {[$box yMin] - 25 * $dbu}] \
      [expr {[$box xMax] + 25 * $dbu}] [expr {[$box yMax] + 25 * $dbu}]]
  }
}
set metric_box {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}u_detector.branch_metric*_reg" [$inst getName]]} {
    set box [$inst getBBox]
    if {$metric_box eq {}} {
      set metric_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $metric_box x0 y0 x1 y1
      set metric_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {$metric_box eq {}} {
  error "no branch metric registers found"
}
lassign $metric_box x0 y0 x1 y1
lappend keep_out [list [expr {$x0 - 20 * $dbu}] [expr {$y0 - 20 * $dbu}] [expr {$x1 + 20 * $dbu}] [expr {$y1 + 20 * $dbu}]]
puts [format "branch metrics at %.2f %.2f %.2f %.2f um" {*}[lmap v $metric_box {expr {$v / double($dbu)}}]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient] [$box yMax]]
}
set site_width [lindex $rows 0 2]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]

# occupied sites by row, fill and memories left out
set taken [dict create]
set fills [dict create]
proc take {y first last} {
  upvar #0 taken taken
  for {set site $first} {$site < $last} {incr site} {
    dict set taken $y $site 1
  }
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]]} {
    dict lappend fills [[$inst getBBox] yMin] $inst
    continue
  }
  if {[$master isBlock] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row y x width count orient top
    if {[$box yMax] <= $y || [$box yMin] >= $top} {
      continue
    }
    set first [expr {max(0, ([$box xMin] - $x) / $width)}]
    set last [expr {min($count, ([$box xMax] - $x + $width - 1) / $width)}]
    take $y $first $last
  }
}

proc blocked {x y width} {
  global keep_out row_height
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} {
      return 1
    }
  }
  return 0
}

proc free_run {y first last} {
  upvar #0 taken taken
  for {set site $first} {$site < $last} {incr site} {
    if {[dict exists $taken $y $site]} {
      return 0
    }
  }
  return 1
}

proc place_near {inst anchor} {
  global rows site_width row_height
  set width [expr {[[$inst getMaster] getWidth] / $site_width}]
  set box [$anchor getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [$box yMin]
  set best {}
  set near {}
  foreach row $rows {
    set rise [expr {abs([lindex $row 0] - $target_y)}]
    if {$rise <= 40 * $row_height} {
      lappend near [list $rise $row]
    }
  }
  foreach entry [lsort -integer -index 0 $near] {
    lassign $entry rise row
    lassign $row y x step count orient
    if {$best ne {} && $rise >= [lindex $best 0]} {
      break
    }
    set centre [expr {($target_x - $x) / $step - $width / 2}]
    for {set offset 0} {$offset < 400} {incr offset} {
      if {$best ne {} && $offset * $step + $rise >= [lindex $best 0]} {
        break
      }
      foreach site [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
        if {$site < 1 || $site + $width + 1 > $count} {
          continue
        }
        set left [expr {$x + $site * $step}]
        if {![free_run $y [expr {$site - 1}] [expr {$site + $width + 1}]] || [blocked $left $y [expr {$width * $step}]]} {
          continue
        }
        set cost [expr {$offset * $step + $rise}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $y $site $left $orient]
        }
      }
    }
  }
  if {$best eq {}} {
    error "no free sites near [$anchor getName] for [$inst getName]"
  }
  lassign $best cost y site left orient
  take $y [expr {$site - 1}] [expr {$site + $width + 1}]

  # fill under the new cell
  set right [expr {$left + $width * $step}]
  upvar #0 fills fills removed_fill removed_fill
  set kept {}
  if {![dict exists $fills $y]} {
    dict set fills $y {}
  }
  foreach other [dict get $fills $y] {
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left} {
      incr removed_fill
      odb::dbInst_destroy $other
    } else {
      lappend kept $other
    }
  }
  dict set fills $y $kept
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
  return $cost
}

# Placement
set removed_fill 0
set distances {}
foreach inst $new_cells {
  lappend distances [expr {[place_near $inst [dict get $anchors [$inst getName]]] / double($dbu)}]
}
puts [format "ECO cells placed: %d, fill cells taken out: %d, distance to anchor %.2f um mean, %.2f um most" \
  [llength $new_cells] $removed_fill [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
  [tcl::mathfunc::max {*}$distances]]
foreach inst $new_cells {
  set box [$inst getBBox]
  lassign $metric_box x0 y0 x1 y1
  if {[$box xMax] > $x0 - 20 * $dbu && [$box xMin] < $x1 + 20 * $dbu && [$box yMax] > $y0 - 20 * $dbu && [$box yMin] < $y1 + 20 * $dbu} {
    error "[$inst getName] stands within 20 um of the branch metrics"
  }
}
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Nets to route again
# Only the nets that gained or lost a pin: the new ones, the result and
# ring register nets that feed new cells, and the nets that left a pin.
set reroute [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {pair bits} $summary_pins {
  dict for {bit pin} $bits {
    set net [dict get $result_net $pair $bit]
    dict set reroute [$net getName] $net
  }
}
dict set reroute [$old_data getName] $old_data
set destroyed 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets: [dict size $reroute] to route again, $destroyed wires removed"
global_route -end_incremental -allow_congestion

# Detailed route of the open nets
set route_options [list \
  -output_drc $eco_dir/eco1_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_options

# Antennas
# Diodes go where fill stood, as in the timing ECO passes. The fill comes
# out and goes back whole, and keeps its names wherever its gap is
# unchanged.
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 4} {
  incr round
  remove_fillers
  repair_antennas -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route {*}$route_options
  set antennas [check_antennas]
  puts "antenna round $round: $antennas nets left"
}
check_antennas -report_file $eco_dir/eco1_antennas.rpt
puts "antenna nets after the ECO: $antennas"

# Routes near the branch metrics
# No net routed again may have a route guide over the branch metrics,
# where Metal2 and Metal3 are near full.
lassign $metric_box x0 y0 x1 y1
set crossing {}
dict for {name net} $reroute {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend crossing $name
      break
    }
  }
}
puts "rerouted nets over the branch metrics: [llength $crossing]"

# Checks
check_floating_cells
if {![design_is_routed]} {
  error "unrouted nets remain"
}
# The database takes its final name only once every check below passes.
write_db $eco_dir/edited.odb
write_def $eco_dir/final.def

# Timing on parasitics extracted afresh
# The touched endpoints have to meet setup and hold as they stand, since
# the new cells serve paths that held over 5 ns of setup slack.
extract_routed_parasitics $eco_dir/final.spef
puts "after the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set after [report_touched after]
source scripts/timing.tcl
if {[llength $crossing]} {
  error "[llength $crossing] rerouted nets cross the branch metrics: [lrange $crossing 0 9]"
}
if {$antennas > 0} {
  error "$antennas nets break the antenna rule after the ECO"
}
if {[lindex $after 0] < 0 || [lindex $after 1] < 0} {
  error "the touched endpoints miss timing"
}
file rename -force $eco_dir/edited.odb $eco_dir/final.odb
