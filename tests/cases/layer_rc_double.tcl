# ==============================================================================
# layer_rc_double.tcl
# Kit wire values with twice the capacitance
# ==============================================================================

set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 2.00000e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 3.69084e-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 3.07910e-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 3.78868e-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 3.43186e-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 3.52292e-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.94060e-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
