source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
open_stage_corners $build_dir/place.odb

# Clock wire RC
# The tree builder, the balance and the useful skew below time the clock
# nets on the placement estimate. The flow's clock average is set by the
# short leaf nets and their vias, and it gave the nets between the tree's
# buffers about twice their extracted resistance: on build J's routed
# databases the estimate put the free registers 0.32 ns and the front end
# 0.22 ns later than the extraction, so the balance left the free branch
# 0.10 ns early. This stage reads the average over the long clock nets
# instead, which brings the two errors to 0.13 and 0.10 ns.
source flow/clock_tree_parasitics.tcl
lassign $clock_tree_parasitics clock_resistance clock_capacitance
foreach corner {slow fast} {
  set_wire_rc -clock -resistance $clock_resistance \
    -capacitance [expr {$clock_capacitance * [dict get $capacitance_scale $corner]}] -corner $corner
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk
# clk enters on the south edge between banks 0 and 1. A trunk of two
# buffers climbs the gap to the centre of the main region, where the two
# clock gates, the roots of the free registers and the root of the memory
# clock pins stand side by side. Every branch therefore leaves the same
# point, the trunk is common to all of them, and no branch needs a delay
# chain to make up for a gate placed elsewhere. The second buffer drives
# the 510 um from the first to the centre: the three buffers of closure
# round 3 took 0.12 ns each, while their wires took 0.01 ns each.
set pin_box [[$block findBTerm clk] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
proc memory_instance {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *$name.u_macro [$inst getName]]} {
      return $inst
    }
  }
  error "no memory $name"
}
set south_edge [expr {[[[memory_instance u_survivor_0] getBBox] yMax] / double($dbu)}]
set north_edge [expr {[[[memory_instance u_survivor_2] getBBox] yMin] / double($dbu)}]
set centre_y [expr {($south_edge + $north_edge) / 2.0}]

set pin_x $trunk_x

# The derivative's main region is an L round its record block, west of
# the block and south of it. Its centre is the inner corner of the L, 60 um
# west of the block's south-west corner, and the trunk runs there from the
# pin in the gap between S0 and bank 0.
if {$design eq "fulmar_mfa_acs8"} {
  set block_corner [[memory_instance u_symbol_0] getBBox]
  set trunk_x [expr {[$block_corner xMin] / double($dbu) - 60.0}]
  set centre_y [expr {[$block_corner yMin] / double($dbu)}]
}

# insert_buffer appends a number from one counter to the names that it is
# given, so each buffer is found by the instance that it returns, and cells
# and nets get different prefixes. With one prefix a balance buffer and a
# net came out with the same name, which the netlist cannot hold.
proc output_net {buffer} {
  return [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

proc input_pin {buffer} {
  return [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
}

set trunk_net clk
set trunk_buffers {}
set stops [list [expr {$south_edge + 6.0}] $centre_y]
foreach y $stops x [list $pin_x $trunk_x] index {0 1} {
  set buffer [insert_buffer -net $trunk_net -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index]
  set trunk_net [output_net $buffer]
  lappend trunk_buffers [get_full_name $buffer]
}

# Cells of the trunk and the branch roots stand on legal sites where they
# are put and are held there (FIRM), so that the legalizer moves the
# placed logic around them. Left to the legalizer in closure round 3, the
# roots came to rest 120 to 150 um and the traceback gate 480 um from the
# centre, because the logic there is dense.
proc place_on_row {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] origin_x origin_y
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$origin_x + (($x - $origin_x) / $site) * $site}] $origin_y
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "no row holds $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}
set row_height 3.78
set front_end_gate [get_full_name [get_cells -hierarchical *u_front_end_gate.u_cell]]
set traceback_gate [get_full_name [get_cells -hierarchical *u_traceback_gate.u_cell]]
place_on_row [lindex $trunk_buffers end] [expr {$trunk_x - 6.0}] $centre_y
place_on_row $front_end_gate [expr {$trunk_x - 16.5}] $centre_y
place_on_row $traceback_gate [expr {$trunk_x + 7.0}] $centre_y

set free_pins {}
set memory_pins {}
foreach pin [get_pins -of_objects [get_nets $trunk_net] -filter "direction == input"] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $memories} {
    lappend memory_pins $pin
  } elseif {$cell ne "sg13g2_slgcp_1" && $cell ne "sg13g2_buf_16"} {
    lappend free_pins $pin
  }
}

