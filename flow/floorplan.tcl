# ------------------------------------------------------------------
# floorplan.tcl      Scan swap and the frozen outline
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Groups 1 and 2 drive only macros until placement moves their registers,
# so dead-logic removal must leave their gates alone.
foreach gate [group_gates] {
  $gate setDoNotTouch 1
}

# Revision ties
# Each metal revision bit keeps its own low tie and the spare high tie
# beside it, so that a metal-only change can move the load between them.
# Tie repair, dead-logic removal and tie sharing must leave them alone.
set revision_ties [insts_matching *metal_bit*u_revision_bit* sg13g2_tie*]
if {[llength $revision_ties] != 16} {
  utl::error FLW 1006 "Found [llength $revision_ties] revision tie cells, expected 16."
}
foreach tie $revision_ties {
  $tie setDoNotTouch 1
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Scan swap
# The flops are replaced ahead of the floorplan, before any power grid
# exists, so that the utilization is taken on the scan netlist.
scan_swap

# Synthesis buffers go now, the floorplan step would remove them anyway
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Measured area
set block [flow_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The tie cells are split to one per load right after the floorplan
foreach tie [insts_matching * sg13g2_tie*] {
  set master [$tie getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu_area}]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      set cell_area [expr {$cell_area + ($loads - 1) * $area}]
    }
  }
}

# Core and die
# The die is the outline frozen with the RTL. The core lies inside the
# seal ring space, bond pad, pad and core ring, with the ring's core
# offset kept to the pads too, rounded up to the site grid.
set site [find_site $::env(PLACE_SITE)]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) \
  + 2 * $::env(CORE_RING_OFFSET) + 2 * $::env(CORE_RING_WIDTH) + $::env(CORE_RING_SPACING)}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {$::env(DIE_WIDTH) - 2 * $margin_x}]
set core_height [expr {$::env(DIE_HEIGHT) - 2 * $margin_y}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

utl::info FLW 940 [format "Cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, die %s, utilization %.2f%%." \
  $cell_area $macro_area $core_width $core_height $::env(DIE_AREA) $utilization]
