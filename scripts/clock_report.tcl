# inputs
set missing {}
foreach name {CLOCK_ODB CLOCK_SDC CORNERS CLOCK_INSERTION_LIMIT_PS CLOCK_SKEW_LIMIT_PS CLOCK_EDGE_OFFSET_LIMIT_PS
              HCLK_SKEW_LIMIT_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[info exists ::env(CORNERS)]} {
  foreach corner $::env(CORNERS) {
    set name CLOCK_SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      lappend missing $name
    } elseif {![file readable $::env($name)]} {
      lappend missing "$name $::env($name)"
    }
  }
}
foreach name {CLOCK_ODB CLOCK_SDC} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    lappend missing "$name $::env($name)"
  }
}
if {[llength $missing] > 0} {
  puts "clock report: FAIL (missing input: [join $missing {, }])"
  exit 1
}
set corners $::env(CORNERS)

# libraries, layout and parasitics
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CLOCK_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(CLOCK_SPEF_[string toupper $corner])
}

# The port budgets count from the mean arrival after the tree, so the
# constraints are read as the flow reads them after clock tree synthesis.
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set failures {}
proc figure {name value unit} {
  puts [format "figure %s %.1f %s" $name $value $unit]
}

proc summary {values} {
  if {[llength $values] == 0} {
    return {}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean [llength $values]]
}

# register clock pins
# Each arrival is taken midway between the early and the late arrival, where
# the equal early and late derates cancel.
set block [ord::get_db_block]
set unit_ps [expr {1.0 / [sta::time_sta_ui 1e-12]}]
set arrivals {}
set srams {}
set flops {}
set unread {}
foreach clock_name {clk hclk} {
  set clock [lindex [get_clocks $clock_name] 0]
  set rise [lindex [$clock waveform] 0]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate]} {
      continue
    }
    set pin_name [get_full_name $pin]
    foreach corner $corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend unread "$pin_name at $corner"
        continue
      }
      dict set arrivals $pin_name $corner [expr {(($early + $late) / 2.0 - $rise) * $unit_ps}]
    }
    if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
      dict lappend srams $clock_name $pin_name
    } else {
      dict lappend flops $clock_name $pin_name
      dict set register_clock [get_full_name $inst] $pin_name
      dict set pin_clock $pin_name $clock_name
    }
  }
}
if {[llength $unread] > 0} {
  lappend failures "[llength $unread] clock pins without an arrival, such as [lindex $unread 0]"
}

# port registers
# A port register takes its D input from an input port, or drives an output
# port, through buffers and inverters only. The side of the port is read from
# its pin on the die. Clock and scan ports are left out, because the scan ports
# are timed in shift mode only.
set die [$block getDieArea]

proc port_side {name} {
  set box [[$::block findBTerm $name] getBBox]
  if {[$box xMin] == [$::die xMin]} {
    return west
  } elseif {[$box xMax] == [$::die xMax]} {
    return east
  } elseif {[$box yMax] == [$::die yMax]} {
    return north
  } elseif {[$box yMin] == [$::die yMin]} {
    return south
  }
  return inside
}

proc repeater {inst} {
  expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}
}

proc registers_from_input {port} {
  set found {}
  set pending [list [get_nets -of_objects $port]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      if {[repeater $inst]} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend pending [get_nets -of_objects $output]
        }
      } elseif {[get_property $pin name] eq "D" && [dict exists $::register_clock [get_full_name $inst]]} {
        lappend found [get_full_name $inst]
      }
    }
  }
  return $found
}

proc register_to_output {port} {
  set net [get_nets -of_objects $port]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] instance]
    if {[dict exists $::register_clock [get_full_name $inst]]} {
      return [list [get_full_name $inst]]
    }
    if {![repeater $inst]} {
      return {}
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
  }
  return {}
}

set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk hclk} || [string match scan_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set registers [registers_from_input $port]
  } else {
    set registers [register_to_output $port]
  }
  set side [port_side $name]
  foreach register $registers {
    dict set port_registers [dict get $register_clock $register] $side
  }
}

