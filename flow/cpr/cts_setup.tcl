# The tree is estimated on M5, where it will be routed, because the platform's clock wire value
# is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
