# Synthesis joins the two rows of a small array whose rows are reached only
# by constant indexes into one row (fold_gap[0][23:0] for two rows of 12
# bits), where the sign-off RTL read keeps them apart (fold_gap[1][11:0]).
# This renames the second row's flip-flops in the netlist, in place, so that
# every register pairs by name. Only instance names change.
lassign $argv netlist

# array and bits in a row
set row_bits {fold_gap 12 scaled_pending 3 scaled_used 3 scaled_read 2 scaled_write 2}

set file [open $netlist r]
set text [read $file]
close $file

set renamed 0
set pattern {\\(g_node\[\d\]\.u_node\.)(\w+)\[0\]\[(\d+)\](\$\S*)}
set pieces {}
set start 0
foreach {whole prefix array bit suffix} [regexp -all -indices -inline $pattern $text] {
  set name [string range $text {*}$array]
  if {![dict exists $row_bits $name]} {
    continue
  }
  set bits [dict get $row_bits $name]
  set index [string range $text {*}$bit]
  if {$index < $bits} {
    continue
  }
  if {$index >= 2 * $bits} {
    error "register rows: [string range $text {*}$whole] lies beyond two rows of $bits bits"
  }
  lappend pieces [string range $text $start [expr {[lindex $whole 0] - 1}]]
  lappend pieces "\\[string range $text {*}$prefix]$name\[1\]\[[expr {$index - $bits}]\][string range $text {*}$suffix]"
  set start [expr {[lindex $whole 1] + 1}]
  incr renamed
}
lappend pieces [string range $text $start end]
set text [join $pieces ""]

# both rows must now be whole, and no name may be taken twice
set names [regexp -all -inline {\\g_node\[\d\]\.u_node\.\w+\[[01]\]\[\d+\]\$\S*} $text]
if {[llength $names] != [llength [lsort -unique $names]]} {
  error "register rows: a renamed flip-flop takes a name that is in use"
}

set file [open $netlist.rows w]
puts -nonewline $file $text
close $file
file rename -force $netlist.rows $netlist
puts "register rows: $renamed flip-flops renamed into second rows"
