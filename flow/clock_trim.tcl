# Clock trim on the routed extraction
# The tree stage balances the clock on the placement estimate. Once
# routed, the balanced registers of closure round 4 (build K) spread 0.445
# and 0.396 ns at slow against the plan's 0.30 ns, and the early end of
# the spread was whole subtrees: the shallow leaves of the memory-row
# trees and front-end registers on upper tree nets. The branch-metric and
# ACS-state groups of the final revision spread 0.382 and 0.384 ns within
# themselves. This step reads each register's late arrival at the slow
# corner on the extraction of the detailed route, as the project's
# clock-tree report does, and groups the registers as the report does:
# by clock, and by useful-skew group for those behind a
# clk_skew_GROUP_buffer. Each subtree whose earliest register comes more
# than the window ahead of the latest register of its group gets one or
# two buffers at its head (about 0.12 ns each), as far as its own latest
# register stays under that latest arrival and the paths that its
# registers launch keep setup_margin of slack at slow. A subtree that
# holds a clock gate, a memory clock pin or registers of more than one
# group is not delayed as a whole; its own subtrees are. Registers that
# hang straight on a net among buffers are delayed as a group of their
# own. The buffer of a whole subtree takes the master of the subtree's
# driver and stands beside it, so that it drives the routed wire as the
# driver did; the buffer of a group is a sg13g2_buf_4 at the group's
# centre. The window starts at 0.20 ns and widens by 0.02 ns until the
# plan needs at most `limit` buffers, so that the earliest subtrees come
# first and the ECO stays small. The ECO pass legalizes the new cells,
# powers them, repairs and routes the changed nets again. The figures
# that the step prints after its buffers use the resizer's estimate for
# the changed nets and the extraction for the others, so they are a
# guide; the extraction after the ECO decides.
#
# Sourced by the first ECO pass, after the extraction is read and before
# any repair: clock_trim::run CORNER, with the slow corner's name.

namespace eval clock_trim {
  variable window 0.20
  variable last_window 0.40
  variable step 0.12
  variable setup_margin 0.05
  variable insertion_goal 2.40
  variable key_windows {}
  variable port_budget 0
  variable rounds 1
  variable limit 240
}

proc clock_trim::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_trim::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_trim::sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Late rise arrival of a clock pin at the slow corner, less the clock
# edge, in ns, and its clock; empty when the pin has none.
proc clock_trim::arrival {iterm corner} {
  set pin [sta_pin $iterm]
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner clock edge] && $path_corner eq $corner} {
      set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      set time [expr {([$path arrival] - $edge_time) * 1e9}]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $clock]
      }
    }
  }
  $paths finish
  return $latest
}

# Worst setup slack at slow of the paths that a register launches, in ns:
# a clock made later by d takes d from each of them. Unconstrained
# outputs count as 10 ns.
proc clock_trim::launch_slack {inst} {
  set worst 10.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Subtree figures of a clock net: earliest and latest register, whether
# the subtree holds a sink that must not move with it, the registers'
# groups and the least slack of the paths that they launch. A register's
# group is its clock, or its clock and useful-skew group (clk:metrics)
# when a clk_skew_GROUP_buffer drives it, as the clock-tree report
# groups them: each group is trimmed against its own latest register.
proc clock_trim::survey {net corner {group ""}} {
  variable figures
  variable arrivals
  set name [$net getName]
  if {[dict exists $figures $name]} {
    return [dict get $figures $name]
  }
  set low {}
  set high {}
  set fixed 0
  set clocks {}
  set margin {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isCore] || [$master getName] eq "sg13g2_slgcp_1"} {
      set fixed 1
      continue
    }
    if {[is_buffer $inst]} {
      set out {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set out [$other getNet]
        }
      }
      if {$out eq ""} {
        set fixed 1
        continue
      }
      set child_group $group
      regexp {^clk_skew_([a-z_]+)_buffer[0-9]*$} [$inst getName] -> child_group
      lassign [survey $out $corner $child_group] child_low child_high child_fixed child_clocks child_margin
      set fixed [expr {$fixed || $child_fixed}]
      if {$child_low ne ""} {
        set low [expr {$low eq "" ? $child_low : min($low, $child_low)}]
        set high [expr {$high eq "" ? $child_high : max($high, $child_high)}]
        set margin [expr {$margin eq "" ? $child_margin : min($margin, $child_margin)}]
      }
      lappend clocks {*}$child_clocks
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set fixed 1
      continue
    }
    set found [arrival $iterm $corner]
    if {$found eq ""} {
      set fixed 1
      continue
    }
    lassign $found time clock
    if {$group ne ""} {
      set clock $clock:$group
    }
    set launch [launch_slack $inst]
    dict set arrivals [$inst getName] [list $time $clock $launch]
    set low [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
    set margin [expr {$margin eq "" ? $launch : min($margin, $launch)}]
    lappend clocks $clock
  }
  set result [list $low $high $fixed [lsort -unique $clocks] $margin]
  dict set figures $name $result
  return $result
}