# Free registers by region
# The read registers of the sample and survivor banks stand in a band
# along the south and the north memory row. In one tree with the rest of
# the core they hung on leaf buffers 300 to 600 um from the last level of
# the tree, and the latest of them came 0.17 to 0.21 ns after the median
# of the free registers (this stage on build J's placement). Each band
# therefore gets a tree of its own, with its root at the centre, and the
# balance below aligns the three. The bands reach 45 um from the rows:
# in build K, with 30 um, four leaves of read registers just outside the
# north band stayed in the core's tree and came 0.24 to 0.28 ns after
# the mean of the balanced registers.
set edge_band 45.0
set free_regions [dict create core {} south {} north {}]
foreach pin $free_pins {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $south_edge + $edge_band} {
    dict lappend free_regions south $pin
  } elseif {$y > $north_edge - $edge_band} {
    dict lappend free_regions north $pin
  } else {
    dict lappend free_regions core $pin
  }
}
set free_region_rows {core 2 south 4 north -4}

# The derivative's north band runs the whole width of the north row, but
# four fifths of its registers stand west of the record block. In one
# tree the builder handed leaves of the dense west part to branches
# behind the block, and a leaf net of 1,134 um put its registers up to
# 0.50 ns after the band's mean. The registers behind the block
# therefore get a tree of their own.
if {$design eq "fulmar_mfa_acs8"} {
  set block_west [expr {[$block_corner xMin] / double($dbu)}]
  set west_band {}
  foreach pin [dict get $free_regions north] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu > $block_west} {
      dict lappend free_regions behind $pin
    } else {
      lappend west_band $pin
    }
  }
  dict set free_regions north $west_band
  lappend free_region_rows behind -6
}

# In the final revision the latest balanced registers were sample read
# registers in the channel between the two southern sample stores, west
# of the main region, on leaf buffers of the core's tree (closure record,
# seventh round): its balanced spread stayed 0.30 to 0.39 ns, and the
# paths that those registers launch through the correction into the first
# CORDIC stage missed setup. The free registers west of the sample
# stores' east edge that the bands leave therefore get a tree of their
# own, balanced with the other branches. The base keeps one tree for
# them: there the same change moved its spread to 0.390 ns at slow.
if {$design eq "fulmar_mfa_iqc"} {
  set stores_east 0.0
  foreach store {u_sample_0 u_sample_1 u_sample_2 u_sample_3} {
    set stores_east [expr {max($stores_east, [[[memory_instance $store] getBBox] xMax] / double($dbu))}]
  }
  set main_core {}
  foreach pin [dict get $free_regions core] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $stores_east} {
      dict lappend free_regions west $pin
    } else {
      lappend main_core $pin
    }
  }
  dict set free_regions core $main_core
  lappend free_region_rows west -6
}

# Early launch
# In the final revision the correction's worst paths start at the sample
# read registers by the stores and at the sample-pair select, and cross
# about 40 cells into the correction's output registers. The reads into
# those registers kept 1.40 ns and the select's own input 7.3 ns (build
# Y), so they are launched early instead of the correction being captured
# later: they get a free branch of their own, aimed 0.40 ns before the
# balanced branches (the launch group below). Unbalanced, that branch
# came 0.40 ns early on build Y's placement, and one balance buffer would
# have left it 0.17 ns early. Its root is named as a group buffer so that
# the clock report and the ECO's trim count it as that group. The base
# and the derivative keep these registers in the free trees.
if {$design eq "fulmar_mfa_iqc"} {
  set launch_cells [dict create]
  foreach pattern {*sample_read_data* *u_sequencer.read_pair?1?_reg} {
    foreach cell [get_cells -quiet $pattern] {
      dict set launch_cells [get_full_name $cell] 1
    }
  }
  dict for {region pins} $free_regions {
    set kept {}
    foreach pin $pins {
      if {[dict exists $launch_cells [get_full_name [$pin instance]]]} {
        dict lappend free_regions launch $pin
      } else {
        lappend kept $pin
      }
    }
    dict set free_regions $region $kept
  }
  lappend free_region_rows launch -8
}

