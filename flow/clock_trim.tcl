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
# centre. Before any of this, leaf nets that come far after their group
# lose their leaf buffer (late leaves, below), because delaying alone
# would have to raise every register under them. The window starts at
# 0.20 ns and widens by 0.02 ns until the plan needs at most `limit`
# buffers, so that the earliest subtrees come first and the ECO stays
# small. The ECO pass legalizes the new cells, powers them, repairs and
# routes the changed nets again. The figures that the step prints after
# its buffers use the resizer's estimate for the changed nets and the
# extraction for the others, so they are a guide; the extraction after
# the ECO decides.
#
# Sourced by each ECO pass once the extraction is read. clock_trim::pull_in
# CORNER runs before the pass's first estimate, and clock_trim::run CORNER
# before any repair, each with the slow corner's name.

namespace eval clock_trim {
  variable window 0.20
  variable last_window 0.40
  variable step 0.12
  variable setup_margin 0.05
  variable insertion_goal 2.45
  variable late_margin 0.12
  variable load_delay 0.004
  variable key_windows {}
  variable key_steps {}
  variable pulled {}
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
  variable pulled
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
    if {[dict exists $pulled [$inst getName]]} {
      set time [dict get $pulled [$inst getName]]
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
  variable key_steps
  set width [key_window $key]
  set most [expr {[dict exists $key_steps $key] ? [dict get $key_steps $key] : 2}]
  set count 0
  while {$count < $most && $low + $count * $step < $goal - $width && $high + ($count + 1) * $step <= $goal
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
# their designed 0.40 and 0.15 ns. So the balanced registers are planned
# first, and the shift of their mean is worked out from the plan. Each
# group of that clock then needs its own mean moved to the new balanced
# mean plus its designed offset (the skew_groups list of flow/cts.tcl,
# read as the report reads it), which is the middle of the report's window.
#
# A group is aimed at that mean, not at its latest register. Its earliest
# registers get one buffer each, in ascending order of arrival, until the
# sum of their steps makes up the move, and no register may pass
# insertion_goal. The group's goal is the last chosen arrival plus one
# step, and its window reaches down to that arrival, so the plan takes
# exactly the registers below it. Build Z's final revision shows why:
# aimed at its latest register plus the move, the correction group's goal
# was held at the old insertion goal of 2.40 ns, no subtree of registers at
# 2.28 to 2.32 ns could take a step of 0.12 ns under it, and the group
# stayed put in all three passes while the balanced mean moved 0.12 ns
# later. It ended 0.024 ns under its window. A group that sits later than
# its offset gets a window wider by its excess, so that trimming its own
# spread does not push it further out.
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

# Sum and count of the arrivals of each register group
proc clock_trim::group_sums {} {
  variable arrivals
  set sums [dict create]
  set counts [dict create]
  dict for {name item} $arrivals {
    set key [lindex $item 1]
    dict incr counts $key
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + [lindex $item 0]}]
  }
  return [list $sums $counts]
}

proc clock_trim::offset_goals {roots corner latest} {
  variable decisions
  variable arrivals
  variable step
  variable insertion_goal
  variable window
  variable key_windows
  variable key_steps
  set key_windows [dict create]
  set key_steps [dict create]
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
  lassign [group_sums] means counts
  set moved [dict create]
  dict for {name item} $arrivals {
    if {[dict exists $shift $name]} {
      set key [lindex $item 1]
      dict set moved $key [expr {([dict exists $moved $key] ? [dict get $moved $key] : 0.0) + [dict get $shift $name]}]
    }
  }
  set goals $latest
  dict for {key time} $latest {
    if {![regexp {^([^:]+):(.+)$} $key -> clock group] || ![dict exists $counts $clock] || ![dict exists $offsets $group]} {
      continue
    }
    set count [dict get $counts $key]
    set balanced [expr {([dict get $means $clock] + ([dict exists $moved $clock] ? [dict get $moved $clock] : 0.0)) / [dict get $counts $clock]}]
    set need [expr {$balanced + [dict get $offsets $group] - [dict get $means $key] / $count}]
    if {$need <= 0.0} {
      dict set key_windows $key [expr {$window - $need}]
      continue
    }
    set times [lsort -real [dict values [dict map {name item} $arrivals {
      expr {[lindex $item 1] eq $key ? [lindex $item 0] : [continue]}
    }]]]
    set total 0.0
    set last {}
    foreach time_of_register $times {
      if {$total >= $need * $count || $time_of_register + $step > $insertion_goal} {
        break
      }
      set total [expr {$total + $step}]
      set last $time_of_register
    }
    if {$last eq ""} {
      puts [format "clock trim: %s needs its mean %.3f ns later, and no register has room under %.2f ns" $key $need $insertion_goal]
      continue
    }
    set last [expr {$last + 0.001}]
    dict set goals $key [expr {min($last + $step, $insertion_goal)}]
    dict set key_windows $key [expr {[dict get $goals $key] - $last}]
    dict set key_steps $key 1
    puts [format "clock trim: %s aimed at a mean %.3f ns later, registers before %.3f ns" $key $need $last]
  }
  return $goals
}

# Late leaves
# Delaying can only raise the early end of a spread. Where a few leaf nets
# come far after the rest, every register below them must follow: on
# build Z's derivative 18 registers of the traceback branch, on leaf
# buffers one level below their siblings, came at 1.99 to 2.03 ns against
# a balanced mean of 1.72 ns, so a window of 0.30 ns needed more than the
# limit of buffers and then more than the input ports' setup slack, and
# the trim stopped at 0.34 ns. On the final revision the same leaves (1.96 to 2.00 ns) made
# the trim move the balanced mean 0.12 ns later over the three passes.
# Each leaf net of one group whose earliest register comes more than
# late_margin (one step) after its group's mean therefore loses its
# buffer, and its registers move to the net above, as long as that net
# stays within the fanout limit of 8, the registers land no earlier than
# late_margin before the mean, and the paths into them keep the move plus
# setup_margin of setup slack. The added loads slow the net's driver, by
# about load_delay for each: in a trial on the derivative, six front-end
# registers moved onto a net of three loads put its two other leaves
# 0.020 ns later, at 1.941 ns, above the leaf that had moved. So a leaf
# moves only where the latest register under the net's other loads (other
# than leaves that move as well), plus that delay, stays below the leaf's
# own earliest register or within late_margin of the mean.
#
# The same is done to the latest leaves of a useful-skew group that sits
# later than its designed offset (the final revision's launch group came
# 0.27 ns early against 0.40 ns once routed), latest first, until the
# estimated moves make up the excess. Before its leaves, such a group's
# branch loses the balance buffer at its head, where the move is at most
# twice the excess, so that the group lands no further from its offset
# than it was: the final revision's launch branch hangs on the trunk
# through one sg13g2_buf_4 of 0.19 ns, and its leaves alone moved its mean
# by 0.009 ns. The landing bound holds for leaves of groups too:
# without it, a trial on build Z's route put one launch leaf at 1.24 ns
# and the group's spread at 0.381 ns. A register moved up is taken to
# arrive as its old leaf buffer's input did, plus 0.01 ns for the longer
# wire, until the pass extracts it again.
proc clock_trim::leaf_nets {} {
  variable arrivals
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [string match clk_skew_* [[$driver getInst] getName]]} {
      continue
    }
    set names {}
    set keys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $arrivals $name]} {
        set names {}
        break
      }
      lappend names $name
      lappend keys [lindex [dict get $arrivals $name] 1]
    }
    if {[llength $names] && [llength [lsort -unique $keys]] == 1} {
      lappend leaves [list $net $names [lindex $keys 0]]
    }
  }
  return $leaves
}

