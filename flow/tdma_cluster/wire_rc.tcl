# Signal wires estimated at M5
# The platform's mean of 32 ohm/um put about 2,300 repeaters and repair
# buffers into the lower spine channel, each of which holds a bus wire to the
# channel's own vertical tracks. Long spine wires are routed on M5 to M7.
set_wire_rc -signal -layer M5