set free_roots [dict create]
set free_nets [dict create]
foreach {region rows} $free_region_rows {
  set root_name [expr {$region eq "launch" ? "clk_skew_launch_buffer" : "clk_free_${region}_root"}]
  set root [insert_buffer -net $trunk_net -buffer_cell sg13g2_buf_16 -load_pins [dict get $free_regions $region] \
    -location [list $trunk_x [expr {$centre_y + $rows * $row_height}]] \
    -buffer_name $root_name -net_name clk_free_$region]
  [[ord::get_db_block] findInst [get_full_name $root]] setSourceType NETLIST
  place_on_row [get_full_name $root] [expr {$trunk_x - 6.0}] [expr {$centre_y + $rows * $row_height}]
  dict set free_roots $region $root
  dict set free_nets $region [output_net $root]
  puts "free registers, $region: [llength [dict get $free_regions $region]]"
}
set memory_root [insert_buffer -net $trunk_net -buffer_cell sg13g2_buf_16 -load_pins $memory_pins \
  -location [list $trunk_x [expr {$centre_y - 8.0}]] -buffer_name clk_memories_root -net_name clk_memories]
set memory_net [output_net $memory_root]

# The tree builder skips a net whose driver is a buffer that timing repair
# inserted, so the roots are marked as netlist cells.
[[ord::get_db_block] findInst [get_full_name $memory_root]] setSourceType NETLIST
place_on_row [lindex $trunk_buffers 0] [expr {$pin_x - 6.0}] [lindex $stops 0]
place_on_row [get_full_name $memory_root] [expr {$trunk_x - 6.0}] [expr {$centre_y - 2 * $row_height}]

set front_end_net [get_name [get_nets -of_objects [get_pins -hierarchical *u_front_end_gate.u_cell/GCLK]]]
set traceback_net [get_name [get_nets -of_objects [get_pins -hierarchical *u_traceback_gate.u_cell/GCLK]]]

# The traceback registers sit about 480 um east of the centre, by the
# survivor banks. A buffer beside the traceback gate drives the wire to
# them, because the gate alone gave a slew of 0.68 ns at its output.
set traceback_head [insert_buffer -net $traceback_net -buffer_cell sg13g2_buf_16 \
  -location [list [expr {$trunk_x + 16.0}] $centre_y] -buffer_name clk_traceback_head -net_name clk_traceback]
[[ord::get_db_block] findInst [get_full_name $traceback_head]] setSourceType NETLIST
place_on_row [get_full_name $traceback_head] [expr {$trunk_x + 16.0}] $centre_y
set traceback_net [output_net $traceback_head]

# Sinks of each branch, kept by name for the balance below
proc pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}
set branch_sinks [dict create \
  free_core [pin_names [dict get $free_regions core]] \
  free_south [pin_names [dict get $free_regions south]] \
  free_north [pin_names [dict get $free_regions north]] \
  memories [pin_names $memory_pins] \
  front_end [pin_names [get_pins -of_objects [get_nets $front_end_net] -filter "direction == input"]] \
  traceback [pin_names [get_pins -of_objects [get_nets $traceback_net] -filter "direction == input"]]]
set branch_head [dict create \
  free_core [input_pin [dict get $free_roots core]] \
  free_south [input_pin [dict get $free_roots south]] \
  free_north [input_pin [dict get $free_roots north]] \
  memories [input_pin $memory_root] \
  front_end [get_full_name [get_pins -hierarchical *u_front_end_gate.u_cell/CLK]] \
  traceback [get_full_name [get_pins -hierarchical *u_traceback_gate.u_cell/CLK]]]
