# CLOCK WIRES
# Clock nets are estimated on M5, whose resistance is well below the
# platform's default estimate, so the tree is not built for wires it won't get.
set_wire_rc -clock -layer M5
