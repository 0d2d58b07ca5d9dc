set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# shared tie for the scan inputs
# Every scan input is held low until the chains are stitched after the first global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# replace each plain flip-flop by its scan twin
# The masters differ in pin count, so the instance is rebuilt under its own name and keeps its nets.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

# clock gates that synthesis inferred
# Their test enable comes tied low, which would stop the clock of their registers in shift mode.
set gates_opened 0
set released {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tied [$test_enable getNet]
    if {$tied ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_opened
        if {$tied ne "NULL"} {
            lappend released $tied
        }
    }
}
puts "scan swap: $gates_opened clock gates given scan_en as test enable"

# ties left without a load
# Synthesis gives each inferred gate a tie of its own, which would stay in the layout unused.
set ties_removed 0
foreach net [lsort -unique $released] {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
            error "scan swap: [$net getName] has no load, but is driven by [$driver getName], not a tie"
        }
        odb::dbInst_destroy $driver
        incr ties_removed
    }
    odb::dbNet_destroy $net
}
puts "scan swap: $ties_removed ties without a load removed"

# only the reset synchronizer stays out of the chains
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend unscanned "[$inst getName] ($master)"
    }
}
puts "scan swap: $swapped flip-flops replaced, [llength $unscanned] left out of scan"
foreach entry $unscanned {
    puts "  left out: $entry"
}
if {[llength $unscanned] != 2 || [llength [lsearch -all -not $unscanned *DFFASRHQN*]] > 0} {
    error "scan swap: only the reset synchronizer's two flip-flops may stay out of scan"
}
