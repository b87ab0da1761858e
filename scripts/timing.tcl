# Setup timing at the slow corner: totals, worst register banks and the named paths
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3

# Worst slack by register bank
# Bits of one register share a line, so each row is a bank and its count.
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0
set ends [sta::redirect_string_end]
set banks {}
foreach line [split $ends \n] {
  if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    regsub -all {\\?\[[0-9]+\\?\]} $pin {} bank
    if {![dict exists $banks $bank]} {
      dict set banks $bank [list $slack 0]
    }
    dict set banks $bank [list [lindex [dict get $banks $bank] 0] [expr {[lindex [dict get $banks $bank] 1] + 1}]]
  }
}
puts "worst slack  endpoints  register bank"
dict for {bank figures} $banks {
  puts [format "%10.2f  %9d  %s" {*}$figures $bank]
}

# Named paths
set format {-path_delay max -path_group clk -format full -fields {fanout cap slew} -digits 3}
puts "\nmemory read"
report_checks {*}$format -through [get_pins *u_macro/*DOUT*]
puts "\nACS loop"
report_checks {*}$format -from [get_cells *u_detector.metric*] -to [get_cells *u_detector.metric*]
puts "\ncarrier loop"
report_checks {*}$format -to [get_cells *u_front_end.u_nco.*]
puts "\nworst path"
report_checks {*}$format
