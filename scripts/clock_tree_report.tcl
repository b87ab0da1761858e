# Clock tree skew and insertion delay of each clock at each corner
source flow/setup.tcl
source flow/common.tcl

# Limits in ns, for register skew and the largest register insertion delay
# The plan's section on clock trees derives them from the part of the tree
# below the centre, which the 5% derates act on twice: 0.30 ns of skew at
# every corner and 2.5 ns of insertion at the slow corner. Insertion
# follows the buffer delays, which run at about 0.70 (typical) and 0.50
# (fast) of their slow values, so its limit is scaled alike.
set limits {
  clk {
    slow_1p08V_125C {skew 0.30 insertion 2.50}
    typ_1p20V_25C   {skew 0.30 insertion 1.75}
    fast_1p32V_m40C {skew 0.30 insertion 1.25}
  }
  ring_clk {
    slow_1p08V_125C {skew 0.30 insertion 2.50}
    typ_1p20V_25C   {skew 0.30 insertion 1.75}
    fast_1p32V_m40C {skew 0.30 insertion 1.25}
  }
}

# Useful skew
# Registers behind a clk_skew_GROUP_buffer are clocked later on purpose,
# by the offset that the tree stage aims at for that group in its slow
# session. Each group's mean arrival is held to its offset at the slow
# corner only, because the buffer delays that make it shrink by different
# factors at the other corners. A tolerance of 0.10 ns covers one step of
# the tree stage, which adds the offset in buffer steps of about 0.13 ns
# and stops within 0.04 ns of it.
set useful_corner slow_1p08V_125C
set useful_tolerance 0.10

# Corners and their Liberty views
# The memories' fast view is characterized at -55 C, the cells' at -40 C.
set corners {
  slow_1p08V_125C {cells slow_1p08V_125C memories slow_1p08V_125C}
  typ_1p20V_25C   {cells typ_1p20V_25C   memories typ_1p20V_25C}
  fast_1p32V_m40C {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}

set database $::env(CLOCK_DB)
set_thread_count 4
set failures {}
set report {}
proc say {line} {
  global report
  puts $line
  lappend report $line
}
proc fail {message} {
  global failures
  lappend failures $message
}

# Kit, one Liberty set for each corner
# All three corners share one session. With no generated clock in the
# constraints, every latency matches a session of its own corner to the
# femtosecond, and a generated clock below fails the check instead.
set missing {}
foreach {name views} $corners {
  dict set libraries $name [list $cell_lib_dir/sg13g2_stdcell_[dict get $views cells].lib]
  foreach memory $memories {
    dict lappend libraries $name $kit/sg13g2_sram/lib/${memory}_[dict get $views memories].lib
  }
  foreach file [dict get $libraries $name] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing] || ![file exists $database]} {
  foreach file [concat $missing [list $database]] {
    if {![file exists $file]} {
      puts "FAIL missing file: $file"
    }
  }
  exit 1
}
define_corners {*}[dict keys $corners]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs {
  read_lef $lef
}
dict for {name files} $libraries {
  foreach file $files {
    read_liberty -corner $name $file
  }
}
read_db $database
set_layout_rules [dict keys $corners]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints

# Parasitics
# A routed database is extracted with the platform's rules, which hold one
# nominal model, and each corner reads it with its capacitance scale. An unrouted one gets
# the placement estimate. CLOCK_PARASITICS (placement, extraction or a SPEF
# file) overrides the choice.
set clock_net [$block findNet clk]
if {[info exists ::env(CLOCK_PARASITICS)]} {
  set parasitics $::env(CLOCK_PARASITICS)
} elseif {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
  set parasitics extraction
} else {
  set parasitics placement
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  set spef $parasitics
  set source $parasitics
  if {$parasitics eq "extraction"} {
    set totals [$block getName].totCap
    set stray [expr {![file exists $totals]}]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    set spef [file join $::env(TMPDIR) clock_tree_report_[pid].spef]
    write_spef $spef
    if {$stray} {
      file delete $totals
    }
    set source "extraction with IHP_rcx_patterns.rules"
  }
  read_corner_parasitics $spef [dict keys $corners]
  if {$parasitics eq "extraction"} {
    file delete $spef
    foreach corner [dict keys $corners] {
      file delete [file rootname $spef]_$corner.spef
    }
  }
}

# Offsets that the tree stage aims at
# The tree stage cannot be sourced here, so its skew_groups list is read
# from the script.
set file [open flow/cts.tcl]
set text [read $file]
close $file
set useful_offsets [dict create]
if {![regexp {\nset skew_groups \{(.*?)\n\}\n} $text -> body] || [catch {llength $body} size] || $size % 3} {
  fail "flow/cts.tcl sets no skew_groups list of name, offset and patterns"
} else {
  foreach {group offset patterns} $body {
    if {![string is double -strict $offset]} {
      fail "flow/cts.tcl gives group $group the offset $offset"
    } else {
      dict set useful_offsets $group $offset
    }
  }
}
if {![dict exists $corners $useful_corner]} {
  fail "the useful skew corner $useful_corner is not analysed"
}

# Clocks
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clocks $name
  if {[$clock is_generated]} {
    fail "$name is a generated clock, whose latency needs a session for each corner"
  }
  if {![$clock is_propagated]} {
    fail "$name is not propagated"
  }
  if {![dict exists $limits $name]} {
    fail "$name has no limits"
  }
}

