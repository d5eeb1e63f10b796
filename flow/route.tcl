# ------------------------------------------------------------------
# route.tcl      Tracks, layer supply and pad diodes before routing
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [flow_block]
set tech [[ord::get_db] getTech]

# Tracks
# Up to release 1.2 the tracks were laid on the cells' grid on every
# layer, 0.48 um across and 0.42 um upright, for pin access. That gives
# the upright layers Metal2 and Metal4 one eighth fewer tracks than the
# platform's 0.42 um, and on release 2.0's database a trial route with
# them read setup -2.66 ns and a latest register of 5.03 ns, against
# +0.03 and 3.83 ns with the platform's tracks (runs/cts-26.rst); with
# the cells' grid on Metal1 and Metal2 alone it read -0.94 and 5.17 ns.
# Routing keeps the platform's tracks.

# Routing supply
# Metal2 and Metal3 are held back more than the upper layers, so that
# pin access in the dense rows keeps room. At 0.5 on Metal3 the central
# channel, which carries the spine, the trees' trunks and the buses
# between the groups, overflowed by a few tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Diodes at the pads
# The pads' LEF gives no antenna figures, so a net into a pad input, or
# from a pad output to its gates, breaks the rule unseen by the router's
# check. Each such pad input, and each gate that a pad drives, gets a
# diode beside it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  upvar block block diode diode diodes diodes
  set inst [odb::dbInst_create $block $diode "pad_diode_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

set core [$block getCoreArea]
foreach pad [$block getInsts] {
  if {![string match PAD* [[$pad getMaster] getType]]} {
    continue
  }
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || $pin ni {c2p p2c}} {
      continue
    }
    if {$pin eq "c2p"} {
      set box [$iterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![string match PAD* [[$inst getMaster] getType]]} {
        lassign [$inst getOrigin] x y
        add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 1012 "$diodes diodes at the pads."

detailed_placement
global_connect