set balanced_branches {free_core free_south free_north front_end traceback}
if {[dict exists $free_roots behind]} {
  dict set branch_sinks free_behind [pin_names [dict get $free_regions behind]]
  dict set branch_head free_behind [input_pin [dict get $free_roots behind]]
  set balanced_branches [linsert $balanced_branches 3 free_behind]
}
if {[dict exists $free_roots west]} {
  dict set branch_sinks free_west [pin_names [dict get $free_regions west]]
  dict set branch_head free_west [input_pin [dict get $free_roots west]]
  set balanced_branches [linsert $balanced_branches 3 free_west]
}
set aimed_branches [list {*}$balanced_branches memories]
if {[dict exists $free_roots launch]} {
  dict set branch_sinks free_launch [pin_names [dict get $free_regions launch]]
  dict set branch_head free_launch [input_pin [dict get $free_roots launch]]
  lappend aimed_branches free_launch
}

# Branch trees
# Liberty allows a fanout of 8 on every net, clock nets included, so the
# leaf clusters hold 8 sinks at most. Dummy loads are left out, because
# they are cells that drive nothing. Clusters span 40 um at most, because
# leaf nets of 60 um clusters over the branch metrics reached a clock-pin
# slew of 301 ps at the typical corner once routed through the congestion.
# The tree builder puts a buffer every 450 um on the tree's trunks. At the
# 150 um of closure round 3 the free registers' path held 12 buffers of
# about 0.12 ns each below the centre, whose wires took 0.01 ns each once
# routed, and the largest insertion reached 2.8 to 3.0 ns against the
# plan's 2.5 ns. With 450 um the path holds 4 or 5 (build K), and the
# step after the tree builder keeps the fanout limit. 300 um, tried in
# closure round 5 on build J's placement, left one node over the limit
# and allowed more leaf buffers one level up (below), but the tree
# stage's hold repair then strung a delay buffer across a memory from its
# loads, and the global router of this OpenROAD stopped on that net with
# a heap underflow (GRT-0183) in the next stage, at 3 and 7 threads.
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [list {*}[dict values $free_nets] $memory_net $front_end_net $traceback_net ring_clk] \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 450 \
  -dont_use_dummy_load \
  -repair_clock_nets

# The tree builder puts the first buffer of the derivative's gated branch
# at the middle of the L's bounding box, 160 um east of the centre. The
# gate's weak output took 0.37 ns to drive that wire (0.28 ns in the
# base), so the gate is moved beside the buffer and the trunk drives the
# wire instead.
if {$design eq "fulmar_mfa_acs8"} {
  set first_buffer [[lindex [get_pins -of_objects [get_nets $front_end_net] -filter "direction == input"] 0] instance]
  lassign [[sta::sta_to_db_inst $first_buffer] getLocation] x y
  [$block findInst $front_end_gate] setPlacementStatus PLACED
  place_on_row $front_end_gate [expr {$x / double($dbu) - 8.0}] [expr {$y / double($dbu)}]
}

# Loads of a net, and the timer's pin of a database pin
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The database holds names with their brackets escaped already, as the
# timer reads them. Escaping them again found no pin for any register
# with brackets in its name, so in closure round 3 those registers kept
# their long nets (25 in build J's base) and their leaf buffers drove no
# load.
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Fanout of 8 on the upper levels
# Where the tree builder leaves an upper node unbuffered, its driver takes
# the loads of two levels: in build K (450 um), 10 clock-buffer outputs of
# the base and 13 of the final revision drove 16 loads against the
# Liberty's 8, which failed sign-off. Each such net gets one more level:
# its loads are split along the axis of their larger extent into groups
# of at most 8, and each group gets a buffer of the driver's own master
# at the group's centre. The nodes that
# the tree builder leaves so wide are those of one level of a branch, so
# every path of that branch takes the same extra stage, and the balance
# below aligns the branches again.
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [leaf_sinks $net]] > 8} {
      lappend wide $net
    }
  }
  set buffers 0
  foreach net $wide {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      error "clock net [$net getName] has [llength [leaf_sinks $net]] loads and no buffer to drive them"
    }
    set loads {}
    foreach iterm [leaf_sinks $net] {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -real -index $axis $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
      set pins [lmap load $group { sta_pin [lindex $load 0] }]
      insert_buffer -net [$net getName] -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
        -location [list $x $y] -buffer_name clk_split_buffer -net_name clk_split_net
      incr buffers
    }
  }
  puts "clock nets over a fanout of 8: [llength $wide], split by $buffers buffers"
}
split_wide_clock_nets
detailed_placement