# Arrivals at every clock pin
# Each sink gets the late arrival of its rising pin edge, from whichever
# source edge it comes, less that edge's time. Clock gates are
# part of the tree and are no sinks. A register whose clock path passes a
# clk_skew_GROUP_buffer belongs to that useful group, the others are
# balanced.
find_timing
set arrivals {}
set unclocked 0
set unparsed 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance is_clock_gate]} {
    continue
  }
  set cell [get_property $instance ref_name]
  set group [expr {$cell in $memories ? "macros" : "balanced"}]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock edge kind]} {
      if {!$unparsed} {
        set first_unparsed "[get_full_name $pin] ([$path tag])"
      }
      incr unparsed
      continue
    }
    if {$group eq "balanced" && ![dict size $found]} {
      foreach step [$path pins] {
        if {[regexp {^clk_skew_([a-z_]+)_buffer[0-9]*$} [get_name [$step instance]] -> useful]} {
          if {![dict exists $useful_offsets $useful]} {
            fail "[get_full_name $pin] is behind a buffer of group $useful, which flow/cts.tcl does not list"
          }
          set group $useful
          break
        }
      }
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
    set key [list $clock $corner]
    if {![dict exists $found $key] || $time > [dict get $found $key]} {
      dict set found $key $time
    }
  }
  $paths finish
  if {![dict size $found]} {
    incr unclocked
  }
  dict for {key time} $found {
    dict lappend arrivals [list {*}$key $group] $time
  }
}

# Figures
proc figures {times} {
  set count [llength $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

say "Clock tree of $database, parasitics from $source"
say "Late arrivals from the clock source in ns, with the constraints' derates"
say ""
say [format "%-16s %-9s %-10s %6s %7s %7s %7s %7s" corner clock sinks count min mean max skew]
set useful_groups [dict keys $useful_offsets]
set checks {}
foreach corner [dict keys $corners] {
  foreach clock [lsort $clocks] {
    set times [dict create]
    foreach group [list balanced {*}$useful_groups macros] {
      set key [list $clock $corner $group]
      dict set times $group [expr {[dict exists $arrivals $key] ? [dict get $arrivals $key] : {}}]
    }
    dict set times all [concat {*}[dict values $times]]
    foreach group [list balanced {*}$useful_groups macros all] {
      set values [dict get $times $group]
      if {[llength $values]} {
        lassign [figures $values] count low mean high skew
        say [format "%-16s %-9s %-10s %6d %7.3f %7.3f %7.3f %7.3f" $corner $clock $group $count $low $mean $high $skew]
      } elseif {$group ni $useful_groups} {
        say [format "%-16s %-9s %-10s %6d %7s %7s %7s %7s" $corner $clock $group 0 - - - -]
      }
    }

    set balanced [dict get $times balanced]
    set useful {}
    foreach group $useful_groups {
      lappend useful {*}[dict get $times $group]
    }
    if {![llength $balanced]} {
      fail "$clock reaches no balanced register at $corner"
      continue
    }
    if {![dict exists $limits $clock $corner]} {
      fail "$clock has no limits at $corner"
      continue
    }
    set limit [dict get $limits $clock $corner]
    lassign [figures $balanced] count low base_mean high skew
    lassign [figures [concat $balanced $useful]] count low mean high
    foreach {item value} [list "balanced skew" $skew "register insertion" $high] {
      set bound [dict get $limit [lindex $item end]]
      set verdict [expr {$value <= $bound ? "PASS" : "FAIL"}]
      lappend checks [format "%s %s %s %s: %.3f ns, limit %.2f ns" $verdict $clock $corner $item $value $bound]
    }

    # Useful skew groups
    foreach group $useful_groups {
      set values [dict get $times $group]
      if {![llength $values]} {
        continue
      }
      lassign [figures $values] count low mean high spread
      if {$corner eq $useful_corner} {
        set offset [expr {$mean - $base_mean}]
        set aim [dict get $useful_offsets $group]
        set least [expr {$aim - $useful_tolerance}]
        set most [expr {$aim + $useful_tolerance}]
        set verdict [expr {$offset >= $least && $offset <= $most ? "PASS" : "FAIL"}]
        lappend checks [format "%s %s %s %s offset: %.3f ns, limits %.2f to %.2f ns" $verdict $clock $corner $group $offset $least $most]
      }
      set bound [dict get $limit skew]
      set verdict [expr {$spread <= $bound ? "PASS" : "FAIL"}]
      lappend checks [format "%s %s %s %s skew: %.3f ns, limit %.2f ns" $verdict $clock $corner $group $spread $bound]
    }
  }
}
say ""
if {$unclocked} {
  say "note: $unclocked register clock pins are reached by no clock"
}
if {$unparsed} {
  fail "$unparsed clock paths with an unparsed tag, the first at $first_unparsed"
}
foreach line $checks {
  say $line
}
foreach message $failures {
  say "FAIL $message"
}

if {[info exists ::env(CLOCK_REPORT)]} {
  set file [open $::env(CLOCK_REPORT) w]
  puts $file [join $report \n]
  close $file
}
if {[llength $failures] || [lsearch -glob $checks FAIL*] >= 0} {
  exit 1
}
