source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops every static IR
# analysis, so they take the extraction rules' values.
foreach {layer resistance} $::env(LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
