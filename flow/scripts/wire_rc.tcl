# Wire RC for the flow's parasitic estimates, fitted to the sign-off extraction of run 10 at SS
# (runs/parasitics.rst gives the fit). Resistance in kohm/um, capacitance in fF/um.

# M1 carries pin access only: platform value, kept
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
# M2: extracted 29.7 ohm/um x routed/global-route length 0.62; C fitted on global-route lengths (0.92 of platform)
set_layer_rc -layer M2 -resistance 1.831e-02 -capacitance 1.707e-01
# M3: extracted 31.3 ohm/um x routed/global-route length 1.07; C fitted on global-route lengths (1.32 of platform)
set_layer_rc -layer M3 -resistance 3.354e-02 -capacitance 2.026e-01
# M4: extracted 18.0 ohm/um x routed/global-route length 1.14; C fitted on global-route lengths (1.22 of platform)
set_layer_rc -layer M4 -resistance 2.049e-02 -capacitance 2.302e-01
# M5: extracted 19.0 ohm/um x routed/global-route length 1.08; C fitted on global-route lengths (1.26 of platform)
set_layer_rc -layer M5 -resistance 2.041e-02 -capacitance 2.155e-01
# M6: extracted 11.9 ohm/um x routed/global-route length 1.11; C fitted on global-route lengths (1.12 of platform)
set_layer_rc -layer M6 -resistance 1.318e-02 -capacitance 1.972e-01
# M7: extracted 12.5 ohm/um x routed/global-route length 1.19; C fitted on global-route lengths (1.41 of platform)
set_layer_rc -layer M7 -resistance 1.494e-02 -capacitance 2.068e-01

# Signal wires at placement: extracted per um of Steiner length, signal nets of 100 um and longer (1.39 C, 1.08 R of platform)
set_wire_rc -signal -resistance 3.501e-02 -capacitance 2.410e-01
# Clock wires at placement: extracted per um of Steiner length on the nets the estimator takes as clock (1.00 C, 1.10 R of M5)
set_wire_rc -clock -resistance 2.128e-02 -capacitance 1.725e-01

# Vias: cut resistance x routed vias per global-route via, signal nets of 100 um and longer
# V1: 17.2 ohm x 0.50
set_layer_rc -via V1 -resistance 8.522e-03
# V2: 17.2 ohm x 2.42
set_layer_rc -via V2 -resistance 4.170e-02
# V3: 17.2 ohm x 2.61
set_layer_rc -via V3 -resistance 4.493e-02
# V4: 11.8 ohm x 2.19
set_layer_rc -via V4 -resistance 2.583e-02
# V5: 11.8 ohm x 2.25
set_layer_rc -via V5 -resistance 2.659e-02
# V6: 8.2 ohm x 2.85
set_layer_rc -via V6 -resistance 2.335e-02
# V7: no signal route above M7: platform value, kept
set_layer_rc -via V7 -resistance 8.200e-03
# V8: power only: platform value, kept
set_layer_rc -via V8 -resistance 6.300e-03
