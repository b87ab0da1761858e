source flow/setup.tcl
source flow/common.tcl
source flow/repair.tcl
open_stage $build_dir/pdn.odb

# One tie cell for each constant pin
repair_tie_fanout sg13g2_stdcell_$corner/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_$corner/sg13g2_tiehi/L_HI

# Global placement
# The timing-driven mode keeps its own buffering, which serves the wide
# fanouts of the detector far better than repair_design alone.
# The routability mode spreads the branch-metric logic, whose first
# global route came near full capacity over about 500 by 400 um.
global_placement -timing_driven -routability_driven -density 0.65

# Read registers at the memory pins
# A read leaves about 1 ns of the period after the memory's clock to
# output, so the register that takes each read data pin goes to the first
# row in front of that pin. The placer had left them up to 477 um away,
# where their wires loaded the pins with up to 113 fF against 64.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round(2.0 * $dbu)}]
set moved 0
set moved_ties 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
    if {[$memory getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $keep_out}]
    } else {
      set y [expr {[$box yMin] - $keep_out - [[$register getMaster] getHeight]}]
    }
    $register setLocation $x $y
    incr moved

    # The tie cell of its reset pin follows it. Left where the placer put
    # it, up to 300 um away, each such net crossed the branch metrics.
    if {[$memory getOrient] eq "MX"} {
      set tie_y [expr {$y + [[$register getMaster] getHeight]}]
    } else {
      set tie_y [expr {$y - [[$register getMaster] getHeight]}]
    }
    foreach register_pin [$register getITerms] {
      set net [$register_pin getNet]
      if {![$register_pin isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          [$other getInst] setLocation $x $tie_y
          incr moved_ties
        }
      }
    }
  }
}
puts "read registers moved to their pins: $moved, with $moved_ties tie cells"
source flow/stitch.tcl

# Ports and repair
# Liberty allows slews far beyond 1 ns, and single-drive gates were left
# driving long wires of the ACS loop at 2 ns, so repair holds them to
# 0.75 ns. repair_design leaves a net held constant alone, and scan_en,
# held low by the functional SDC, reached 4,812 scan pins unbuffered at a
# slew of 270 ns, so it is freed for that step.
buffer_ports

# Diodes at the input buffers
# A port's pin shape and wire end on the gate of its input buffer. On
# ring_rst_n that broke the antenna ratio at Via1, and four rounds of
# diode repair after routing left it, so every input buffer gets a diode
# on its input net before routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master port_diode_[incr diodes]]
  [$diode findITerm A] connect $net
  $diode setLocation {*}[$buffer getLocation]
  $diode setPlacementStatus PLACED
}
puts "port diodes: $diodes"
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup
remove_rebuffer_chains
global_connect

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_floating_cells
write_db $build_dir/place.odb

# Reports
estimate_parasitics -placement
source scripts/density.tcl
source scripts/timing.tcl
