proc read_kit {} {
  global tech_lef cell_lef memory_lefs cell_lib memory_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $memory_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib
  foreach lib $memory_libs {
    read_liberty $lib
  }
}

proc set_layers {} {
  global dont_use
  set_dont_use $dont_use
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

proc read_constraints {} {
  read_sdc constraints/func.sdc
}

proc open_stage {odb} {
  global threads
  set_thread_count $threads
  read_kit
  read_db $odb
  set_layers
  read_constraints
}
