# ------------------------------------------------------------------
# power.tcl      Core ring, core grid and macro straps
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# Global connections
# The group clock gates were held against dead-logic removal, and a held
# instance gets no global connection.
foreach gate [group_gates] {
  $gate setDoNotTouch 0
}

# The revision ties stay held for the rest of the flow, so they are
# released only while they get their supplies.
set revision_ties [insts_matching *metal_bit*u_revision_bit* sg13g2_tie*]
foreach tie $revision_ties {
  $tie setDoNotTouch 0
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

foreach tie $revision_ties {
  $tie setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps from the ring to the six VDD and six VSS pads follow pdngen.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(CORE_RING_WIDTH) -spacings $::env(CORE_RING_SPACING) \
  -core_offsets $::env(CORE_RING_OFFSET)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# TopMetal1 is the only layer that joins the Metal1 rails, so its pitch
# stays below the 57 um of free rows in each column channel; at 75.6 um
# a channel can fall between two straps and its rails float.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro straps
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
# and rise to TopMetal1.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells [list $::env(FRAME_STORE_MASTER) $::env(CONN_MEMORY_MASTER)]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
