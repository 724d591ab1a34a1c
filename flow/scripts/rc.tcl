# pcon wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 a resistance for the grid analysis
# The platform leaves the two top layers without one, and the drop analysis stops on them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
