# ------------------------------------------------------------------
# clock.tcl      Clock mux, group gates and spine ahead of the tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [flow_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc on_row {y} {
  upvar core core row_height row_height
  return [expr {[$core yMin] + int(round(double($y - [$core yMin]) / $row_height)) * $row_height}]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Clock mux
# ------------------------------------------------------------------

# The tree builder moves each clock-gating cell to the middle of its
# loads, which put the mux at the die's centre, 1.7 mm of wire from the
# pads. It is placed at the core edge between the two clock pads and
# fixed there.
set pad_ys {}
foreach port {core_clk test_clk} {
  lassign [inst_center [pad_of_port $port]] x y
  lappend pad_ys $y
}
set mux_y [on_row [expr {([lindex $pad_ys 0] + [lindex $pad_ys 1]) / 2}]]
set mux_x [expr {[$core xMin] + [dbu 4.8]}]
set mux [lindex [insts_matching *u_test_control.u_clock_mux.u_cell] 0]
place_at $mux $mux_x $mux_y
set mux_net [[$mux findITerm X] getNet]

# Shift sequencer, clocked straight from the test_clk pad
set x [expr {$mux_x + [[$mux getMaster] getWidth] + [dbu 0.96]}]
foreach inst [insts_matching *u_test_control.shift_phase_q*] {
  place_at $inst $x [expr {$mux_y + $row_height}]
  set x [expr {$x + [[$inst getMaster] getWidth] + [dbu 0.96]}]
}

# ------------------------------------------------------------------
# Group gates on the central channel
# ------------------------------------------------------------------

set lower_top 0
set upper_bottom [$core yMax]
foreach store [frame_stores] {
  set box [$store getBBox]
  if {[name_index [$store getName] group] % 2 == 0} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set channel_y [on_row [expr {($lower_top + $upper_bottom) / 2}]]

# Each gate sits at the mean x of its registers and macros
set gates [group_gates]
set gate_xs {}
foreach gate $gates {
  set sum 0.0
  set count 0
  foreach iterm [[gate_net $gate] getITerms] {
    if {![$iterm isOutputSignal]} {
      set sum [expr {$sum + [lindex [inst_center [$iterm getInst]] 0]}]
      incr count
    }
  }
  set gate_x [expr {int($sum / $count)}]
  lappend gate_xs $gate_x
  place_at $gate $gate_x $channel_y
}

# ------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------

# Each gate gets the same number of sg13g2_buf_16 stages from the mux, evenly
# spaced along the central channel, so that the three spines differ only
# in wire length; the first stage of each sits beside the mux.
set stages 5
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set spine {}
foreach gate $gates gate_x $gate_xs {
  set group [name_index [$gate getName] group_gate]
  set step [expr {double($gate_x - $mux_x) / $stages}]
  set clk [$gate findITerm CLK]
  $clk disconnect
  set net $mux_net
  for {set k 0} {$k < $stages} {incr k} {
    set name "clock_spine_${group}_$k"
    set cell [odb::dbInst_create $block $buffer $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    set x [expr {$k == 0 ? $mux_x + [dbu 12.0] : int($mux_x + $k * $step)}]
    set y [expr {$k == 0 ? $mux_y + ($group - 1) * $row_height : $channel_y + $row_height}]
    place_at $cell $x [on_row $y]
    lappend spine $cell
  }
  $clk connect $net
}

detailed_placement
foreach inst [concat [list $mux] $gates $spine] {
  $inst setPlacementStatus FIRM
}
global_connect

# The tree is built below the group gates only; the spine is kept as it
# is. The gates' nets are renamed, since the tree builder finds no net
# whose name holds escaped brackets.
set tree_nets {}
foreach gate $gates {
  set name "clock_group_[name_index [$gate getName] group_gate]"
  [gate_net $gate] rename $name
  lappend tree_nets $name
}
# Trees without the wide root rule: global routing had to drop it net by
# net to fit the central channel.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 980 [format "Clock mux at x %.1f um, group gates at x %s um on y %.1f um, %d spine buffers." \
  [um $mux_x] [lmap x $gate_xs {format %.0f [um $x]}] [um $channel_y] [llength $spine]]
