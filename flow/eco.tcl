source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
set ::clock_tree_built 1

# Passes
# The first pass starts from the detailed route and the second from the
# first, so that the second repairs the nets that the first estimated from
# global routes (a load of 314.6 fF against 300 fF was left that way) on
# their extraction. Only the last pass fails on antennas.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)

# Constraints after the parasitics
# The constraints give each port budget against the register nearest the
# clock's mean arrival (at_mean_arrival), and that register is chosen
# when they are read. Read on the opened database before any parasitics,
# as the other stages read them, the second pass of build L chose a
# register of the ACS state group that arrives 0.107 ns after the one
# sign-off chooses on the same extraction: the pass's final report read
# -0.028 ns on the sample inputs where sign-off read +0.041 ns, and the
# pass's clock trim kept the input ports' setup budget against the late
# register (closure record, fifth round). Each pass therefore reads the
# constraints once the extraction that it starts from is in place, as
# sign-off reads them after its own extraction. The register then stays
# for the session, so the trim and the repairs time the ports against it.
rename read_constraints read_constraints_after_parasitics
proc read_constraints {} {}
open_stage_corners $build_dir/$eco_from.odb
rename read_constraints {}
rename read_constraints_after_parasitics read_constraints
read_corner_parasitics $build_dir/$eco_from.spef
read_constraints
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $key ,] 0] count from [lindex [split $key ,] 1]"
}
set block [ord::get_db_block]

puts "before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Cells and connections as routed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc connections {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return [lsort $ends]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [connections $net]
  }
}

