set block [ord::get_db_block]
set ::bus_layer_plan {}

proc region_of {name} {
  set region [[ord::get_db_block] findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 950 "No region $name for the bus layer plan."
  }
  return $region
}

# Clock, reset and other wide nets are left to the router, so a net counts as
# part of a bus only with a small fanout.
proc bus_net {net} {
  return [expr {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] <= 64 &&
                [lsearch -exact [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] CLK] < 0}]
}

# nets that cross the edge of a station's fence
proc station_nets {region} {
  set members {}
  foreach inst [$region getRegionInsts] {
    dict set members $inst 1
  }
  set nets {}
  foreach inst [$region getRegionInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![bus_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        if {![dict exists $members [$other getInst]]} {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  return [dict keys $nets]
}

# pass-through
# The nets from the west station to the east station run on M6, with their
# jogs on M7. The bus may take at most three quarters of the M6 tracks over
# the height of its stations, less the tracks that hold the supply stacks.
set pass_nets {}
foreach inst [[region_of pass_station_east] getRegionInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend pass_nets [[[$inst findITerm D] getNet] getName]
  }
}
lappend ::bus_layer_plan [list $pass_nets M6-M7]
set band [lindex [[region_of pass_station_east] getBoundaries] 0]
set free_tracks 0
set index 0
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {
  if {$y >= [$band yMin] && $y <= [$band yMax] && $index % 16 != 8} {
    incr free_tracks
  }
  incr index
}
set share [expr {double([llength $pass_nets]) / $free_tracks}]
utl::info FLW 951 [format "%d pass-through nets on M6 take %.0f%% of its %d free tracks over the stations." \
  [llength $pass_nets] [expr {100 * $share}] $free_tracks]
if {$share > 0.75} {
  utl::error FLW 953 "The pass-through needs more than three quarters of the M6 tracks."
}

# buses through their stations
# The node input and gather lanes stay on M4 in the free band, the pivot
# request and broadcast use M4 to M6, and the return path takes M6 north of
# the pass-through.
set station_layers {
  {input_station|g_hop} M4-M5
  {request|broadcast} M4-M6
  {fold} M6-M7
}
foreach region [$block getRegions] {
  if {![string match station_* [$region getName]]} {
    continue
  }
  foreach {pattern layers} $station_layers {
    if {[regexp $pattern [$region getName]]} {
      set nets [station_nets $region]
      lappend ::bus_layer_plan [list $nets $layers]
      utl::info FLW 954 "[llength $nets] nets of [$region getName] on $layers."
      break
    }
  }
}

# A cell feeds the fold registers if it is one of them or drives one directly.
proc feeds_fold {inst} {
  if {[string match *fold* [$inst getName]]} {
    return 1
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[string match *fold* [[$load getInst] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# chain links and the return path between neighbouring nodes
# Synthesis leaves many of these nets without a module name, so they are found
# by the first placement: every other net of a few pins that spans more than
# half a node's width. Those that feed the fold registers form the return path.
set planned {}
foreach entry $::bus_layer_plan {
  foreach name [lindex $entry 0] {
    dict set planned $name 1
  }
}
set least_span [expr {round($::env(LINK_SPAN) * [$block getDbUnitsPerMicron])}]
set links {}
set returns {}
foreach net [$block getNets] {
  if {![bus_net $net] || [dict exists $planned [$net getName]] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set xs {}
  set fold 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend xs [lindex [$inst getLocation] 0]
    if {[$iterm isInputSignal]} {
      set fold [expr {$fold || [feeds_fold $inst]}]
    }
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $least_span} {
    continue
  }
  if {$fold} {
    lappend returns [$net getName]
  } else {
    lappend links [$net getName]
  }
}
lappend ::bus_layer_plan [list $links M4-M5] [list $returns M6-M7]
utl::info FLW 955 "[llength $links] chain-link nets on M4 and M5, [llength $returns] return-path nets on M6 and M7."

if {![info exists ::env(PNR_NET_LAYERS_TCL)] || ![file exists $::env(PNR_NET_LAYERS_TCL)]} {
  utl::error FLW 952 "No script applies the bus layer plan (PNR_NET_LAYERS_TCL)."
}
source $::env(PNR_NET_LAYERS_TCL)
