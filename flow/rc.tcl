# LAYER RC
# The platform's layer values read Metal5 at 0.086 fF/um and Metal2 at 2.5
# ohm/um. OpenRCX gives about 0.19 fF/um and 0.5 ohm/um on the routed
# database, so every stage from placement on estimates with the extracted
# values. The platform file still gives Metal1 and the vias.
source $::env(RC_TCL)
foreach {layer resistance capacitance} $::env(ROUTE_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# PLACEMENT ESTIMATES
# Long data nets run on Metal3 to Metal5, and clock trunks on Metal4 and
# Metal5.
set_wire_rc -signal -layers $::env(PLACE_SIGNAL_RC_LAYERS)
set_wire_rc -clock -layers $::env(PLACE_CLOCK_RC_LAYERS)
