# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the mesh layers the extraction rules' resistance; the platform leaves them at zero.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Estimate clock wires as routed on M5
set_wire_rc -clock -layer M5