# figures and limits
foreach clock_name {clk hclk} {
  foreach corner $corners {
    set prefix clock_${clock_name}_$corner
    set values {}
    foreach pin [dict get $flops $clock_name] {
      if {[dict exists $arrivals $pin $corner]} {
        lappend values [dict get $arrivals $pin $corner]
      }
    }
    lassign [summary $values] minimum maximum mean count
    if {$count eq ""} {
      lappend failures "no $clock_name registers timed at $corner"
      continue
    }
    puts "registers $clock_name $corner: $count flip-flops"
    figure ${prefix}_register_min $minimum ps
    figure ${prefix}_register_max $maximum ps
    figure ${prefix}_register_mean $mean ps
    set skew [expr {$maximum - $minimum}]
    figure ${prefix}_register_skew $skew ps

    if {$clock_name eq "clk" && $corner eq "slow"} {
      if {$maximum > $::env(CLOCK_INSERTION_LIMIT_PS)} {
        lappend failures [format "clk insertion delay %.1f ps at %s over %s ps" $maximum $corner \
          $::env(CLOCK_INSERTION_LIMIT_PS)]
      }
      if {$skew > $::env(CLOCK_SKEW_LIMIT_PS)} {
        lappend failures [format "clk skew %.1f ps at %s over %s ps" $skew $corner $::env(CLOCK_SKEW_LIMIT_PS)]
      }
    }
    if {$clock_name eq "hclk" && $skew > $::env(HCLK_SKEW_LIMIT_PS)} {
      lappend failures [format "hclk skew %.1f ps at %s over %s ps" $skew $corner $::env(HCLK_SKEW_LIMIT_PS)]
    }

    # SRAM clock pins
    set values {}
    if {[dict exists $srams $clock_name]} {
      foreach pin [lsort [dict get $srams $clock_name]] {
        if {[dict exists $arrivals $pin $corner]} {
          set arrival [dict get $arrivals $pin $corner]
          lappend values $arrival
          puts [format "sram %s %s %.1f ps" $pin $corner $arrival]
        }
      }
    }
    lassign [summary $values] minimum maximum mean count
    if {$count ne ""} {
      figure ${prefix}_sram_min $minimum ps
      figure ${prefix}_sram_max $maximum ps
      figure ${prefix}_sram_mean $mean ps
    }

    # port registers by edge
    set side_means {}
    foreach side {west east north south} {
      set values {}
      dict for {pin pin_side} $port_registers {
        if {$pin_side eq $side && [dict get $pin_clock $pin] eq $clock_name && [dict exists $arrivals $pin $corner]} {
          lappend values [dict get $arrivals $pin $corner]
        }
      }
      lassign [summary $values] minimum maximum mean count
      if {$count eq ""} {
        continue
      }
      puts "registers $clock_name $corner: $count port registers on the $side edge"
      figure ${prefix}_port_${side}_min $minimum ps
      figure ${prefix}_port_${side}_max $maximum ps
      figure ${prefix}_port_${side}_mean $mean ps
      figure ${prefix}_port_${side}_spread [expr {$maximum - $minimum}] ps
      dict set side_means $side $mean
    }
    if {$clock_name eq "clk"} {
      if {![dict exists $side_means west] || ![dict exists $side_means east]} {
        lappend failures "clk port registers missing on the west or east edge at $corner"
        continue
      }
      set offset [expr {abs([dict get $side_means west] - [dict get $side_means east])}]
      figure ${prefix}_port_west_east_offset $offset ps
      if {$offset > $::env(CLOCK_EDGE_OFFSET_LIMIT_PS)} {
        lappend failures [format "clk west and east port registers %.1f ps apart at %s, over %s ps" $offset $corner \
          $::env(CLOCK_EDGE_OFFSET_LIMIT_PS)]
      }
    }
  }
}

if {[llength $failures] > 0} {
  puts "clock report: FAIL ([join $failures {; }])"
  exit 1
}
puts "clock report: PASS"