# Least setup slack at slow of the paths into a register
proc clock_trim::capture_slack {name} {
  set worst 10.0
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Latest register under the other loads of a net, in ns, leaving out the
# leaf buffers that are to go themselves
proc clock_trim::sibling_latest {net corner movers} {
  variable arrivals
  variable pulled
  set latest 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $movers [$inst getName]]} {
      continue
    }
    if {[dict exists $pulled [$inst getName]]} {
      set latest [expr {max($latest, [dict get $pulled [$inst getName]])}]
    } elseif {[dict exists $arrivals [$inst getName]]} {
      set latest [expr {max($latest, [lindex [dict get $arrivals [$inst getName]] 0])}]
    } elseif {[is_buffer $inst]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set high [lindex [survey [$other getNet] $corner] 1]
          if {$high ne ""} {
            set latest [expr {max($latest, $high)}]
          }
        }
      }
    }
  }
  return $latest
}

proc clock_trim::pull_in {corner} {
  variable arrivals
  variable pulled
  variable late_margin
  variable setup_margin
  variable window
  variable load_delay
  set pulled [dict create]
  set offsets [designed_offsets]
  set removed 0
  foreach phase {balanced groups} {
    find_timing
    report $corner
    lassign [group_sums] sums counts
    set excess [dict create]
    dict for {key sum} $sums {
      if {![regexp {^([^:]+):(.+)$} $key -> clock group]} {
        continue
      }
      if {$phase eq "groups" && [dict exists $offsets $group] && [dict exists $sums $clock]} {
        set over [expr {$sum / [dict get $counts $key] - [dict get $sums $clock] / [dict get $counts $clock] - [dict get $offsets $group]}]
        if {$over > 0.03} {
          dict set excess $key [expr {$over * [dict get $counts $key]}]
        }
      }
    }

    # Balance buffer at the head of a late group's branch
    if {$phase eq "groups"} {
      set roots {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_skew_[a-z_]+_buffer[0-9]*$} [$inst getName]]} {
          lappend roots $inst
        }
      }
      foreach root $roots {
        lassign [survey [[$root findITerm X] getNet] $corner] low high fixed clocks
        set input [$root findITerm A]
        set head_net [$input getNet]
        set head [driver $head_net]
        if {[llength $clocks] != 1 || ![dict exists $excess [lindex $clocks 0]] || $head eq ""
            || ![string match clk_balance_buffer* [[$head getInst] getName]]
            || [llength [$head_net getITerms]] != 2} {
          continue
        }
        set key [lindex $clocks 0]
        set head_input [[$head getInst] findITerm A]
        set upper [$head_input getNet]
        set found [arrival $head_input $corner]
        set reached [arrival $input $corner]
        if {$found eq "" || $reached eq ""} {
          continue
        }
        set move [expr {[lindex $reached 0] - [lindex $found 0]}]
        set count [dict get $counts $key]
        if {$move > 2.0 * [dict get $excess $key] / $count} {
          continue
        }
        set names [registers_below [[$root findITerm X] getNet]]
        set short 0
        foreach name $names {
          if {[capture_slack $name] < $move + $setup_margin} {
            set short 1
          }
        }
        if {$short} {
          continue
        }
        $input disconnect
        $input connect $upper
        odb::dbInst_destroy [$head getInst]
        odb::dbNet_destroy $head_net
        if {[$upper getWire] ne "NULL"} {
          odb::dbWire_destroy [$upper getWire]
        }
        foreach name $names {
          dict set pulled $name [expr {[lindex [dict get $arrivals $name] 0] - $move}]
        }
        dict set excess $key [expr {[dict get $excess $key] - $move * [llength $names]}]
        incr removed
        puts [format "clock trim: %s branch without its balance buffer, about %.3f ns earlier" $key $move]
      }
    }

    # Leaves that may move, by the net above them
    set candidates [dict create]
    foreach leaf [leaf_nets] {
      lassign $leaf net names key
      set times [lmap name $names { lindex [dict get $arrivals $name] 0 }]
      set low [tcl::mathfunc::min {*}$times]
      set mean [expr {[dict get $sums $key] / [dict get $counts $key]}]
      if {$phase eq "balanced" ? ([string match *:* $key] || $low <= $mean + $late_margin)
          : (![dict exists $excess $key] || $low <= $mean)} {
        continue
      }
      set buffer [[driver $net] getInst]
      set input {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq ""} {
        continue
      }
      set parent_driver [driver [$input getNet]]
      set found [arrival $input $corner]
      if {$parent_driver eq "" || ![is_buffer [$parent_driver getInst]] || $found eq ""} {
        continue
      }
      set move [expr {$low - [lindex $found 0] - 0.01}]
      if {$move < 0.05 || $low - $move < $mean - $late_margin} {
        continue
      }
      set short 0
      foreach name $names {
        if {[capture_slack $name] < $move + $setup_margin} {
          set short 1
        }
      }
      if {!$short} {
        dict lappend candidates [[$input getNet] getName] [list $net $names $key $low $mean $buffer $move]
      }
    }

    # The latest leaves of each net above, as many as the fanout limit takes
    dict for {parent_name leaves} $candidates {
      set parent [[ord::get_db_block] findNet $parent_name]
      set first_loads [llength [lmap iterm [$parent getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
      set loads $first_loads
      set budget $excess
      set chosen {}
      set movers [dict create]
      foreach leaf [lsort -real -decreasing -index 3 $leaves] {
        lassign $leaf net names key low mean buffer move
        if {([dict exists $budget $key] && [dict get $budget $key] <= 0.0) || $loads - 1 + [llength $names] > 8} {
          continue
        }
        incr loads [expr {[llength $names] - 1}]
        lappend chosen $leaf
        dict set movers [$buffer getName] 1
        if {[dict exists $budget $key]} {
          dict set budget $key [expr {[dict get $budget $key] - $move * [llength $names]}]
        }
      }
      if {![llength $chosen]} {
        continue
      }
      set lowest [tcl::mathfunc::min {*}[lmap leaf $chosen { lindex $leaf 3 }]]
      set others [expr {[sibling_latest $parent $corner $movers] + $load_delay * ($loads - $first_loads)}]
      if {$others > max($lowest - 0.01, $mean + $late_margin)} {
        puts [format "clock trim: leaves on %s kept, its other loads would come at %.3f ns" $parent_name $others]
        continue
      }
      set excess $budget
      foreach leaf $chosen {
        lassign $leaf net names key low mean buffer move
        # The loads move by hand rather than by remove_buffers, whose net
        # merge makes the incremental global route join the two routes at
        # the old buffer's pin, and that stopped on the final revision's
        # leaves (GRT-0703). The net's wire goes, so that the global route
        # that follows takes it as a new net.
        set parent_name [$parent getName]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $parent
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        if {[$parent getWire] ne "NULL"} {
          odb::dbWire_destroy [$parent getWire]
        }
        foreach name $names {
          dict set pulled $name [expr {[lindex [dict get $arrivals $name] 0] - $move}]
        }
        incr removed
        puts [format "clock trim: %s leaf of %d registers at %.3f ns moved up to %s, about %.3f ns earlier" \
          $key [llength $names] $low $parent_name $move]
      }
    }
  }
  puts "clock trim: $removed leaf buffers taken out"
  return $removed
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
