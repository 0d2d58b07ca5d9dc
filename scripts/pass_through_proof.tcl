lassign $argv netlist cut_output
if {$netlist eq ""} {
    error "usage: tclsh pass_through_proof.tcl NETLIST ?CUT_NETLIST?"
}

set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all -line {//.*$} $text {} text

proc plain_name {name} {
    string trim [string map {\\ {}} $name]
}

# ports, bit by bit
if {![regexp {module\s+(\w+)\s*\(([^;]*)\)\s*;} $text -> top header_ports]} {
    error "pass-through: no module header in $netlist"
}
set port_bits {}
set output_ports {}
foreach {match direction msb lsb name} [regexp -all -inline {\m(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
    if {$direction eq "output"} {
        lappend output_ports $name
    }
    if {$msb eq ""} {
        dict set port_bits $name $direction
        continue
    }
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
        dict set port_bits "$name\[$bit\]" $direction
    }
}

# drivers of every net
# Outputs are known by pin name, which covers every kit cell and the SRAM macros.
set output_pins {Y QN Q CON SN GCLK H L rd_out}
set drivers {}
set masters {}
set pins {}
set statements {}
set declarations {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
        dict set drivers [plain_name $target] [list assign [plain_name $source]]
        dict set statements [plain_name $target] $statement
        continue
    }
    if {[regexp {^(input|output|wire)\M} $statement]} {
        lappend declarations $statement
        continue
    }
    if {[regexp {^(module|endmodule)\M} $statement] || $statement eq ""} {
        continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
        error "pass-through: cannot read the statement '[string range $statement 0 80]'"
    }
    set instance [plain_name $instance]
    dict set masters $instance $master
    dict set statements $instance $statement
    foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        set nets [lmap net [split [string trim $expression " {}"] ,] {plain_name $net}]
        dict set pins $instance $pin $nets
        if {$pin in $output_pins} {
            foreach net $nets {
                dict set drivers $net [list $instance $pin]
            }
        }
    }
}
unset text

# Trace a net back through buffers and inverters to the first flip-flop or port. The result is
# {kind name inversions cells}, where kind is port, flop or the master of the cell that stopped the trace.
proc trace_back {net} {
    global drivers masters pins port_bits
    set inversions 0
    set cells {}
    while {1} {
        if {[dict exists $port_bits $net] && [dict get $port_bits $net] eq "input"} {
            return [list port $net $inversions $cells]
        }
        if {![dict exists $drivers $net]} {
            return [list undriven $net $inversions $cells]
        }
        lassign [dict get $drivers $net] instance pin
        if {$instance eq "assign"} {
            set net $pin
            continue
        }
        set master [dict get $masters $instance]
        if {[regexp {^SDFH} $master] && $pin eq "QN"} {
            return [list flop $instance $inversions $cells]
        }
        # Timing repair also drives the scan enable's tree with the kit's clock inverters (CKINVDC).
        if {![regexp {^(BUF|HB|INV|CKINV)} $master] || ![dict exists $pins $instance A]} {
            return [list $master $instance $inversions $cells]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        lappend cells $instance
        set net [lindex [dict get $pins $instance A] 0]
    }
}

# a flip-flop's clock and scan enable come from their ports with even polarity
proc check_flop {flop} {
    global pins
    foreach {pin port} {CLK clk SE scan_en} {
        lassign [trace_back [lindex [dict get $pins $flop $pin] 0]] kind name inversions
        if {$kind ne "port" || $name ne $port || $inversions % 2} {
            return "$flop pin $pin comes from $kind $name with $inversions inversions, not from $port"
        }
    }
    return ""
}

# every bit of the bus out, back to the bus in
set faults {}
set bits 0
set flops {}
set cell_count 0
foreach field {data tag valid} {
    set names [lsort -dictionary [dict keys [dict filter $port_bits key "pass_out_$field*"]]]
    if {[llength $names] == 0} {
        error "pass-through: $netlist has no port pass_out_$field"
    }
    foreach output $names {
        incr bits
        set expected [string map {pass_out_ pass_in_} $output]
        set net $output
        set stages {}
        set parity 0
        set result ""
        for {set stage 0} {$stage < 3} {incr stage} {
            lassign [trace_back $net] kind name inversions cells
            incr cell_count [llength $cells]
            set parity [expr {$parity + $inversions}]
            if {$kind ne "flop"} {
                set result [list $kind $name]
                break
            }
            incr parity
            lappend stages $name
            set net [lindex [dict get $pins $name D] 0]
        }
        if {[llength $stages] > 2} {
            lappend faults "$output: more than two flip-flops, such as [lindex $stages 2]"
            continue
        }
        if {[llength $stages] != 2 || $result ne [list port $expected]} {
            lappend faults "$output: [llength $stages] flip-flops, then [join $result] where two and port $expected were expected"
            continue
        }
        if {$parity % 2} {
            lappend faults "$output: the path inverts"
        }
        foreach flop $stages {
            if {[dict exists $flops $flop]} {
                lappend faults "$output: $flop is shared with [dict get $flops $flop]"
            }
            dict set flops $flop $output
            set fault [check_flop $flop]
            if {$fault ne ""} {
                lappend faults "$output: $fault"
            }
        }
    }
}

# The equivalence check gets the cone of the bus out alone. The scan input of each flip-flop in it is moved
# to the free port scan_in[0], so that the cone stops there and a scan path that could reach the bus out
# with scan_en low still shows as a dependency on an input.
if {$cut_output ne ""} {
    set cone {}
    set visited {}
    set queue [dict keys [dict filter $port_bits key pass_out_*]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $visited $net] || [dict exists $port_bits $net] && [dict get $port_bits $net] eq "input"} {
            continue
        }
        dict set visited $net 1
        if {![dict exists $drivers $net]} {
            continue
        }
        lassign [dict get $drivers $net] instance pin
        if {$instance eq "assign"} {
            dict set cone $net 1
            lappend queue $pin
            continue
        }
        dict set cone $instance 1
        dict for {input nets} [dict get $pins $instance] {
            if {$input ni $output_pins && !($input eq "SI" && [string match SDFH* [dict get $masters $instance]])} {
                lappend queue {*}$nets
            }
        }
    }

    set channel [open $cut_output w]
    set kept {}
    foreach port [split $header_ports ,] {
        set port [string trim $port]
        if {$port ni $output_ports || [string match pass_out_* $port]} {
            lappend kept $port
        }
    }
    puts $channel "module $top ([join $kept {, }]);"
    foreach declaration $declarations {
        if {[regexp {^output((?:\s+\[\d+:\d+\])?\s+(\w+))$} $declaration -> rest name] && ![string match pass_out_* $name]} {
            set declaration "wire$rest"
        }
        puts $channel " $declaration;"
    }
    foreach name [dict keys $cone] {
        set statement [dict get $statements $name]
        if {[dict exists $masters $name] && [string match SDFH* [dict get $masters $name]]} {
            regsub {\.SI\s*\([^()]*\)} $statement {.SI(scan_in[0])} statement
        }
        puts $channel " $statement;"
    }
    puts $channel "endmodule"
    close $channel
    puts "pass-through: cone of the bus out written with [dict size $cone] cells to $cut_output"
}

puts "pass-through: $bits bits traced, [dict size $flops] flip-flops, $cell_count buffers and inverters on the paths"
if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
        puts "pass-through: $fault"
    }
    puts "pass-through: FAIL, [llength $faults] faults"
    exit 1
}
puts "pass-through: PASS, each bit of the bus out is the bus in through exactly two flip-flops on clk"