# Repair on extracted parasitics
# The fill comes out first, so that new and larger cells find room next
# to the ones they serve. The global-route estimate is made once and then
# overwritten by the extraction, so that the resizer times every net as
# extracted and estimates only the nets that it changes from their global
# routes. Without it, the resizer fell back to wire-load models and could
# not buffer (RSZ-0075). Slews and loads get a margin of 10%, because the
# repaired nets are routed again. Buffer removal is left out of the setup
# repair, since it crashed the resizer on the routed database. Hold is
# repaired with the scan enable free, as in the earlier stages.
# The second pass estimates from placement instead. The first pass's
# diodes and repairs leave guides that reach fewer pins than their nets,
# and the resizer stopped on the first of them (RSZ-0074, a route to 5
# pins of 6). A fresh global route does not help, since it skips the
# routed nets. The placement estimate cannot see a reroute's detour
# either, so the second pass repairs slews, loads and hold but not
# setup. Its setup repair took the base from -0.185 to -0.502 ns in
# closure round 3.
remove_fillers
global_route -start_incremental
if {$eco_from eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_corner_parasitics $build_dir/$eco_from.spef

# Each pass trims the clock tree on the extraction that it starts from,
# before any repair, so that the repairs time the clock as it will be
# (flow/clock_trim.tcl): the first on the detailed route's, the second on
# the first pass's, which holds the first trim's buffers as routed. On
# build L the first pass alone left the balanced registers at 0.300 ns
# (base) and 0.336 ns (final revision) of spread at slow. The second pass
# repairs no setup, so the trim's setup margin on the paths that delayed
# registers launch, and on the input ports' paths, whose budgets follow
# the mean clock arrival, is what keeps setup there. check_placement sets up the
# placer's grid, on which the resizer puts each new buffer.
check_placement -verbose
source flow/clock_trim.tcl
set clock_trim::port_budget [expr {$eco_from ne "route"}]
clock_trim::run slow

# Late capture (third pass)
# The derivative's loop stage crosses its main region from the best state
# in the band south of the record block to the timing loop's registers by
# the front end, about 1,000 um, and its second pass left 16 of them
# 0.06 ns short (runs/acs8.rst). The final revision's second pass left 31
# registers of the first CORDIC stage up to 0.196 ns short (build W),
# while the stage's own outputs kept more than 0.40 ns. Setup repair in a
# pass on a routed database made such paths worse (closure round 3, and a
# third pass on the derivative), so the third pass clocks those registers
# later instead:
# each register whose setup misses by up to 0.03 ns of margin on the
# extraction, while every path that it launches keeps 0.40 ns, gets a
# sg13g2_buf_4 at the head of its clock pin, one for the registers of each
# leaf net, which delays it by about 0.12 ns. Hold is repaired after it,
# as in every pass.
if {$eco_from eq "eco2"} {
  set late {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.03 -sort_by_slack] {
    set cell [[$path pin] instance]
    if {[string match sg13g2_sdf* [get_property $cell ref_name]] && $cell ni $late} {
      lappend late $cell
    }
  }
  set leaves [dict create]
  foreach cell $late {
    set launch [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {![string is double -strict $launch] || $launch < 0.40} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict lappend leaves [get_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {net pins} $leaves {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set count [llength $pins]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] \
      -buffer_name clk_late_capture_buffer -net_name clk_late_capture_net
    puts "late capture: [join [lmap pin $pins { get_full_name [$pin instance] }] { }]"
  }
  puts "late capture: [llength $late] registers short, [dict size $leaves] clock nets delayed"
}

# Slew margin
# The memories' inputs allow 0.5952 ns of slew at slow, the tightest limit
# in the design, and their data nets cross the channels beside the memory
# rows. The second pass repairs on the placement estimate, which read
# them short: a base data input ended at 0.617 ns in build K and at
# 0.602 ns in build L on sign-off's extraction, so the estimate erred by
# more than the repair's 10% margin. The second pass therefore keeps
# 20% of margin on slews; the first, on the extraction and the global
# routes, keeps 10%. (OpenSTA takes no slew limit on a single pin.)
set_max_transition 0.75 [current_design]
set slew_margin [expr {$eco_from eq "route" ? 10 : 20}]
repair_design -slew_margin $slew_margin -cap_margin 10

# Memory inputs
# In build L, with the 20% margin, repair_design still left the base's
# u_survivor_2.u_macro/A_DIN[21] at 0.602 ns on the extraction it read,
# driven by a sg13g2_buf_1 over 210 um. Each memory input whose slew at
# slow is over 90% of the memories' 0.5952 ns limit therefore has its
# driver replaced by a sg13g2_buf_4 where that driver is a smaller
# buffer, or gets a sg13g2_buf_4 of its own otherwise: beside the driver
# where the pin lies within 200 um of it, and beside the pin where it lies
# further. A buffer beside a larger driver drives the whole wire more
# weakly than the driver did: in the derivative's second pass, a
# sg13g2_buf_4 beside the sg13g2_buf_16 that clocks the record and bank 3
# memories took bank 3's A_CLK, 630 um away, from 0.640 to 0.691 ns.
set memory_fixes 0
# The derivative's third pass leaves the memories' clock pins alone: a
# buffer beside a clock net's driver does not shorten the wire to the
# memory but delays its clock by its own delay, which the read paths
# cannot take, and the earlier passes have already brought every memory
# clock pin under the memories' limit. On the derivative, such a buffer
# on bank 3's B_CLK (0.576 ns) left its read registers 0.104 ns short.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {$eco_from eq "eco2" && [string match *_CLK [get_name $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.9 * 0.5952} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set cell [$driver instance]
    if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell $cell sg13g2_buf_4
    } else {
      set dbu [$block getDbUnitsPerMicron]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set pin_box [[sta::sta_to_db_pin $pin] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {abs($pin_x - $x) + abs($pin_y - $y) > 200 * $dbu} {
        set x $pin_x
        set y $pin_y
      }
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name memory_input_buffer -net_name memory_input_net
    }
    puts [format "memory input %s at %.3f ns: driver %s" [get_full_name $pin] $slew [get_full_name $cell]]
    incr memory_fixes
  }
}
puts "memory inputs repaired: $memory_fixes"

# A net whose guides miss one of its pins (GRT-0304, seen after the route
# stage's antenna rounds) stops the setup repair with RSZ-0074 when the
# resizer reaches it. The repair then ends there, its changes so far are
# kept, and the stage goes on to hold, so that one stale guide does not
# stop the build. The log says so.
if {$eco_from eq "route"} {
  if {[catch {repair_timing -setup -skip_buffer_removal -setup_margin 0.05} message]} {
    puts "ECO setup repair stopped early: $message"
  }
}

# The final revision's first pass left -0.85 ns on the first CORDIC stage
# from the sample-pair select once its changes were routed (a sg13g2_buf_1
# driving eight loads of 0.13 pF took 0.71 ns). Its second and third
# passes repair setup again on the extraction they start from, by sizing
# and pin swaps only: with buffering the repair strung 29 rebuffer cells
# in a row into that path, which read -0.09 ns on its estimate and
# -1.195 ns routed. In its third pass the repair follows the late capture.
# The base's second pass once left a branch metric 0.143 ns short after
# its first pass had +0.106 ns: its slew repair sent a sg13g2_buf_2 from
# 0.118 to 0.278 pF once the changed nets were routed, which the
# placement estimate of that pass cannot see (build Z). The base's third
# pass therefore repairs by sizing too.
if {($eco_from in {eco1 eco2} && $design eq "fulmar_mfa_iqc") || ($eco_from eq "eco2" && $design eq "fulmar_mfa")} {
  if {[catch {repair_timing -setup -skip_buffering -skip_buffer_removal -setup_margin 0.05} message]} {
    puts "ECO setup repair stopped early: $message"
  }
}
free_scan_enable
repair_timing -hold -hold_margin 0.05
hold_scan_enable

# Input ports into delay cells
# Hold repair puts delay cells straight on the scan inputs. The nearest
# rows to a south port lie about 230 um in, past the memory row, and that much
# Metal2 on the 0.109 um2 gate of a delay cell broke the antenna ratio
# (438 against 200 on scan_in[5], build I, from the global-route stage's
# hold repair), which eight rounds of diodes did not change. A
# sg13g2_buf_8, with 0.725 um2 of gate, now takes the port beside each
# such cell that stands more than 100 um from its port.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL" || [$port_net isSpecial]} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [$bterm getBBox]
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && $distance > 100.0} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $pins]} {
    set count [llength $pins]
    insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] \
      -buffer_name port_hold_buffer -net_name port_hold_net
    puts "port [$bterm getName]: sg13g2_buf_8 ahead of $count delay cells"
  }
}

