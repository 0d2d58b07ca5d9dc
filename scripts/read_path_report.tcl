package require json

# inputs
set missing {}
foreach name {READ_PATH_LIBS READ_PATH_NETLIST READ_PATH_SPEF READ_PATH_SDC READ_PATH_SIGNOFF_REPORT READ_PATH_FIGURE
              READ_PATH_TOLERANCE_PS READ_PATH_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
foreach name {READ_PATH_NETLIST READ_PATH_SPEF READ_PATH_SDC READ_PATH_SIGNOFF_REPORT} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file readable $::env($name)]} {
    lappend missing "$name $::env($name)"
  }
}
if {[info exists ::env(READ_PATH_LIBS)]} {
  foreach library $::env(READ_PATH_LIBS) {
    if {![file readable $library]} {
      lappend missing "library $library"
    }
  }
}
if {[info exists ::env(READ_PATH_REPORT)] && $::env(READ_PATH_REPORT) ne ""} {
  file delete $::env(READ_PATH_REPORT)
}
if {[llength $missing] > 0} {
  puts "read path report: FAIL (missing input: [join $missing {, }])"
  exit 1
}

proc fail {message} {
  puts "read path report: FAIL ($message)"
  exit 1
}

# sign-off figure to reproduce
set channel [open $::env(READ_PATH_SIGNOFF_REPORT)]
set signoff [json::json2dict [read $channel]]
close $channel
if {![dict exists $signoff figures $::env(READ_PATH_FIGURE)]} {
  fail "no figure $::env(READ_PATH_FIGURE) in $::env(READ_PATH_SIGNOFF_REPORT)"
}
set signoff_slack_ps [expr {[dict get $signoff figures $::env(READ_PATH_FIGURE)] * 1000.0}]

# libraries and netlist
suppress_msg 1212
foreach library $::env(READ_PATH_LIBS) {
  read_liberty $library
}
read_verilog $::env(READ_PATH_NETLIST)
link_design ruhr_det

# SRAM banks by node
# Vector and forward banks share one macro, so the bank is read from the instance name.
set bank_masters {gram fakeram_256x64 factor fakeram7_128x64 vector fakeram7_256x32 forward fakeram7_256x32}
set bank_labels {gram Gram factor factor vector vector forward forward}
set banks {}
foreach macro [get_cells -quiet *.u_banks.u_*.u_ram] {
  set name [get_full_name $macro]
  if {![regexp {^g_node\[(\d+)\]\.u_node\.u_banks\.u_([a-z]+)\.u_ram$} $name -> node bank]
      || ![dict exists $bank_masters $bank]} {
    fail "bank macro $name outside the node and bank pattern"
  }
  set master [get_property $macro ref_name]
  if {$master ne [dict get $bank_masters $bank]} {
    fail "$name is a $master, not a [dict get $bank_masters $bank]"
  }
  dict set banks $bank $node $macro
}
set nodes {}
dict for {bank master} $bank_masters {
  if {![dict exists $banks $bank]} {
    fail "no $bank bank ($master) in the netlist"
  }
  set bank_nodes [lsort -integer [dict keys [dict get $banks $bank]]]
  if {$nodes eq ""} {
    set nodes $bank_nodes
  } elseif {$bank_nodes ne $nodes} {
    fail "$bank banks in nodes $bank_nodes, gram banks in nodes $nodes"
  }
}
set macro_names {}
dict for {bank by_node} $banks {
  dict for {node macro} $by_node {
    dict set macro_names [get_full_name $macro] 1
  }
}

# pivot loop register groups
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc matching {pattern} {
  dict values [dict filter $::registers script {name cell} { regexp $pattern $name }]
}

proc group {key label pattern} {
  set cells [matching $pattern]
  if {[llength $cells] == 0} {
    fail "no register of the $label matches $pattern"
  }
  dict set ::groups $key label $label
  dict set ::groups $key cells $cells
}

