# Synthesis joins the two rows of a small array whose rows are reached only
# by constant indexes into one row (fold_gap[0][23:0] for two rows of 12
# bits), where the sign-off RTL read keeps them apart (fold_gap[1][11:0]).
# This renames the second row's flip-flops in the netlist, in place, so that
# every register pairs by name. Only instance names change. The register
# records beside the synthesis stages get the same names, because the
# equivalence proof finds the flip-flops of the netlist by them.
lassign $argv netlist stages

# array and bits in a row
set row_bits {fold_gap 12 scaled_pending 3 scaled_used 3 scaled_read 2 scaled_write 2}

# Renames in a file, where names stand escaped (netlist) or plain (records),
# and returns how many.
proc rename_rows {path escape} {
  set file [open $path r]
  set text [read $file]
  close $file

  set pattern {(g_node\[\d\]\.u_node\.)(\w+)\[0\]\[(\d+)\](\$\S*)}
  if {$escape} {
    set pattern "\\\\$pattern"
  }
  set pieces {}
  set start 0
  set renamed 0
  foreach {whole prefix array bit suffix} [regexp -all -indices -inline $pattern $text] {
    set name [string range $text {*}$array]
    if {![dict exists $::row_bits $name]} {
      continue
    }
    set bits [dict get $::row_bits $name]
    set index [string range $text {*}$bit]
    if {$index < $bits} {
      continue
    }
    if {$index >= 2 * $bits} {
      error "register rows: [string range $text {*}$whole] in $path lies beyond two rows of $bits bits"
    }
    lappend pieces [string range $text $start [expr {[lindex $whole 0] - 1}]]
    lappend pieces "[expr {$escape ? "\\" : ""}][string range $text {*}$prefix]$name\[1\]\[[expr {$index - $bits}]\][string range $text {*}$suffix]"
    set start [expr {[lindex $whole 1] + 1}]
    incr renamed
  }
  lappend pieces [string range $text $start end]
  set text [join $pieces ""]

  # no name may be taken twice
  if {$escape} {
    set names [regexp -all -inline {\\g_node\[\d\]\.u_node\.\w+\[[01]\]\[\d+\]\$\S*} $text]
    if {[llength $names] != [llength [lsort -unique $names]]} {
      error "register rows: a renamed flip-flop in $path takes a name that is in use"
    }
  }

  set file [open $path.rows w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.rows $path
  return $renamed
}

set renamed [rename_rows $netlist 1]
foreach record {named.tsv ladder.txt} {
  set path [file join $stages $record]
  if {![file exists $path]} {
    error "register rows: no register record $path"
  }
  set in_record [rename_rows $path 0]
  if {$in_record != $renamed} {
    error "register rows: $in_record flip-flops renamed in $path, $renamed in the netlist"
  }
}
puts "register rows: $renamed flip-flops renamed into second rows"
