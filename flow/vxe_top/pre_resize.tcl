# Long wires get repeaters before sizing
# The scan inputs from the south edge and the record wires between stations
# run up to 190 um. Placement's wire estimate (32 ohm/um, no coupling) saw
# them within the slew limit, while routed on M2 to M4 with their neighbours
# they reached 330 ps (closure top R8). At 100 um a wire alone stays near
# 130 ps on M2, which leaves the rest of the limit to its driver.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(VXE_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -verbose