set groups {}
foreach node $nodes {
  group accumulation_$node "node $node accumulation" [format {^g_node\[%d\]\.u_node\.u_cmac\.result} $node]
  group capture_$node "node $node capture" [format {^g_node\[%d\]\.u_node\.(captured_|pivot_known|pivot_id)} $node]
  group reciprocal_$node "node $node reciprocal" [format {^g_node\[%d\]\.u_node\.reciprocal\[} $node]
}
group request_station "request station" {^u_request_station\.}
group head_request "head request" {^u_pivot_unit\.request_(valid|data)_q}
group broadcast "broadcast register" {^u_pivot_unit\.broadcast_}
group broadcast_station "broadcast station" {^u_broadcast_station\.}

# The stages of the reciprocal square root unit are counted by the suffix of their registers, and the
# output register joins the last one.
set rsqrt_stage {^u_pivot_unit\.u_rsqrt\.[a-z_]+_%d[[$]}
set rsqrt_stages 0
while {[llength [matching [format $rsqrt_stage [expr {$rsqrt_stages + 1}]]]] > 0} {
  incr rsqrt_stages
}
if {$rsqrt_stages == 0} {
  fail "no stage register of the reciprocal square root unit"
}
for {set stage 1} {$stage < $rsqrt_stages} {incr stage} {
  group rsqrt_$stage "rsqrt stage $stage" [format $rsqrt_stage $stage]
}
group rsqrt_$rsqrt_stages "rsqrt stage $rsqrt_stages" \
  "[format $rsqrt_stage $rsqrt_stages]|^u_pivot_unit\\.u_rsqrt\\.reciprocal\\\["

# candidate stages, in the order of the loop
set edges {}
foreach node $nodes {
  lappend edges [list accumulation_$node request_station] [list accumulation_$node head_request]
}
lappend edges {request_station head_request} {head_request rsqrt_1}
for {set stage 1} {$stage < $rsqrt_stages} {incr stage} {
  lappend edges [list rsqrt_$stage rsqrt_[expr {$stage + 1}]]
}
lappend edges [list rsqrt_$rsqrt_stages broadcast] {broadcast broadcast_station}
foreach node $nodes {
  lappend edges [list broadcast capture_$node] [list broadcast_station capture_$node]
}
foreach node $nodes {
  lappend edges [list capture_$node reciprocal_$node]
}

# parasitics and constraints
# The constraints place the port budgets at the mean clock arrival of the built tree, so the parasitics
# are read first.
read_spef $::env(READ_PATH_SPEF)
set ::clock_tree_built 1
source $::env(READ_PATH_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# reproduction of the sign-off figure
set worst_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
if {abs($worst_ps - $signoff_slack_ps) > $::env(READ_PATH_TOLERANCE_PS)} {
  fail [format "worst setup slack %+.1f ps, sign-off run %+.1f ps, more than %s ps apart" $worst_ps \
    $signoff_slack_ps $::env(READ_PATH_TOLERANCE_PS)]
}

# worst path: {slack_ps endpoint_register through_sram}, or empty without a path
proc worst {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set found {}
  foreach end $ends {
    set slack_ps [expr {[$end slack] * 1e12}]
    if {$found ne "" && $slack_ps >= [lindex $found 0]} {
      continue
    }
    set sram no
    foreach point [get_property $end points] {
      if {[dict exists $::macro_names [get_full_name [[get_property $point pin] instance]]]} {
        set sram yes
      }
    }
    set found [list $slack_ps [get_full_name [[$end pin] instance]] $sram]
  }
  return $found
}

# SRAM read paths
set sram_rows {}
foreach bank {gram factor vector forward} {
  foreach node $nodes {
    set macro [dict get $banks $bank $node]
    set clock_pin [get_pins -of_objects $macro -filter is_clock]
    set read_pins [get_pins -of_objects $macro -filter "direction == output"]
    if {[llength $clock_pin] != 1 || [llength $read_pins] == 0} {
      fail "[get_full_name $macro] has [llength $clock_pin] clock pins and [llength $read_pins] read data pins"
    }
    set path [worst -from $clock_pin -through $read_pins -to [all_registers -data_pins]]
    if {$path eq ""} {
      fail "no timed read path from [get_full_name $macro]"
    }
    lassign $path slack_ps endpoint sram
    lappend sram_rows [list [dict get $bank_labels $bank] [get_property $macro ref_name] $node $endpoint $slack_ps $sram]
  }
}

# pivot loop stages
set stages {}
foreach edge $edges {
  lassign $edge from to
  set path [worst -from [dict get $groups $from cells] -to [dict get $groups $to cells]]
  if {$path ne ""} {
    dict set stages $edge $path
  }
}
for {set stage 1} {$stage <= $rsqrt_stages} {incr stage} {
  set edge [list [expr {$stage == 1 ? "head_request" : "rsqrt_[expr {$stage - 1}]"}] rsqrt_$stage]
  if {![dict exists $stages $edge]} {
    fail "no path from the [dict get $groups [lindex $edge 0] label] to the [dict get $groups rsqrt_$stage label]"
  }
}
if {![dict exists $stages [list rsqrt_$rsqrt_stages broadcast]]} {
  fail "no path from the last rsqrt stage to the broadcast register"
}

# cycles from the last accumulation, on the longest route to each group
set depth {}
foreach node $nodes {
  dict set depth accumulation_$node 0
}
foreach edge [dict keys $stages] {
  lassign $edge from to
  if {[dict exists $depth $from]} {
    set reached [expr {[dict get $depth $from] + 1}]
    if {![dict exists $depth $to] || $reached > [dict get $depth $to]} {
      dict set depth $to $reached
    }
  }
}
foreach node $nodes {
  foreach key [list head_request capture_$node reciprocal_$node] {
    if {![dict exists $depth $key]} {
      fail "the [dict get $groups $key label] lies on no route from an accumulation"
    }
  }
}
foreach key {request_station broadcast_station} {
  if {![dict exists $depth $key]} {
    fail "the [dict get $groups $key label] lies on no route of the pivot loop"
  }
}
set reciprocal_cycles 0
set capture_cycles 0
foreach node $nodes {
  set capture_cycles [expr {max($capture_cycles, [dict get $depth capture_$node])}]
  set reciprocal_cycles [expr {max($reciprocal_cycles, [dict get $depth reciprocal_$node])}]
}

# report
set lines {}
lappend lines "Read paths and pivot loop, setup at SS in mode func"
lappend lines ""
lappend lines "netlist      $::env(READ_PATH_NETLIST)"
lappend lines "parasitics   $::env(READ_PATH_SPEF)"
lappend lines "constraints  $::env(READ_PATH_SDC)"
lappend lines "sign-off     $::env(READ_PATH_SIGNOFF_REPORT), verdict [dict get $signoff verdict]"
lappend lines [format "worst setup slack %+.1f ps, sign-off run %+.1f ps (%s)" $worst_ps $signoff_slack_ps \
  $::env(READ_PATH_FIGURE)]
lappend lines ""
lappend lines "SRAM read paths, macro clock pin to register"
lappend lines [format "%-8s %-16s %-5s %-56s %10s %s" bank macro node "endpoint register" "slack (ps)" "sram view"]
foreach row $sram_rows {
  lassign $row bank master node endpoint slack_ps sram
  lappend lines [format "%-8s %-16s %-5s %-56s %+10.1f %s" $bank $master $node $endpoint $slack_ps $sram]
}
lappend lines ""
lappend lines "Pivot loop stages, cycle on the longest route from the last accumulation"
lappend lines [format "%-5s %-52s %-56s %10s %s" cycle stage "endpoint register" "slack (ps)" "sram view"]
set rows {}
dict for {edge path} $stages {
  lassign $edge from to
  set stage "[dict get $groups $from label] to [dict get $groups $to label]"
  lappend rows [list [expr {[dict get $depth $from] + 1}] $stage {*}$path]
}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row cycle stage slack_ps endpoint sram
  lappend lines [format "%-5s %-52s %-56s %+10.1f %s" $cycle $stage $endpoint $slack_ps $sram]
}
lappend lines ""
lappend lines "Capture and pivot registers are loaded at most $capture_cycles cycles, and reciprocal registers at most\
  $reciprocal_cycles cycles, after the last accumulation."
lappend lines "Paths marked in the column sram view pass through a typical-only SRAM view, and their slack is an estimate."

set channel [open $::env(READ_PATH_REPORT).part w]
puts $channel [join $lines \n]
close $channel
file rename -force $::env(READ_PATH_REPORT).part $::env(READ_PATH_REPORT)
puts [join $lines \n]
puts "read path report: done"
