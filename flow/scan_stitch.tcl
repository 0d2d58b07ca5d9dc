set db [ord::get_db]
set block [ord::get_db_block]
set max_chain_length [expr {[info exists ::env(MAX_SCAN_CHAIN)] ? $::env(MAX_SCAN_CHAIN) : 800}]

# one chain on the fabric clock, the other scan ports on the core clock
set port_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$port_count < 2} {
    error "scan stitch: found $port_count scan inputs, one for each clock at least is needed"
}
set chain_plan [list clk [expr {$port_count - 1}] hclk 1]

# clock root behind buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# flip-flop that drives a net through buffers and inverters alone
proc scan_source_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# scan flip-flops by clock domain
set domains {}
set domain_of {}
set gate_members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    # spare flip-flops stay out of the chains, with their inputs tied
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "scan stitch: [$inst getName] is not placed, so the chains need a global placement first"
    }
    set clock [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_plan $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gate [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $clock [list $inst $x $y [$inst getName] $gate]
    dict set domain_of $inst $clock
    dict lappend gate_members $gate [list $x $y]
}

# A link between flip-flops behind different clock gates sees the skew between their branches, which cost
# a hold buffer on most such links. Chains therefore take the flip-flops of one gate in a row, placed in
# the chain by the centre of the group. Groups that spread over more than 60 um, such as the flip-flops on
# the root clock, keep the order by location, because a chain through them would cross the die.
set group_spread [expr {60 * [$block getDbUnitsPerMicron]}]
set gate_centre {}
dict for {gate points} $gate_members {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    if {$east - $west + $north - $south <= $group_spread} {
        dict set gate_centre $gate [list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]]
    }
}

# A synchronizer's first stage takes its data from another domain's flip-flop. It must never end a chain,
# because the scan output port would then load it beside the second stage.
set first_stages {}
dict for {inst clock} $domain_of {
    set source [scan_source_flop [[$inst findITerm D] getNet]]
    if {$source ne "" && [scan_clock_root [$source findITerm CLK]] ne $clock} {
        dict set first_stages $inst 1
    }
}

# The flip-flops of a domain are cut into strips of equal count from west to east. Each chain runs down its
# strip from the north edge, where the scan ports are, in bands that alternate direction.
set dbu [$block getDbUnitsPerMicron]
set chains {}
dict for {clock count} $chain_plan {
    if {![dict exists $domains $clock]} {
        error "scan stitch: no scan flip-flops on clock $clock"
    }
    set flops {}
    foreach member [dict get $domains $clock] {
        lassign $member inst x y name gate
        if {[dict exists $gate_centre $gate]} {
            lassign [dict get $gate_centre $gate] x y
        }
        lappend flops [list {*}$member $x $y]
    }
    set flops [lsort -integer -index 5 [lsort -index 4 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $flops]]]]]
    set total [llength $flops]
    set start 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set length [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
        if {$length > $max_chain_length} {
            error "scan stitch: $total flip-flops on $clock need chains of $length, over $max_chain_length"
        }
        set members [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        set xs [lmap member $members {lindex $member 1}]
        set ys [lmap member $members {lindex $member 2}]
        set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
        set top [tcl::mathfunc::max {*}$ys]
        set height [expr {max($top - [tcl::mathfunc::min {*}$ys], $dbu)}]
        set band [expr {max(sqrt(3.0 * $width * $height / $length), $dbu)}]
        set ordered {}
        foreach member $members {
            lassign $member inst x y name gate centre_x centre_y
            set group_row [expr {int(($top - $centre_y) / $band)}]
            set group_along [expr {$group_row % 2 ? -$centre_x : $centre_x}]
            set row [expr {int(($top - $y) / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst $group_row $group_along $gate $row $along]
        }
        set ordered [lsort -integer -index 4 [lsort -integer -index 5 $ordered]]
        set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $ordered]]]
        set ordered [lmap entry $ordered {lindex $entry 0}]

        set last [expr {[llength $ordered] - 1}]
        for {set swap $last} {$swap >= 0 && [dict exists $first_stages [lindex $ordered $swap]]} {incr swap -1} {}
        if {$swap < 0} {
            error "scan stitch: a chain on $clock holds only synchronizer first stages"
        }
        set tail [lindex $ordered $last]
        lset ordered $last [lindex $ordered $swap]
        lset ordered $swap $tail
        lappend chains [list $clock $ordered]
    }
}

# stitch
# ASAP7's scan flip-flop has only QN, so every link inverts. A flip-flop at position k holds the scan input
# inverted k times, and the scan output gives it inverted once more than the last flip-flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tie_net [$block findNet scan_tie_low]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.tsv"}]
set record [open $chain_file w]
puts $record "chain\tclock\tposition\tinstance\tinverted"
set index 0
foreach chain $chains {
    lassign $chain clock ordered
    set scan_input [$block findBTerm "scan_in\[$index\]"]
    set scan_output [$block findBTerm "scan_out\[$index\]"]
    if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
        error "scan stitch: no scan port for chain $index"
    }

    set previous [$scan_input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_input connect $previous
    }
    set position 0
    foreach inst $ordered {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set shift_out [$inst findITerm QN]
        set previous [$shift_out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${index}_$position"]
            $shift_out connect $previous
        }
        puts $record "$index\t$clock\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]"
        incr position
    }

    # the port's tie goes, and a buffer beside the last flip-flop drives it
    set port_net [$scan_output getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_output connect $port_net
    }
    set tied $port_net
    while {$tied ne "NULL"} {
        set upstream "NULL"
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                error "scan stitch: [$scan_output getName] is driven by [$driver getName], not by a tie"
            }
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set upstream [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
        if {$tied ne $port_net} {
            odb::dbNet_destroy $tied
        }
        set tied $upstream
        if {$tied ne "NULL" && [llength [$tied getITerms]] > 1} {
            break
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED
    puts $record "$index\t$clock\t$position\tscan_out\[$index\]\t[expr {$position % 2}]"

    puts "scan stitch: chain $index on $clock, [llength $ordered] flip-flops"
    incr index
}
close $record

# the shared tie goes once every scan input is on a chain
if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} {
        error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
    }
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}
