# Watched paths at one corner, timed as sign-off times the routed block

set design $::env(DESIGN)
set role $::env(WATCHED_ROLE)
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C max setup 1.12}
  fast {fast_1p32V_m40C fast_1p32V_m55C min hold 0.88}
}
lassign [dict get $corners $role] corner memory_corner side check scale

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set odb [setting WATCHED_DB build/signoff/$design/layout/final.odb]
set spef [setting WATCHED_SPEF build/signoff/$design/parasitics/$corner.spef]
set out [setting WATCHED_OUT build/$design/watched_paths_$role.tsv]
file mkdir [file dirname $out]
file delete $out

# Libraries
# Sign-off reads the platform's copy of the cell library, which is an older
# revision than the kit's, so the same file is read here.
set cell_libs [setting WATCHED_CELL_LIBS /opt/orfs/flow/platforms/ihp-sg13g2/lib]
set memories {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
suppress_message STA 1212
read_liberty $cell_libs/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_db $odb

# Parasitics
# A nominal extraction (C_UNIT 1 PF) gets a copy scaled for the corner, as
# sign-off makes its own. Any other unit must already be the corner's.
set extraction $spef
set unit [lindex [exec grep -m 1 {^\*C_UNIT} $spef] 1]
if {$unit == 1 && $scale != 1} {
  set scaled [file rootname $out].spef
  exec sed -e "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  puts "scaled $spef by $scale into $scaled"
  set spef $scaled
} elseif {$unit != $scale} {
  error "$spef has C_UNIT $unit, but the $corner corner needs $scale"
}
set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]

proc read_parasitics {} {
  global spef divider
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# The constraints place the port delays at the mean clock arrival, which
# needs the parasitics, so they are read before the SDC and again after it.
read_parasitics
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
report_parasitic_annotation

# Watched groups
proc cells_of {master} {
  get_cells -quiet -filter "ref_name == $master" *
}
proc data_outputs {master} {
  get_pins -quiet -of_objects [cells_of $master] -filter "lib_pin_name =~ *DOUT*"
}
# Register groups end on their D pins, so scan shift and reset release,
# which also reach these registers, stay out of their rows.
proc data_inputs {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == D"
}

set rows {}
foreach memory $memories {
  regsub {^RM_IHPSG13_(.*)_c2_bm_bist$} $memory {\1} type
  lappend rows "read $type" [list -through [data_outputs $memory]]
}
foreach memory $memories {
  regsub {^RM_IHPSG13_(.*)_c2_bm_bist$} $memory {\1} type
  lappend rows "write $type" [list -to [cells_of $memory]]
}
lappend rows "ACS recursion" [list -from [get_cells -quiet *u_detector.metric*] -to [data_inputs *u_detector.metric*]]
lappend rows "branch metrics" [list -to [data_inputs *u_detector.branch_metric*]]
lappend rows "branch metrics to state" [list -from [get_cells -quiet *u_detector.branch_metric*] -to [concat [data_inputs *u_detector.metric*] [data_inputs *u_detector.phase*]]]
lappend rows "carrier loop" [list -to [data_inputs *u_front_end.u_nco.*]]
lappend rows "CORDIC stage 0" [list -to [data_inputs *u_front_end.u_cordic_*.g_stage?0?.g_register.*]]
if {$design eq "fulmar_mfa_iqc"} {
  # The correction's output registers take the front end's names
  # cordic_even and cordic_odd in the flat netlist.
  lappend rows "I/Q correction" [list -to [concat [data_inputs *u_front_end.cordic_even*] [data_inputs *u_front_end.cordic_odd*]]]
} else {
  lappend rows "I/Q correction" absent
}

# Port groups as func.sdc sets their delays
set port_groups {
  "sample input" {smp_valid smp_data[*] smp_first smp_last} {smp_ready}
  "record output" {rec_ready} {rec_valid rec_data[*]}
  "symbol output" {sym_ready} {sym_valid sym_data[*]}
  "scan chains 0-7" {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  "control ring" {ring_in_data[*] ring_in_start} {ring_out_data[*] ring_out_start}
  "scan chain 8" {scan_in[8]} {scan_out[8]}
  "resets" {rst_n ring_rst_n} {}
}
foreach {group inputs outputs} $port_groups {
  set searches {}
  if {[llength $inputs]} {
    lappend searches [list -from [get_ports -quiet $inputs]]
  }
  if {[llength $outputs]} {
    lappend searches [list -to [get_ports -quiet $outputs]]
  }
  if {$group eq "resets" && $side eq "min"} {
    lappend rows $group false
  } else {
    lappend rows $group [list group {*}$searches]
  }
}
lappend rows "worst path" {}

# Worst path of each search
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc worst {side search} {
  foreach {option objects} $search {
    if {![llength $objects]} {
      return {}
    }
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$search]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set slack [ns [$end slack]]
  set arrival [expr {[$end data_arrival_time] * 1e9}]
  set start_arrival [expr {[[lindex [get_property $end points] 0] arrival] * 1e9}]
  set pins [[$end path] pins]
  set names [list [get_full_name $start] [get_full_name [get_property $end endpoint]]]
  list $slack [format %.3f [expr {$arrival - [launch $side $start $start_arrival $pins]}]] {*}$names
}

# Launch of the data path: the clock pin's arrival at the edge that opens
# the cell's arc to the startpoint, or for an input port its arrival after
# the external delay. The path's pins run backwards and hold the clock
# network behind the startpoint. Reading a pin's arrival can free the path
# ends, so it comes after the path is read.
proc launch {side start start_arrival pins} {
  if {[$start is_top_level_port]} {
    return $start_arrival
  }
  set clock_pin [lindex $pins [lsearch -exact $pins $start]+1]
  set edges {}
  foreach timing_edge [get_timing_edges -from $clock_pin -to $start] {
    foreach arc [$timing_edge timing_arcs] {
      lappend edges [$arc from_edge_name]
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "[get_full_name $clock_pin] to [get_full_name $start]: launch edges '$edges'"
  }
  get_property $clock_pin arrival_${side}_$edges
}

set file [open $out w]
puts $file "database\t$odb"
puts $file "parasitics\t$extraction read at C_UNIT $scale PF"
set missing 0
foreach {row search} $rows {
  if {$search eq "absent"} {
    set result {"not in this revision"}
  } elseif {$search eq "false"} {
    set result {"false path in func.sdc"}
  } elseif {[lindex $search 0] eq "group"} {
    set result {}
    foreach part [lrange $search 1 end] {
      set found [worst $side $part]
      if {![llength $found]} {
        set result [list [dict get {-from "no path from the inputs" -to "no path to the outputs"} [lindex $part 0]]]
        break
      }
      if {![llength $result] || [lindex $found 0] < [lindex $result 0]} {
        set result $found
      }
    }
  } else {
    set result [worst $side $search]
    if {![llength $result]} {
      set result {"no path"}
    }
  }
  if {[string match "no path*" [lindex $result 0]]} {
    incr missing
  }
  puts $file [join [list $row $check $corner {*}$result] \t]
}
puts $file "end\t$missing"
close $file
puts "wrote $out, $missing rows without a path"
