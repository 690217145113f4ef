source $::env(PLATFORM_DIR)/setRC.tcl

# The tiles block M1 to M6, so the buses across them can only run on M7, and the strips' long
# wires run on M4 to M7. With the platform's signal value (M2 and M3) repair buffered those buses
# every few tens of um, and the buffers could only stand in the channels between the tiles, which
# then overflowed. Signal wires are estimated as M4 and M6 across and M5 and M7 upright instead.
set_wire_rc -signal -h_resistance 0.0161 -h_capacitance 0.1828 -v_resistance 0.0159 -v_capacitance 0.1593
