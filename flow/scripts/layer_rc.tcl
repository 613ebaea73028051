# Wire resistance and capacitance fitted to extraction

# Fit each routing layer to the extracted wires
# rc_fit.py fitted these to run R10's final DEF and SPEF (21,118 signal nets
# over 5 um). The platform puts M2 at 46 ohm/um where this design's M2 wires
# extract at 31. The flow does not use them: with them, global route read
# some setup paths up to 42 ps more optimistically than extraction (R10), and
# trial T1 routed a path 24.5 ps below zero that global route had passed, so
# only the correlation reads this file.
set_layer_rc -layer M2 -resistance 3.054E-02 -capacitance 1.678E-01
set_layer_rc -layer M3 -resistance 3.206E-02 -capacitance 1.603E-01
set_layer_rc -layer M4 -resistance 1.814E-02 -capacitance 1.782E-01
set_layer_rc -layer M5 -resistance 1.897E-02 -capacitance 1.883E-01
set_layer_rc -layer M6 -resistance 1.195E-02 -capacitance 1.751E-01
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 1.879E-01