# Buffer steps that bring registers from low to high within the window
# below the goal without passing it, and leave the paths that they
# launch at least setup_margin of slack: none, one or two.
proc clock_trim::steps {low high goal launch key} {
  variable step
  variable setup_margin
  set width [key_window $key]
  set count 0
  while {$count < 2 && $low + $count * $step < $goal - $width && $high + ($count + 1) * $step <= $goal
         && ($count + 1) * $step + $setup_margin <= $launch} {
    incr count
  }
  return $count
}

# The window of a register group: its own, once offset_goals has set one
proc clock_trim::key_window {key} {
  variable window
  variable key_windows
  return [expr {[dict exists $key_windows $key] ? [dict get $key_windows $key] : $window}]
}

# Decide the buffers of one subtree against the latest arrival of its
# clock. Each decision is the net, the pins to move and where the buffer
# goes.
proc clock_trim::plan {net corner latest} {
  variable window
  variable step
  variable arrivals
  variable decisions
  lassign [survey $net $corner] low high fixed clocks launch
  if {$low eq ""} {
    return
  }
  if {[llength $clocks] == 1} {
    set goal [dict get $latest [lindex $clocks 0]]
    if {$low >= $goal - [key_window [lindex $clocks 0]]} {
      return
    }
    set driver [driver $net]
    set steps [steps $low $high $goal $launch [lindex $clocks 0]]
    if {!$fixed && $driver ne "" && [is_buffer [$driver getInst]] && $steps} {
      set pins {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
      lassign [[$driver getInst] getLocation] x y
      lappend decisions [list $net $pins [list $x $y] [[[$driver getInst] getMaster] getName] $steps]
      return
    }
  }
  set group [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          plan [$other getNet] $corner $latest
        }
      }
    } elseif {[dict exists $arrivals [$inst getName]]} {
      lassign [dict get $arrivals [$inst getName]] time clock launch
      set goal [dict get $latest $clock]
      set steps [steps $time $time $goal $launch $clock]
      if {$steps} {
        dict lappend group $steps $iterm
      }
    }
  }
  dict for {steps iterms} $group {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    lappend decisions [list $net $iterms [list [expr {round($x / $count)}] [expr {round($y / $count)}]] sg13g2_buf_4 $steps]
  }
}

# Roots are the clock ports' nets and the clock gates' outputs.
proc clock_trim::roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      lappend roots $net
      continue
    }
    set driver [driver $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend roots $net
    }
  }
  return $roots
}

proc clock_trim::report {corner} {
  variable figures
  variable arrivals
  set figures [dict create]
  set arrivals [dict create]
  set roots [roots]
  foreach net $roots {
    survey $net $corner
  }
  set latest [dict create]
  set earliest [dict create]
  dict for {name item} $arrivals {
    lassign $item time clock
    if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
    if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
      dict set earliest $clock $time
    }
  }
  return [list $roots $earliest $latest]
}

# A buffer ahead of the given loads of a net, by the resizer, so that its
# parasitics follow the change. The resizer legalizes the new cell on the
# detailed placer's grid, which check_placement sets up beforehand (on
# a routed database without it the placer stopped with a floating-point
# fault in dpl::Opendp::pointOffMacro). Returns the new net.
proc clock_trim::add_buffer {net iterms master x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $master -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_trim_routed_buffer -net_name clk_trim_routed_net]
  set inst [sta::sta_to_db_inst $buffer]
  return [[$inst findITerm X] getNet]
}

