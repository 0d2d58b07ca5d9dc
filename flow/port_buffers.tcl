# The port buffers of the pass-through join the fence of the station that they
# serve. Outside it, each bit left its column towards the core and came back,
# and global routing overflowed at both edges.
set block [ord::get_db_block]
set joined 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match pass_* [$bterm getName]]} {
    continue
  }
  incr ports
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getRegion] ne "NULL" || ![[$inst getMaster] isCoreAutoPlaceable]} {
      continue
    }
    set region NULL
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [$other getNet] eq [$bterm getNet] || [$other getSigType] ne "SIGNAL"} {
        continue
      }
      foreach neighbour [[$other getNet] getITerms] {
        if {[[$neighbour getInst] getRegion] ne "NULL"} {
          set region [[$neighbour getInst] getRegion]
        }
      }
    }
    if {$region ne "NULL"} {
      $region addInst $inst
      incr joined
    }
  }
}
if {$joined != $ports} {
  utl::error FLW 960 "$joined port buffers joined a station for $ports pass-through ports."
}
utl::info FLW 961 "$joined port buffers of the pass-through joined their stations."
