# Corners and repairs shared by the stages from placement on

# Slow and fast corners, for the stages that repair hold
# The slow corner stays first, so reports without -corner read it.
proc open_stage_corners {odb} {
  global threads kit tech_lef cell_lef memory_lefs memories
  set_thread_count $threads
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $memory_lefs {
    read_lef $lef
  }
  # The memories' fast view is characterized at -55 C, the cells' at -40 C.
  foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} macros {slow_1p08V_125C fast_1p32V_m55C} {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach memory $memories {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$macros.lib
    }
  }
  read_db $odb
  set_layout_rules
  read_constraints
}

# Hold with the scan enable free
# The functional SDC holds scan_en low, so shift paths would get no hold
# repair. Freeing it times the scan data pins as well.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Rebuffer chains
# repair_timing strings dozens of rebuffer cells on side paths and then
# fails on them, or leaves them on the critical path. Every rebuffer next
# to another goes, and a second pass repairs the slews and then timing
# without buffering. An empty list would strip every buffer.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours [list [[[$inst findITerm A] getNet] getFirstOutput]]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend neighbours $iterm
      }
    }
    foreach iterm $neighbours {
      if {$iterm ne "NULL" && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [sta::find_instance [$inst getName]]
        break
      }
    }
  }
  puts "rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  repair_design
  repair_timing -setup -skip_buffering
}
