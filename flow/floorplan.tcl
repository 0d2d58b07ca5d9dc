set scan_swap [file join [file dirname [info script]] scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
}

# utilization against the plan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 920 [format "Utilization %.1f%% (cells and macros %.0f um2, core %.0f um2), planned %s%%." \
  [expr {100 * $cell_area / $core_area}] $cell_area $core_area $::env(TARGET_UTILIZATION)]
