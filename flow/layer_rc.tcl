# least-squares fit of RCX on the routed database, 37,374 signal nets (kohm/um, fF/um)
# M1 carries no routed wire, so its resistance is the extraction rules' own value.
set_layer_rc -layer M1 -resistance 3.1287e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 2.9721e-02 -capacitance 1.8722e-01
set_layer_rc -layer M3 -resistance 3.1292e-02 -capacitance 1.6492e-01
set_layer_rc -layer M4 -resistance 1.8012e-02 -capacitance 2.1420e-01
set_layer_rc -layer M5 -resistance 1.8980e-02 -capacitance 1.6226e-01
set_layer_rc -layer M6 -resistance 1.1870e-02 -capacitance 2.1878e-01
set_layer_rc -layer M7 -resistance 1.2505e-02 -capacitance 1.6072e-01

# via resistance from the same fit (kohm per cut), V7 unused and left at the platform value
set_layer_rc -via V1 -resistance 1.759e-02
set_layer_rc -via V2 -resistance 1.772e-02
set_layer_rc -via V3 -resistance 1.775e-02
set_layer_rc -via V4 -resistance 1.225e-02
set_layer_rc -via V5 -resistance 1.222e-02
set_layer_rc -via V6 -resistance 8.55e-03

# extracted wire against Steiner length, least squares over the same signal nets
set ::signal_wire_rc {3.5867e-02 2.0954e-01}
set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]

# extracted wire against Steiner length over 698 clock nets
# Clock nets run mostly on M2 and M3, so M5's resistance is half of what extraction gives.
# Stages that call set_wire_rc -clock -layer M5 replace this.
set_wire_rc -clock -resistance 3.8838e-02 -capacitance 1.7387e-01