# Registers below a net, by name
proc clock_trim::registers_below {net} {
  variable arrivals
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend names {*}[registers_below [$other getNet]]
        }
      }
    } elseif {[dict exists $arrivals [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Goals that keep the useful-skew offsets
# Delaying the early balanced registers moves their mean later, and the
# clock-tree report holds each useful-skew group's mean to its designed
# offset from that mean: on build L's base the first version of this step
# left the CORDIC and ACS-state groups 0.299 and 0.031 ns after it, against
# their designed 0.40 and 0.15 ns. So the balanced registers are planned first, and
# the shift of their mean is worked out from the plan. Each group of that
# clock then needs its own mean moved to the new balanced mean plus its
# designed offset (the skew_groups list of flow/cts.tcl, read as the
# report reads it): the group is aimed at its latest register plus that
# move, up to insertion_goal, and its window narrows by as much, so that
# its latest subtrees move too. A group that sits later than its offset
# already keeps its latest register as its goal.
proc clock_trim::designed_offsets {} {
  set file [open flow/cts.tcl]
  set text [read $file]
  close $file
  if {![regexp {\nset skew_groups \{(.*?)\n\}\n} $text -> body] || [catch {llength $body} size] || $size % 3} {
    error "flow/cts.tcl sets no skew_groups list of name, offset and patterns"
  }
  set offsets [dict create]
  foreach {group offset patterns} $body {
    dict set offsets $group $offset
  }
  return $offsets
}

proc clock_trim::offset_goals {roots corner latest} {
  variable decisions
  variable arrivals
  variable step
  variable insertion_goal
  variable window
  variable key_windows
  set key_windows [dict create]
  set offsets [designed_offsets]
  set decisions {}
  foreach net $roots {
    plan $net $corner $latest
  }
  set shift [dict create]
  foreach decision $decisions {
    lassign $decision net iterms location master steps
    if {[llength $iterms] == [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
      set names [registers_below $net]
    } else {
      set names [lmap iterm $iterms { [$iterm getInst] getName }]
    }
    foreach name $names {
      dict set shift $name [expr {$steps * $step}]
    }
  }
  set means [dict create]
  set moved [dict create]
  set counts [dict create]
  dict for {name item} $arrivals {
    set key [lindex $item 1]
    dict incr counts $key
    dict set means $key [expr {([dict exists $means $key] ? [dict get $means $key] : 0.0) + [lindex $item 0]}]
    if {[dict exists $shift $name]} {
      dict set moved $key [expr {([dict exists $moved $key] ? [dict get $moved $key] : 0.0) + [dict get $shift $name]}]
    }
  }
  set goals $latest
  dict for {key time} $latest {
    if {![regexp {^([^:]+):(.+)$} $key -> clock group] || ![dict exists $counts $clock] || ![dict exists $offsets $group]} {
      continue
    }
    set balanced [expr {([dict get $means $clock] + ([dict exists $moved $clock] ? [dict get $moved $clock] : 0.0)) / [dict get $counts $clock]}]
    set need [expr {$balanced + [dict get $offsets $group] - [dict get $means $key] / [dict get $counts $key]}]
    if {$need <= 0.0} {
      continue
    }
    dict set goals $key [expr {min($time + $need, $insertion_goal)}]
    dict set key_windows $key [expr {max(0.0, $window - $need)}]
    puts [format "clock trim: %s aimed at %.3f ns, its mean to move %.3f ns" $key [dict get $goals $key] $need]
  }
  return $goals
}

# Input ports
# The constraints time each input port from the mean clock arrival of its
# clock's registers (at_mean_arrival), so a trim that moves that mean
# later takes as much from every path that starts at an input port. The
# second ECO pass repairs no setup, and in build L its trim took the final
# revision's sample inputs to -0.032 ns. So the plan's move of each
# clock's mean, over all its registers, must stay setup_margin under the
# worst setup slack of the paths from the input ports into that clock's
# registers, read before the trim. The caller sets port_budget to 1 where
# no setup repair follows the trim.
proc clock_trim::port_slacks {clocks} {
  set slacks [dict create]
  foreach clock $clocks {
    set ends [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -path_delay max -group_path_count 1 -sort_by_slack]
    set worst 10.0
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {$slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $clock $worst
  }
  return $slacks
}

# Move of each clock's mean arrival, over all its registers, by the plan
proc clock_trim::mean_moves {} {
  variable decisions
  variable arrivals
  variable step
  set shift [dict create]
  foreach decision $decisions {
    lassign $decision net iterms location master steps
    if {[llength $iterms] == [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
      set names [registers_below $net]
    } else {
      set names [lmap iterm $iterms { [$iterm getInst] getName }]
    }
    foreach name $names {
      dict set shift $name [expr {$steps * $step}]
    }
  }
  set totals [dict create]
  set counts [dict create]
  dict for {name item} $arrivals {
    set clock [lindex [split [lindex $item 1] :] 0]
    dict incr counts $clock
    if {[dict exists $shift $name]} {
      dict set totals $clock [expr {([dict exists $totals $clock] ? [dict get $totals $clock] : 0.0) + [dict get $shift $name]}]
    }
  }
  set moves [dict create]
  dict for {clock count} $counts {
    dict set moves $clock [expr {([dict exists $totals $clock] ? [dict get $totals $clock] : 0.0) / $count}]
  }
  return $moves
}

proc clock_trim::ports_allow {moves slacks} {
  variable setup_margin
  dict for {clock move} $moves {
    if {[dict exists $slacks $clock] && $move > 0.0 && $move > [dict get $slacks $clock] - $setup_margin} {
      return 0
    }
  }
  return 1
}

proc clock_trim::run {corner} {
  variable port_budget
  variable rounds
  variable limit
  variable window
  variable last_window
  variable decisions
  variable arrivals
  set first_window $window
  set total 0
  for {set round 0} {$round <= $rounds} {incr round} {
    find_timing
    lassign [report $corner] roots earliest latest
    set counts [dict create]
    set sums [dict create]
    dict for {name item} $arrivals {
      dict incr counts [lindex $item 1]
      dict set sums [lindex $item 1] [expr {([dict exists $sums [lindex $item 1]] ? [dict get $sums [lindex $item 1]] : 0.0) + [lindex $item 0]}]
    }
    dict for {clock time} $latest {
      puts [format "clock trim, round %d, %s: %d registers, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $round $clock [dict get $counts $clock] [dict get $earliest $clock] $time \
        [expr {[dict get $sums $clock] / [dict get $counts $clock]}] [expr {$time - [dict get $earliest $clock]}]]
    }
    if {$round == $rounds} {
      break
    }
    # The window widens in steps of 0.02 ns until the plan fits the limit
    # on buffers, so that the earliest subtrees are served first.
    set slacks [dict create]
    if {$port_budget} {
      set slacks [port_slacks [lsort -unique [lmap {name item} $arrivals { lindex [split [lindex $item 1] :] 0 }]]]
    }
    dict for {clock slack} $slacks {
      puts [format "clock trim: worst setup slack from the input ports into %s: %.3f ns" $clock $slack]
    }
    set window $first_window
    while {1} {
      set goals [offset_goals $roots $corner $latest]
      set decisions {}
      foreach net $roots {
        plan $net $corner $goals
      }
      set planned [tcl::mathop::+ 0 {*}[lmap decision $decisions { lindex $decision 4 }]]
      set moves [mean_moves]
      set fits [expr {$total + $planned <= $limit && [ports_allow $moves $slacks]}]
      if {$fits || $window >= $last_window} {
        break
      }
      set window [expr {$window + 0.02}]
    }
    dict for {clock move} $moves {
      puts [format "clock trim: the plan moves the mean arrival of %s by %.3f ns" $clock $move]
    }
    if {!$fits} {
      puts "clock trim: $planned buffers planned at a window of $window ns, over the limit of $limit or the input ports' setup slack; none inserted"
      break
    }
    if {![llength $decisions]} {
      break
    }
    puts [format "clock trim, round %d: window %.2f ns below the latest register" $round $window]
    set whole 0
    set buffers 0
    foreach decision $decisions {
      lassign $decision net iterms location master steps
      if {[llength $iterms] == [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} {
        incr whole
      }
      lassign $location x y
      for {set count 0} {$count < $steps} {incr count} {
        set net [add_buffer $net $iterms $master $x $y]
        incr buffers
      }
    }
    incr total $buffers
    puts "clock trim, round $round: $buffers buffers at [llength $decisions] places, $whole of them at the head of a whole net"
  }
  puts "clock trim: $total buffers in all"
}