# Legalization of the changed cells alone
# Every other cell is locked meanwhile, so that the routes of the
# unchanged cells stay valid. A cell counts as changed when it is new, or
# its master, place or orientation differs from the routed database.
proc changed_cells {} {
  global routed_cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

set locked {}
set changed_names [dict create]
foreach inst [changed_cells] {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_cells]
puts "ECO cells: [llength $changed] new, resized or moved"

# Nets to route again
# A net is routed again when one of its cells changed, or its pins are
# not those it was routed to (pin swaps, inserted buffers). The nets of
# the cells that abut a changed cell in its row go too, because the
# router picks pin access points for a row's neighbours together, and a
# route kept to an access point that no longer exists stops the router
# (DRT-1231).
set reroute [dict create]
proc add_nets {inst} {
  upvar reroute reroute
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set reach [expr {[$block getDbUnitsPerMicron] * 1}]
foreach inst $changed {
  add_nets $inst
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
      add_nets $other
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [connections $net]} {
    dict set reroute $name $net
  }
}
set destroyed 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO nets: [dict size $reroute] to route again, $destroyed wires removed"

# In the final revision, with the tree of its own for the west registers,
# the incremental global route of the first pass stopped on a signal net
# with a heap underflow in its 3D maze (GRT-0183), right after it had
# taken the non-default rule off a rerouted clock net to ease congestion.
# With the rules of the rerouted clock nets taken off beforehand, the
# cure that the sign-off command's help on closing gives for that fault,
# the route completed. The base and the derivative keep the rules.
if {$design eq "fulmar_mfa_iqc"} {
  set plain 0
  dict for {name net} $reroute {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "ECO nets: $plain rerouted clock nets without their non-default rule"
}
global_route -end_incremental -allow_congestion

# Detailed route of the open nets
# The fill goes back first, so that the router sees it. Routes that stay
# keep their shapes.
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

place_fill
check_placement -verbose
set route_options [list \
  -output_drc $build_dir/${eco_to}_violations.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_options

# Antennas
# Diodes go in where the fill stood, and the router routes only the nets
# that they join. Their new guides are taken with congestion allowed,
# because the router refuses guides marked congested (DRT-0352), which
# stopped the first trial of this stage.
set antennas [check_antennas]
set round 0
while {$antennas > 0 && $round < 4} {
  incr round
  remove_fillers
  repair_antennas -allow_congestion
  place_fill
  check_placement -verbose
  detailed_route {*}$route_options
  set antennas [check_antennas]
  puts "antenna round $round: $antennas nets left"
}
check_antennas -report_file $build_dir/${eco_to}_antennas.rpt
puts "antenna nets after the ECO: $antennas"

# Checks
# The database is written before the antenna verdict, so that the run
# can be read, and the stage then fails on any net left over the ratio.
check_floating_cells
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/$eco_to.odb
write_def $build_dir/$eco_to.def

# Reports on parasitics extracted afresh
extract_routed_parasitics $build_dir/$eco_to.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
source scripts/timing.tcl
if {$antennas > 0 && $eco_to eq "eco3"} {
  error "$antennas nets break the antenna rule after the ECO"
}
