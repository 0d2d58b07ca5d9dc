# The platform estimates clock wires at about three times the resistance of
# M5, where the trunks run, so the tree would be sized for longer delays.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on their bank gates. Each gate drives one SRAM and
# is balanced as a sink of the register tree, so the macros get no tree of
# their own.
