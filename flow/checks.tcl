source flow/setup.tcl
source flow/common.tcl
set_thread_count $threads
read_kit
read_db $build_dir/place.odb
set_layout_rules
set block [ord::get_db_block]
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}
set failures {}

# A fault run takes only the check that its fault aims at
proc wanted {item} {
  return [expr {![info exists ::env(ONLY)] || $::env(ONLY) eq $item}]
}

# Constraints, every warning an error
utl::teeStringBegin
read_constraints
if {[info exists ::env(FAULT_SDC)]} {
  read_sdc $::env(FAULT_SDC)
}
set messages [utl::teeStringEnd]
if {[wanted sdc]} {
  foreach line [split $messages \n] {
    if {[string match {*WARNING*} $line]} {
      lappend failures "sdc: $line"
    }
  }
}

# Endpoints and clocks
# The reset ports carry a set_max_delay in place of an input delay, so
# -no_input_delay is left out.
if {[wanted check_setup] && ![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup: see the warnings above"
}

# Placement
if {[wanted check_placement] && [catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
if {[wanted memories]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      if {$x % 5 || $y % 5 || [$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "memories: [$inst getName] at $x $y [$inst getOrient]"
      }
    }
  }
}

# Supplies
if {[wanted supply_pins]} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply_pins: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {[wanted check_power_grid]} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "check_power_grid: $net $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS constraints, placement and supplies"
