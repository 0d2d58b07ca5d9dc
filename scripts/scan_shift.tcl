lassign $argv netlist chain_file output
if {$output eq ""} {
    error "usage: tclsh scan_shift.tcl NETLIST CHAIN_FILE CHAIN_HEX"
}
set max_length [expr {[info exists ::env(MAX_SCAN_CHAIN)] ? $::env(MAX_SCAN_CHAIN) : 800}]

# scan flip-flops and scan ports of the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> msb]} {
    error "scan shift: $netlist declares no scan_in bus"
}
set chain_count [expr {$msb + 1}]
set scan_flops {}
set spare_flops {}
set scan_input {}
set drivers {}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set name [string map {\\ {}} $name]
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [string trim [string map {\\ {}} $net]]
    }
    if {[string match SDFH* $master] && [string match spare_* $name]} {
        # Spare flip-flops have their inputs tied and stay out of the chains for later metal-only changes.
        lappend spare_flops $name
    } elseif {[string match SDFH* $master]} {
        dict set scan_flops $name 0
        dict set scan_input $name [dict get $pins SI]
        dict set drivers [dict get $pins QN] [list flop $name]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [dict exists $pins A] && [dict exists $pins Y]} {
        dict set drivers [dict get $pins Y] [list buffer [dict get $pins A]]
    }
}
unset text
if {[dict size $scan_flops] == 0} {
    error "scan shift: $netlist holds no scan flip-flops"
}

# chain order file
set channel [open $chain_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "chain\tclock\tposition\tinstance\tinverted"} {
    error "scan shift: $chain_file does not start with the expected header"
}
set chains {}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    lassign $fields chain clock position instance inverted
    if {[llength $fields] != 5 || ![string is digit -strict $chain] || $clock ni {clk hclk}
            || ![string is digit -strict $position] || $inverted ni {0 1}} {
        error "scan shift: $chain_file line $line_number cannot be read: $line"
    }
    dict lappend chains $chain [list $position $clock $instance $inverted]
}

# The scan input of each flip-flop is traced back through buffers and
# inverters to the flip-flop or port before it.
proc scan_source {net} {
    while {[dict exists $::drivers $net]} {
        lassign [dict get $::drivers $net] kind name
        if {$kind eq "flop"} {
            return $name
        }
        set net $name
    }
    return $net
}

# one chain for each scan port, each ending on its own port
set records {}
set flop_count 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chains $chain]} {
        error "scan shift: chain $chain is missing from $chain_file"
    }
    set rows [dict get $chains $chain]
    set expected_clock [expr {$chain == $chain_count - 1 ? "hclk" : "clk"}]
    set position 0
    foreach row $rows {
        lassign $row row_position clock instance inverted
        if {$row_position != $position} {
            error "scan shift: chain $chain has position $row_position where $position was expected"
        }
        if {$clock ne $expected_clock} {
            error "scan shift: chain $chain is recorded on $clock, not on $expected_clock"
        }
        if {$position < [llength $rows] - 1} {
            if {![dict exists $scan_flops $instance]} {
                error "scan shift: chain $chain position $position names $instance, which is no scan flip-flop of $netlist"
            }
            if {[dict get $scan_flops $instance]} {
                error "scan shift: $instance stands on two chains"
            }
            dict set scan_flops $instance 1
            set source [scan_source [dict get $scan_input $instance]]
            set expected [expr {$position == 0 ? "scan_in\[$chain\]" : $previous}]
            if {$source ne $expected} {
                error "scan shift: chain $chain position $position: $instance shifts from $source, not from $expected"
            }
            set previous $instance
        }
        incr position
    }
    lassign [lindex $rows end] length clock port inverted
    if {$port ne "scan_out\[$chain\]"} {
        error "scan shift: chain $chain ends on $port, not on scan_out\[$chain\]"
    }
    set source [scan_source $port]
    if {$source ne $previous} {
        error "scan shift: chain $chain: $port is driven from $source, not from $previous"
    }
    if {$length < 1 || $length > $max_length} {
        error "scan shift: chain $chain holds $length flip-flops, outside 1 to $max_length"
    }
    incr flop_count $length
    set longest [expr {max($longest, $length)}]
    lappend records [format "%01x%04x" $inverted $length]
}
if {[dict size $chains] != $chain_count} {
    error "scan shift: $chain_file has [dict size $chains] chains, the netlist $chain_count scan ports"
}
set missing [dict keys [dict filter $scan_flops value 0]]
if {[llength $missing] > 0} {
    error "scan shift: [llength $missing] scan flip-flops are on no chain, such as [lindex $missing 0]"
}

set channel [open $output w]
puts $channel [join $records \n]
close $channel
puts "scan shift: $chain_count chains, $flop_count flip-flops, longest $longest"
puts "scan shift: [llength $spare_flops] spare flip-flops left out, as they are tied and on no chain"
