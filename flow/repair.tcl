# Corners and repairs shared by the stages from placement on

# Slow and fast corners, for the stages that repair hold
# The slow corner stays first, so reports without -corner read it.
proc open_stage_corners {odb} {
  global threads kit cell_lib_dir tech_lef cell_lef memory_lefs memories
  set_thread_count $threads
  define_corners slow fast
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $memory_lefs {
    read_lef $lef
  }
  # The memories' fast view is characterized at -55 C, the cells' at -40 C.
  foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} macros {slow_1p08V_125C fast_1p32V_m55C} {
    read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$cells.lib
    foreach memory $memories {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$macros.lib
    }
  }
  read_db $odb
  set_layout_rules {slow fast}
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
# repair_timing can string many rebuffer cells in a row on one path (nine
# on the first tree's worst path, 1 ns of it). Runs of four or more in
# series, each driving only the next, go, and timing is repaired again
# without new buffers. Shorter runs stay: removing every pair of
# neighbours took 470 of the 587 buffers of the placement repair and
# undid it (-0.039 ns back to -0.717 ns). The repair after the removal
# used to buffer too, and on the final revision it strung a new run of 15
# into the correction's worst path after the tree (1.5 ns, -0.343 ns at
# the stage). An empty list would strip every buffer.
proc remove_rebuffer_chains {} {
  set group [dict create]
  proc group_of {name} {
    upvar group group
    while {[dict get $group $name] ne $name} {
      set name [dict get $group $name]
    }
    return $name
  }
  set rebuffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      lappend rebuffers $inst
      dict set group [$inst getName] [$inst getName]
    }
  }
  foreach inst $rebuffers {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set group [group_of [[lindex $loads 0] getName]] [group_of [$inst getName]]
    }
  }
  set members [dict create]
  foreach inst $rebuffers {
    dict lappend members [group_of [$inst getName]] [$inst getName]
  }
  set chained {}
  dict for {root names} $members {
    if {[llength $names] >= 4} {
      foreach name $names {
        lappend chained [sta::find_instance $name]
      }
    }
  }
  puts "rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_design
    repair_timing -setup -skip_buffering
  }
}

# Parasitics of the routed database, read by both corners
proc extract_routed_parasitics {spef} {
  global kit
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}