# Bounded leaf wire
# The tree builder hangs a few registers straight on the nets of its upper
# levels. On the base, read registers of a sample store and of a record
# buffer sat on nets 150 to 280 um across, and two of them reached 312.7 ps
# of clock slew at typical once routed. Such a register moves to the
# nearest leaf net of its own branch that has room under the fanout limit
# of 8 and a driver within 60 um. Registers with no such leaf (23 in the
# base and 45 in the final revision in closure round 3, one of them at
# 229.4 ps) get leaf buffers of their own, one for each group of up to 8
# within 40 um, placed at the group's centre.
set leaf_span 100.0
set leaf_reach 60.0
proc branch_of {net} {
  global free_nets memory_net front_end_net traceback_net
  set heads [list {*}[dict values $free_nets] $memory_net $front_end_net $traceback_net ring_clk]
  for {set level 0} {$level < 30} {incr level} {
    if {[$net getName] in $heads} {
      return [$net getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return {}
    }
    set net $input
  }
  return {}
}

proc net_span {net} {
  global dbu
  set box [$net getTermBBox]
  return [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    lappend leaf_nets $net
  }
}
set moved_sinks 0
set stranded_sinks 0
set stranded [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_span $net] <= $leaf_span} {
    continue
  }
  set branch [branch_of $net]
  foreach iterm [leaf_sinks $net] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isCore] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set best_distance [expr {$leaf_reach * $dbu}]
    foreach leaf $leaf_nets {
      if {[llength [leaf_sinks $leaf]] >= 8} {
        continue
      }
      lassign [driver_location $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance && [branch_of $leaf] eq $branch} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      dict lappend stranded [$net getName] $iterm
      incr stranded_sinks
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
puts "clock sinks moved to leaf nets: $moved_sinks, left on long nets: $stranded_sinks"

# A long net that drives no buffer is a leaf net, and a leaf buffer on it
# puts its registers one level below the other leaves: in build K they
# came 0.24 to 0.28 ns after the mean of the balanced registers. Such a
# leaf buffer takes its input from the net one level up instead, as a
# sibling of the leaf net's own driver, when that net has room under the
# fanout limit of 8.
proc leaf_level {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]
        && ![string match clk_leaf_buffer* [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc lift_to_parent {buffer net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    return 0
  }
  set parent {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  # The leaf net's driver goes once its last load has moved up, which
  # frees its place on the net above.
  set last [expr {[llength [leaf_sinks $net]] == 1}]
  if {$parent eq "" || ([llength [leaf_sinks $parent]] >= 8 && !$last)} {
    return 0
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $parent
    }
  }
  if {$last} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

set leaf_buffers 0
set lifted_buffers 0
dict for {net_name iterms} $stranded {
  set left $iterms
  while {[llength $left]} {
    lassign [[[lindex $left 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [[$iterm getInst] getLocation] x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= 40.0 * $dbu} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set left $rest
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend pins [sta_pin $iterm]
    }
    set count [llength $group]
    set buffer [insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] \
      -buffer_name clk_leaf_buffer -net_name clk_leaf_net]
    incr leaf_buffers
    if {[leaf_level $net_name]} {
      if {[lift_to_parent [sta::sta_to_db_inst $buffer] $net_name]} {
        incr lifted_buffers
      }
    }
  }
}
puts "leaf buffers for the sinks left on long nets: $leaf_buffers, $lifted_buffers of them on the net one level up"

# Balance
# The branches are brought to one mean arrival at the slow corner by
# buffers at the head of the early ones, placed at the centre. The memory
# clock pins are aimed 0.30 ns early, inside the 0.5 ns that their inputs
# allow, because their read paths are the tightest in the design.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc mean_arrival {names} {
  set total 0.0
  set count 0
  foreach name $names {
    set pin [get_pins $name]
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^} [$path tag]]} {
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
    }
    $paths finish
    if {$latest ne ""} {
      set total [expr {$total + $latest * 1e9}]
      incr count
    }
  }
  if {!$count} {
    error "no clk arrival at the slow corner on [lindex $names 0]"
  }
  return [expr {$total / $count}]
}

