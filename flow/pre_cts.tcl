# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, about M2's. The tree is routed on M5
# and above, at 19 ohm/um.
set_wire_rc -clock -layer M5
