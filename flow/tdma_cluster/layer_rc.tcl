# M8 wires for the estimates after global routing
# The platform gives M8 no resistance or capacitance. It takes M7's values,
# which the wider M8 can only better.
set_layer_rc -layer M8 -resistance 1.25311E-02 -capacitance 1.47030E-01
