# clock wires are estimated on M5, whose resistance is well under the kit's default clock estimate
set_wire_rc -clock -layer M5
