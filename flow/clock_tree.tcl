# The platform estimates clock wires at about three times the resistance of
# M5, where the trunks run, so the tree would be sized for longer delays.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on their bank gates. Each gate drives one SRAM and
# is balanced as a sink of the register tree, so the macros get no tree of
# their own.

# The station fences have served placement. Repair cells join no fence, so
# hold cells for the station registers could only stand outside the columns,
# and the repair found no room for them. The fences go before the tree.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
