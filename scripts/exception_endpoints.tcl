# Endpoints under each timing exception of one mode's constraints
source flow/setup.tcl
source flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database $::env(EXCEPTION_DB)
set sdc [setting EXCEPTION_SDC constraints/func.sdc]
set report_file [setting EXCEPTION_REPORT ""]
set list_file [setting EXCEPTION_LIST ""]
set functional_clock [setting EXCEPTION_CLOCK clk]
set path_limit 1000000

# Commands
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set cutting_commands {set_false_path set_multicycle_path set_clock_groups}
set noted_commands {set_case_analysis}
set refused_commands {set_disable_timing set_sense set_logic_zero set_logic_one set_logic_dc}

set report {}
proc say {line} {
  global report
  puts $line
  lappend report $line
}
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Top-level commands of a file
# Each is listed with its file, first and last line and text.
proc read_commands {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set commands {}
  set text ""
  set number 0
  set comments {}
  set in_comment 0
  foreach line $lines {
    incr number
    if {$text eq ""} {
      if {[regexp {^\s*#\s*(.*)$} $line -> comment]} {
        if {!$in_comment} {
          set comments {}
          set in_comment 1
        }
        lappend comments $comment
        continue
      }
      if {[regexp {^\s*$} $line]} {
        continue
      }
      set in_comment 0
      set first $number
    }
    append text $line \n
    if {[info complete $text]} {
      lappend commands [list $file $first $number [string trim $text] $comments]
      set text ""
    }
  }
  if {$text ne ""} {
    fail "[file tail $file]:$first: the command never ends"
  }
  return $commands
}

# Words of a command as written, before substitution
proc command_words {text} {
  regsub -all {\\\n\s*} $text " " text
  set words {}
  set word ""
  set closers {}
  foreach char [split $text ""] {
    set inside [lindex $closers end]
    if {$inside eq "" && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
      continue
    }
    append word $char
    if {$inside ne "\}" && $char eq "\["} {
      lappend closers "\]"
    } elseif {$char eq "\{"} {
      lappend closers "\}"
    } elseif {$char eq $inside} {
      set closers [lrange $closers 0 end-1]
    }
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# Objects of one -from, -through, -to or -group word
# A get_* call is taken apart and each of its patterns must match on its
# own, because OpenSTA only warns about a pattern that matches nothing.
proc objects_of {word site} {
  if {[regexp {^\[\s*(get_ports|get_pins|get_cells|get_clocks|get_nets)\s+(.*)\]$} $word -> command inside]} {
    set arguments [uplevel #0 "list $inside"]
    set options {}
    set patterns {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set argument [lindex $arguments $at]
      if {$argument in {-filter -of_objects}} {
        lappend options $argument [lindex $arguments [incr at]]
      } elseif {[string match -* $argument]} {
        lappend options $argument
      } else {
        lappend patterns {*}$argument
      }
    }
    set objects {}
    foreach pattern $patterns {
      set found [$command -quiet {*}$options $pattern]
      if {![llength $found]} {
        fail "$site: $command '$pattern' matches nothing"
      }
      lappend objects {*}$found
    }
    if {![llength $patterns]} {
      set objects [$command -quiet {*}$options]
    }
  } elseif {[regexp {^(\[.*\]|\$[A-Za-z_:]+)$} $word]} {
    set objects [lindex [uplevel #0 "list $word"] 0]
  } else {
    fail "$site: can't read the objects '$word'"
  }
  if {![llength $objects]} {
    fail "$site: '$word' matches nothing"
  }
  return $objects
}

proc object_kind {object} {
  set kind [sta::object_type $object]
  if {$kind eq "Pin" && [$object is_top_level_port]} {
    return Port
  }
  return $kind
}

proc object_names {objects} {
  set groups {}
  foreach object $objects {
    set kind [object_kind $object]
    set name [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    dict lappend groups [string tolower $kind] $name
  }
  set text {}
  dict for {kind names} $groups {
    set shown [lrange $names 0 2]
    if {[llength $names] > 3} {
      lappend shown "and [expr {[llength $names] - 3}] more"
    }
    lappend text "$kind [join $shown]"
  }
  return [join $text ", "]
}

# One exception: its kind, path filters and summary
proc read_exception {file first text} {
  set site "[file tail $file]:$first"
  set words [command_words $text]
  set command [lindex $words 0]
  set flags {}
  set values {}
  set filter {}
  set groups {}
  set summary {}
  for {set at 1} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {[regexp {^-(setup|hold|start|end|ignore_clock_latency|reset_path|asynchronous|logically_exclusive|physically_exclusive|allow_paths)$} $word]} {
      lappend flags $word
    } elseif {[regexp {^-((rise_|fall_)?(from|through|to))$} $word -> option]} {
      if {$at + 1 >= [llength $words]} {
        fail "$site: $word has no objects"
      }
      set objects [objects_of [lindex $words [incr at]] $site]
      lappend filter $word $objects
      lappend summary "$option [object_names $objects]"
    } elseif {$word eq "-group"} {
      set objects [objects_of [lindex $words [incr at]] $site]
      lappend groups $objects
      lappend summary "group [object_names $objects]"
    } elseif {$word in {-comment -name}} {
      incr at
    } elseif {[string is double -strict $word]} {
      lappend values $word
    } else {
      fail "$site: can't count $command with '$word'"
    }
  }
  if {![llength $summary]} {
    fail "$site: $command names no objects"
  }

  # Clock groups cut the paths both ways between every two groups.
  if {$command eq "set_clock_groups"} {
    if {[llength $groups] == 1} {
      lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set filters {}
    foreach one $groups {
      foreach other $groups {
        if {$one ne $other} {
          lappend filters [list -from $one -to $other]
        }
      }
    }
  } else {
    set filters [list $filter]
  }
  set kind [join [concat $command $values [lsearch -all -inline -regexp $flags {^-(setup|hold)$}]]]
  return [dict create site $site first $first kind $kind filters $filters summary [join $summary "; "]]
}

# Exceptions of the SDC and of the files it sources
# Only a top-level command of the SDC itself can be counted and held back.
# One inside a loop, a procedure or a sourced file stops the check.
proc scan_file {file top} {
  global path_commands noted_commands refused_commands
  set found {}
  set watched [concat $path_commands $noted_commands $refused_commands]
  foreach entry [read_commands $file] {
    lassign $entry file first last text comments
    set site "[file tail $file]:$first"
    set command [lindex [command_words $text] 0]
    if {$command in $watched && !$top} {
      fail "$site: $command in a sourced file can't be counted"
    }
    if {$command in $path_commands || $command in $noted_commands} {
      lappend found [list $command $file $first $last $text $comments]
    } elseif {$command in $refused_commands} {
      fail "$site: $command changes which paths are timed and can't be counted"
    } elseif {$command eq "source"} {
      set sourced [lindex [uplevel #0 "list [lindex [command_words $text] end]"] 0]
      if {![file readable $sourced]} {
        fail "$site: can't read $sourced"
      }
      lappend found {*}[scan_file $sourced 0]
    } else {
      foreach word $watched {
        if {[regexp "\\m$word\\M" $text]} {
          fail "$site: $word inside '$command' can't be counted"
        }
      }
    }
  }
  return $found
}

set calls [scan_file $sdc 1]

# Constraints without the cuts
# A false path, multicycle path or clock group hides the paths it covers,
# so the session reads a copy with those commands blanked out. The delay
# limits stay, since they alone time the paths from the reset ports.
set channel [open $sdc]
set lines [split [read $channel] \n]
close $channel
foreach call $calls {
  lassign $call command file first last
  if {$command in $cutting_commands} {
    for {set number $first} {$number <= $last} {incr number} {
      lset lines [expr {$number - 1}] ""
    }
  }
}
set uncut [file join [setting TMPDIR /tmp] exception_endpoints_[pid].sdc]
set channel [open $uncut w]
puts -nonewline $channel [join $lines \n]
close $channel

# Session
# Recovery and clock-gating checks are on, as in sign-off. The clocks are
# asynchronous, so the timer's note that they share no period is dropped.
set_thread_count $threads
read_kit
read_db $database
set_layout_rules
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
suppress_message STA 1010
set status [catch {read_sdc $uncut} message]
file delete $uncut
if {$status} {
  fail "$sdc without its cuts: $message"
}
if {[llength [get_clocks -quiet $functional_clock]] != 1} {
  fail "$sdc has no clock $functional_clock"
}
set functional_registers [all_registers -clock [get_clocks $functional_clock] -cells]

# Path ends of a filter
# Setup and hold paths are both searched. The reset ports have no input
# delay, so OpenSTA finds only the paths that the delay limit times.
proc path_ends {filter} {
  global path_limit
  set ends [find_timing_paths -path_delay min_max -group_path_count $path_limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$filter]
  if {[llength $ends] >= $path_limit} {
    fail "more than $path_limit path ends for $filter"
  }
  return $ends
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}
}

# Filter for the paths between registers of the functional clock
# Each -from list keeps the functional clock's registers (all of them for
# the clock itself) and drops ports and other clocks, and each -to list
# keeps the functional clock and any pin or cell. A list left empty
# leaves no such path, and a missing one is filled in.
proc functional_filter {filter} {
  global functional_clock functional_registers
  set restricted {}
  set has_from 0
  set has_to 0
  foreach {option objects} $filter {
    set from [string match *from $option]
    set kept {}
    foreach object $objects {
      set kind [object_kind $object]
      if {$kind eq "Clock"} {
        if {[get_name $object] ne $functional_clock} {
          continue
        }
        if {$from} {
          lappend kept {*}$functional_registers
        } else {
          lappend kept $object
        }
      } elseif {$kind ne "Port" || !$from} {
        lappend kept $object
      }
    }
    if {![llength $kept]} {
      return {}
    }
    lappend restricted $option $kept
    if {$from} {
      set has_from 1
    } elseif {[string match *to $option]} {
      set has_to 1
    }
  }
  if {!$has_from} {
    lappend restricted -from $functional_registers
  }
  if {!$has_to} {
    lappend restricted -to [get_clocks $functional_clock]
  }
  return $restricted
}

# Exceptions
set exceptions {}
# A path between registers of the functional clock may be excepted only
# where the comment above the exception names the RTL module whose
# assertion covers it ("Assertion in MODULE"), and that module asserts.
proc asserting_module {comments site} {
  set module ""
  foreach comment $comments {
    if {[regexp {^Assertion in (\w+)$} $comment -> module]} {
      break
    }
  }
  if {$module eq ""} {
    return ""
  }
  set file rtl/$module.sv
  if {![file readable $file]} {
    fail "$site: the assertion's module $module has no file $file"
  }
  set channel [open $file]
  set source [read $channel]
  close $channel
  if {![regexp {\massert\s*(\(|property)} $source]} {
    fail "$site: $module has no assertion"
  }
  return $module
}

foreach call $calls {
  lassign $call command file first last text comments
  if {$command in $noted_commands} {
    say [format "%-5d %s %s, not a path exception" $first $command [join [lrange [command_words $text] 1 end]]]
    continue
  }
  set exception [read_exception $file $first $text]
  dict set exception asserted [asserting_module $comments [dict get $exception site]]
  lappend exceptions $exception
}
if {![llength $exceptions]} {
  fail "$sdc has no path exception"
}

# Endpoints of each exception
say ""
say [format "%-5s %-24s %-50s %9s  %s" line exception paths endpoints clocks]
set everything {}
set total 0
set same_clock {}
set asserted_clock {}
set listed {}
foreach exception $exceptions {
  set pins {}
  set pairs {}
  foreach filter [dict get $exception filters] {
    foreach end [path_ends $filter] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      if {![dict exists $pins $name]} {
        lappend listed "[dict get $exception first]\t$name"
      }
      dict set pins $name $pin
      dict set pairs "[clock_name [get_property $end startpoint_clock]]->[clock_name [get_property $end endpoint_clock]]" 1
    }
    set check [functional_filter $filter]
    if {![llength $check]} {
      continue
    }
    foreach end [path_ends $check] {
      if {[object_kind [get_property $end startpoint]] ne "Port"
          && [clock_name [get_property $end startpoint_clock]] eq $functional_clock
          && [clock_name [get_property $end endpoint_clock]] eq $functional_clock} {
        set module [dict get $exception asserted]
        if {$module ne ""} {
          dict set asserted_clock [get_full_name [get_property $end endpoint]] "[dict get $exception site], asserted in $module"
        } else {
          dict set same_clock [get_full_name [get_property $end endpoint]] [dict get $exception site]
        }
      }
    }
  }
  if {![dict size $pins]} {
    fail "[dict get $exception site]: [dict get $exception kind] matches no path"
  }
  set everything [dict merge $everything $pins]
  incr total [dict size $pins]
  say [format "%-5d %-24s %-50s %9d  %s" [dict get $exception first] [dict get $exception kind] \
    [dict get $exception summary] [dict size $pins] [join [lsort [dict keys $pairs]] ", "]]
}

# Excepted endpoints that also end paths between registers of the
# functional clock, which no exception covers and which stay timed
set shared {}
foreach end [path_ends [list -from $functional_registers -to [dict values $everything]]] {
  if {[clock_name [get_property $end startpoint_clock]] eq $functional_clock
      && [clock_name [get_property $end endpoint_clock]] eq $functional_clock} {
    dict set shared [get_full_name [get_property $end endpoint]] 1
  }
}

# Totals
say ""
say "database $database"
say "constraints $sdc"
say "path exceptions [llength $exceptions], endpoints [dict size $everything] distinct, $total summed over the exceptions"
say "$functional_clock-to-$functional_clock endpoints under an exception: [dict size $same_clock]"
set asserting {}
dict for {pin site} $asserted_clock {
  dict incr asserting $site
}
say "$functional_clock-to-$functional_clock endpoints under an asserted exception: [dict size $asserted_clock]"
dict for {site count} $asserting {
  say "  $count ($site)"
}
say "excepted endpoints that also end timed $functional_clock-to-$functional_clock paths: [dict size $shared]"
dict for {pin site} $same_clock {
  say "  $pin ($site)"
}
if {[dict size $same_clock]} {
  say "FAIL [dict size $same_clock] endpoints of $functional_clock-to-$functional_clock paths are under an exception"
}

if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $report \n]
  close $channel
}
if {$list_file ne ""} {
  set channel [open $list_file w]
  puts $channel [join $listed \n]
  close $channel
}
if {[dict size $same_clock]} {
  exit 1
}
