# inputs
set missing {}
foreach name {PORT_SRAM_LIBS PORT_SRAM_NETLIST PORT_SRAM_SPEF PORT_SRAM_SDC PORT_SRAM_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
foreach name {PORT_SRAM_NETLIST PORT_SRAM_SPEF PORT_SRAM_SDC} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    lappend missing "$name $::env($name)"
  }
}
if {[info exists ::env(PORT_SRAM_LIBS)]} {
  foreach library $::env(PORT_SRAM_LIBS) {
    if {![file readable $library]} {
      lappend missing "library $library"
    }
  }
}
if {[info exists ::env(PORT_SRAM_REPORT)] && $::env(PORT_SRAM_REPORT) ne ""} {
  file delete $::env(PORT_SRAM_REPORT)
}
if {[llength $missing] > 0} {
  puts "port sram paths: FAIL (missing input: [join $missing {, }])"
  exit 1
}

proc fail {message} {
  puts "port sram paths: FAIL ($message)"
  exit 1
}

# libraries and netlist
suppress_msg 1212
foreach library $::env(PORT_SRAM_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_SRAM_NETLIST)
link_design ruhr_det

# SRAM macros and their pins
set macros {}
foreach master [get_lib_cells -quiet */*] {
  if {[get_property $master is_memory]} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $master]" *] {
      lappend macros $cell
    }
  }
}
if {[llength $macros] == 0} {
  fail "no SRAM macro in the netlist"
}
set clock_pins {}
set input_pins {}
set output_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend input_pins $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin
    }
  }
}
if {[llength $clock_pins] != [llength $macros] || [llength $input_pins] == 0 || [llength $output_pins] == 0} {
  fail "[llength $macros] macros with [llength $clock_pins] clock, [llength $input_pins] input and\
    [llength $output_pins] output pins"
}

# parasitics and the constraints of the timing models
read_spef $::env(PORT_SRAM_SPEF)
set ::clock_tree_built 1
source $::env(PORT_SRAM_SDC)
set_propagated_clock [all_clocks]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# timed paths as {check slack_ps startpoint endpoint}
set path_limit 100
proc paths {args} {
  set found {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count $::path_limit \
                 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    lappend found [list [expr {[$end min_max] eq "min" ? "hold" : "setup"}] [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $found
}

# An empty search proves nothing unless the ports and the SRAM pins are timed at all.
set controls [list \
  "input ports"      [paths -from $inputs] \
  "output ports"     [paths -to $outputs] \
  "SRAM input pins"  [paths -to $input_pins] \
  "SRAM clock pins"  [paths -from $clock_pins]]
foreach {label found} $controls {
  if {[llength $found] == 0} {
    fail "no timed path at the $label, so the constraints or parasitics did not apply"
  }
}

# port paths through an SRAM pin
set searches [list \
  "input port to SRAM input pin"      [paths -from $inputs -to $input_pins] \
  "input port through SRAM output"    [paths -from $inputs -through $output_pins] \
  "SRAM clock pin to output port"     [paths -from $clock_pins -to $outputs] \
  "through SRAM input to output port" [paths -through $input_pins -to $outputs]]

# report
set lines {}
lappend lines "Port paths through SRAM pins, mode of the timing models"
lappend lines ""
lappend lines "netlist      $::env(PORT_SRAM_NETLIST)"
lappend lines "parasitics   $::env(PORT_SRAM_SPEF)"
lappend lines "constraints  $::env(PORT_SRAM_SDC)"
lappend lines [format "%d SRAM macros with %d input and %d output pins, %d input and %d output ports" \
  [llength $macros] [llength $input_pins] [llength $output_pins] [llength $inputs] [llength $outputs]]
lappend lines ""
lappend lines "Timed paths at the ports and at the SRAM pins, worst of each"
lappend lines [format "%-36s %6s %10s  %s" "paths at" check "slack (ps)" "startpoint to endpoint"]
foreach {label found} $controls {
  foreach check {setup hold} {
    set worst {}
    foreach path $found {
      if {[lindex $path 0] eq $check && ($worst eq "" || [lindex $path 1] < [lindex $worst 1])} {
        set worst $path
      }
    }
    if {$worst ne ""} {
      lassign $worst check slack_ps from to
      lappend lines [format "%-36s %6s %+10.1f  %s to %s" $label $check $slack_ps $from $to]
    }
  }
}
lappend lines ""
lappend lines "Port paths through an SRAM pin, up to $path_limit of each search"
lappend lines [format "%-36s %6s %10s  %s" search check "slack (ps)" "startpoint to endpoint"]
set count 0
foreach {label found} $searches {
  if {[llength $found] == 0} {
    lappend lines [format "%-36s %6s %10s  %s" $label - - none]
  }
  foreach path $found {
    lassign $path check slack_ps from to
    lappend lines [format "%-36s %6s %+10.1f  %s to %s" $label $check $slack_ps $from $to]
    incr count
  }
}

set channel [open $::env(PORT_SRAM_REPORT).part w]
puts $channel [join $lines \n]
close $channel
file rename -force $::env(PORT_SRAM_REPORT).part $::env(PORT_SRAM_REPORT)
puts [join $lines \n]
if {$count > 0} {
  fail "$count port paths pass through an SRAM pin"
}
puts "port sram paths: PASS"