proc branch_means {} {
  global branch_sinks
  find_timing
  set means {}
  dict for {branch names} $branch_sinks {
    dict set means $branch [mean_arrival $names]
  }
  return $means
}

set early [dict create free_core 0.0 free_south 0.0 free_north 0.0 free_behind 0.0 free_west 0.0 front_end 0.0 traceback 0.0 memories 0.30 \
  free_launch 0.40]
set means [branch_means]
puts "branch means before balance: $means"
set target [tcl::mathfunc::max {*}[lmap branch $balanced_branches { dict get $means $branch }]]
set trims 0
foreach branch $aimed_branches {
  set goal [expr {$target - [dict get $early $branch]}]
  while {[dict get $means $branch] < $goal - 0.04 && $trims < 60} {
    set head [dict get $branch_head $branch]
    set net [get_name [get_nets -of_objects [get_pins $head]]]
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -load_pins [get_pins $head] \
      -location [list $trunk_x [expr {$centre_y + 16.0 + 4.0 * $trims}]] \
      -buffer_name clk_balance_buffer -net_name clk_balance_net
    incr trims
    estimate_parasitics -placement
    set means [branch_means]
  }
}
detailed_placement
estimate_parasitics -placement
set means [branch_means]
puts "balance buffers: $trims"
puts "branch means after balance: $means"

# Useful skew
# The first CORDIC stage of the base and the correction's output take the
# sample read registers, which stand at the memory pins at the far ends of
# the free branch. Routed, the CORDIC inputs missed setup by 0.85 ns in
# closure rounds 1 and 2 while its outputs kept 0.67 ns, and the
# correction's two-stage form missed alike. Buffers at the head of their
# leaf nets clock them 0.40 ns later. In the final revision the first
# CORDIC stage follows the correction and moves with it. The correction's
# output registers take the names of the front end's cordic_even and
# cordic_odd in the flat netlist, and the final revision's cells sit
# under u_mfa, hence the leading wildcards. Synthesis names the sign flop
# of the first stage's y after the carry that it feeds in stage 1, which
# left that one flop on time and 0.19 ns short in closure round 3.
#
# The correction's output registers (final revision only) are clocked
# 0.55 ns late, 0.15 ns after the CORDIC stage that they feed. With the
# sample read registers on leaf buffers of their own the correction
# missed by 0.159 ns in closure round 3 (build G) while that stage kept
# 0.504 ns. At 0.70 ns (build Y) setup was met, but the correction's
# registers came latest of all, 2.59 ns at slow against the insertion
# budget of 2.5 ns, so the registers that start those paths are launched
# early instead (launch group, a branch of its own above).
#
# The branch metrics are about 40 cells deep behind the scaled increments
# (the pass configuration's paths into them take two cycles) and kept
# only 0.015 ns in closure round 3 (build I) with this offset. They are
# clocked 0.30 ns later, two buffer steps.
#
# The ACS state registers (path metrics and reference phases) are clocked
# 0.15 ns later, one step, so that the recursion shares the branch
# metrics' offset. The derivative's holding register takes the first half
# of the same recursion, so it joins them. In build I the final revision's branch metrics missed
# by 0.014 ns into the state registers, while the recursion from state to
# state kept 0.149 ns and the best-state search behind it 0.392 ns.
#
# Each group is a name, its offset at the slow corner in ns and its
# register patterns. A group that names no register in one revision is
# skipped.
set skew_groups {
  cordic 0.40 {
    *u_front_end.u_cordic_even.g_stage?0?.g_register.*
    *u_front_end.u_cordic_odd.g_stage?0?.g_register.*
    *u_front_end.u_cordic_even.g_stage?1?.g_iteration?0?.g_add?0?.carry_in_reg
    *u_front_end.u_cordic_odd.g_stage?1?.g_iteration?0?.g_add?0?.carry_in_reg
  }
  correction 0.55 {
    *u_front_end.cordic_even*
    *u_front_end.cordic_odd*
  }
  metrics 0.30 {
    *u_detector.branch_metric*
  }
  state 0.15 {
    *u_detector.metric*
    *u_detector.phase*
    *u_detector.u_acs_array.g_half.hold_*
  }
  launch -0.40 {
    *sample_read_data*
    *u_sequencer.read_pair?1?_reg
  }
}
foreach {group skew_target patterns} $skew_groups {
  set skew_pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {$pin ne ""} {
        lappend skew_pins [get_full_name $pin]
      }
    }
  }
  puts "useful skew $group: [llength $skew_pins] clock pins"
  if {![llength $skew_pins]} {
    continue
  }

  # An early group is a branch of its own, aimed by the balance.
  if {$skew_target < 0.0} {
    puts [format "useful skew %s: mean arrival %.3f ns" $group [mean_arrival $skew_pins]]
    continue
  }
  set skew_start [mean_arrival $skew_pins]
  set skew_now $skew_start
  set step 0
  while {$skew_now < $skew_start + $skew_target - 0.04 && $step < 6} {
    set leaves [dict create]
    foreach name $skew_pins {
      dict lappend leaves [get_name [get_nets -of_objects [get_pins $name]]] $name
    }
    dict for {net names} $leaves {
      set x 0.0
      set y 0.0
      foreach name $names {
        set box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set count [llength $names]
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -load_pins [get_pins $names] \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clk_skew_${group}_buffer -net_name clk_skew_${group}_net
    }
    incr step
    estimate_parasitics -placement
    find_timing
    set skew_now [mean_arrival $skew_pins]
  }
  detailed_placement
  estimate_parasitics -placement
  find_timing
  puts [format "useful skew %s: %d steps, mean arrival %.3f -> %.3f ns" $group $step $skew_start [mean_arrival $skew_pins]]
}

