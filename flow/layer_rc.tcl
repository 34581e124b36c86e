# Wire resistance and capacitance for estimates

# Take each routing layer's figures from the sign-off extraction of the
# run 12 layout, fitted over its 79,462 signal nets by routed length per
# layer. The platform's figures lie up to 50% above them (M2's resistance),
# so the global-route estimate read setup 17 ps worse and hold 11 ps better
# than sign-off on the worst endpoints. M1 carries no routes.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 3.074E-02 -capacitance 1.487E-01
set_layer_rc -layer M3 -resistance 3.226E-02 -capacitance 1.229E-01
set_layer_rc -layer M4 -resistance 1.739E-02 -capacitance 1.847E-01
set_layer_rc -layer M5 -resistance 1.820E-02 -capacitance 1.544E-01
set_layer_rc -layer M6 -resistance 1.054E-02 -capacitance 1.919E-01
set_layer_rc -layer M7 -resistance 1.129E-02 -capacitance 1.314E-01

# Keep the cut resistances that extraction uses
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Weigh placement estimates by the routed length on each layer, signal nets
# and clock nets apart, since the clock's upper levels are routed at twice
# the spacing
set_wire_rc -signal -resistance 1.901E-02 -capacitance 1.631E-01
set_wire_rc -clock -resistance 2.465E-02 -capacitance 1.319E-01
