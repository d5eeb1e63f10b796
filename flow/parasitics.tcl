# ------------------------------------------------------------------
# parasitics.tcl      Wire and via RC of each corner
# ------------------------------------------------------------------

# Sign-off extracts once with the kit's rules and scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one. The estimates carry
# the same factors, so that repair works against the corners that
# sign-off times. Layer values are the platform's correlation figures.
set ::flow_cap_scale {slow 1.12 typ 1.0 fast 0.88 default 1.0}

# The platform's via resistances are a tenth of the LEF's. Sign-off and
# the final extraction use the LEF's, which set_layer_rc also writes to
# the database's cut layers.
set cuts {
  Via1     20.0e-3
  Via2     20.0e-3
  Via3     20.0e-3
  Via4     20.0e-3
  TopVia1   4.0e-3
  TopVia2   2.2e-3
}

# Metal1 capacitance is the platform's minuscule positive stand-in
set layers {
  Metal1  8.54576e-03  1e-10
  Metal2  2.53519e-03  1.69121e-04
  Metal3  1.54329e-03  1.82832e-04
  Metal4  6.31424e-04  1.66454e-04
  Metal5  6.84051e-04  8.57431e-05
}

foreach corner [sta::scenes] {
  set scale [dict get $::flow_cap_scale $corner]
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $cuts {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}]
}