# Early registers
# The tree builder hangs a few registers one level above its leaves, on
# the nets of its upper levels or on the leaves of its last level. In
# closure round 3 (build J's placement, this tree) they came 0.15 to
# 0.25 ns before the median of the balanced registers. Each balanced
# register more than 0.12 ns before the median gets a leaf buffer, one
# for up to 8 registers of a net, placed at their centre, which delays
# them by one buffer step. Registers of a useful-skew group and the
# memories are left as they are.
set trim_tolerance 0.12
proc driver_name {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  return [expr {$driver eq "" ? "" : [get_name [$driver instance]]}]
}
set trim_buffers 0
for {set round 0} {$round < 2} {incr round} {
  find_timing
  set arrivals {}
  dict for {branch names} $branch_sinks {
    if {$branch ni $balanced_branches} {
      continue
    }
    foreach name $names {
      if {![string match clk_skew_* [driver_name $name]]} {
        lappend arrivals [list $name [mean_arrival [list $name]]]
      }
    }
  }
  set sorted [lsort -real -index 1 $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
  set early_nets [dict create]
  foreach item $arrivals {
    lassign $item name arrival
    if {$arrival < $median - $trim_tolerance} {
      dict lappend early_nets [get_name [get_nets -of_objects [get_pins $name]]] $name
    }
  }
  puts [format "early registers, round %d: %d on %d nets, median %.3f ns" \
    $round [tcl::mathop::+ 0 {*}[lmap {net names} $early_nets { llength $names }]] [dict size $early_nets] $median]
  if {![dict size $early_nets]} {
    break
  }
  dict for {net names} $early_nets {
    for {set first 0} {$first < [llength $names]} {incr first 8} {
      set group [lrange $names $first [expr {$first + 7}]]
      set x 0.0
      set y 0.0
      foreach name $group {
        set box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      set count [llength $group]
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -load_pins [get_pins $group] \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clk_trim_buffer -net_name clk_trim_net
      incr trim_buffers
    }
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
puts "trim buffers for early registers: $trim_buffers"

# Setup, then hold at both corners
# The setup repair is bounded, because on the final revision it once spent
# half an hour trying and undoing moves on its first endpoints; the base
# needed 2,900 iterations.
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin 0.10 -max_iterations 6000
remove_rebuffer_chains
free_scan_enable
repair_timing -hold -hold_margin 0.10
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_floating_cells
write_db $build_dir/cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
source scripts/density.tcl
source scripts/timing.tcl
