# ------------------------------------------------------------------
# clock.tcl      Clock mux, group gates and spine ahead of the tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [flow_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Hooks are sourced inside a procedure, so the procedures below share
# these as globals
set ::block $block
set ::core $core
set ::row_height $row_height

proc on_row {y} {
  return [expr {[$::core yMin] + int(round(double($y - [$::core yMin]) / $::row_height)) * $::row_height}]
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

# ------------------------------------------------------------------
# Taps per band
# ------------------------------------------------------------------

# A tree built straight below a group gate puts branch points inside the
# macros, and its last nets then reach the bands around them over 1.6 mm
# of wire. Each group instead gets one tap for every band, end region
# and column channel that holds its sinks, and a tree is built below
# each tap within that area alone. The taps are fed from a buffer beside
# the gate through the central channel and the corridors between the
# macro columns.
set macros [concat [frame_stores] [conn_memories]]
set tier_bottom [$core yMax]
set tier_top 0
set column_spans {}
foreach macro $macros {
  set box [$macro getBBox]
  set tier_bottom [expr {min($tier_bottom, [$box yMin])}]
  set tier_top [expr {max($tier_top, [$box yMax])}]
  set merged 0
  set spans {}
  foreach span $column_spans {
    lassign $span x0 x1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0} {
      set span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
      set merged 1
    }
    lappend spans $span
  }
  if {!$merged} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set column_spans [lsort -integer -index 0 $spans]
}
set west_edge [lindex $column_spans 0 0]
set east_edge [lindex $column_spans end 1]
set edge_margin [dbu 0.5]
foreach name {tier_bottom tier_top west_edge east_edge lower_top upper_bottom edge_margin} {
  set ::$name [set $name]
}

# Vertical corridors: the end regions and the channels between columns
set corridors [list [expr {$west_edge - [dbu 30.0]}] [expr {$east_edge + [dbu 30.0]}]]
set channel_names {}
for {set k 1} {$k < [llength $column_spans]} {incr k} {
  set x0 [lindex $column_spans [expr {$k - 1}] 1]
  set x1 [lindex $column_spans $k 0]
  lappend corridors [expr {($x0 + $x1) / 2}]
  lappend channel_names [list $x0 $x1 "column_$k"]
}
set ::channel_names $channel_names

proc sink_area {x y} {
  foreach name {tier_bottom tier_top west_edge east_edge lower_top upper_bottom channel_names} {
    set $name [set ::$name]
  }
  set margin $::edge_margin
  if {$y <= $tier_bottom + $margin} {
    return south
  }
  if {$y >= $tier_top - $margin} {
    return north
  }
  if {$x <= $west_edge + $margin} {
    return west
  }
  if {$x >= $east_edge - $margin} {
    return east
  }
  if {$y >= $lower_top - $margin && $y <= $upper_bottom + $margin} {
    return channel
  }
  foreach entry $channel_names {
    lassign $entry x0 x1 name
    if {$x >= $x0 - $margin && $x <= $x1 + $margin} {
      return $name
    }
  }

  # Pockets beside the narrower macros open towards the band of their
  # half of the tier, not towards the channel that is nearer as the
  # crow flies
  if {$y < ($tier_bottom + $lower_top) / 2} {
    return south
  }
  if {$y > ($upper_bottom + $tier_top) / 2} {
    return north
  }
  return other
}

proc iterm_center {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [inst_center [$iterm getInst]]
}

proc new_buffer {name master net x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $net
  set out [odb::dbNet_create $::block "${name}_net"]
  $out setSigType CLOCK
  [$cell findITerm X] connect $out
  place_at $cell $x [on_row $y]
  return $cell
}

# Feed buffers evenly spaced along a path of corner points, at most one
# step apart, the last one at the path's end as the tap
set ::feed_step [dbu 450.0]
proc feed_chain {prefix net points} {
  set lengths {}
  set total 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    incr total $length
  }
  set count [expr {max(1, int(ceil(double($total) / $::feed_step)))}]
  set cells {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {double($total) * $k / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
      if {$along <= $length || $to eq [lindex $points end]} {
        set part [expr {$length > 0 ? min(1.0, $along / $length) : 1.0}]
        set x [expr {int([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $part)}]
        set y [expr {int([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $part)}]
        break
      }
      set along [expr {$along - $length}]
    }
    set cell [new_buffer "${prefix}_[expr {$k - 1}]" sg13g2_buf_16 $net $x $y]
    set net [[$cell findITerm X] getNet]
    lappend cells $cell
  }
  return [list $cells $net]
}

set tree_nets {}
set feeds {}
foreach gate $gates gate_x $gate_xs {
  set group [name_index [$gate getName] group_gate]

  # Sinks by area
  set areas [dict create]
  foreach iterm [[gate_net $gate] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [iterm_center $iterm] x y
    dict lappend areas [sink_area $x $y] [list $iterm $x $y]
  }
  set centers [dict create]
  dict for {area sinks} $areas {
    if {$area ne "other"} {
      set xs [lmap sink $sinks {lindex $sink 1}]
      set ys [lmap sink $sinks {lindex $sink 2}]
      dict set centers $area [list [expr {int([::tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([::tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
  if {[dict exists $areas other]} {
    foreach sink [dict get $areas other] {
      lassign $sink iterm x y
      set best ""
      set best_distance 0
      dict for {area center} $centers {
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $area
          set best_distance $distance
        }
      }
      dict lappend areas $best $sink
    }
    dict unset areas other
  }

  # Large taps in parts
  # A tap with more sinks than CLOCK_TAP_SINKS is split along its longer
  # side into parts of equal count, each with a feed and tree of its own.
  # Release 2.0's group 1 south tap held 62% of the group's registers,
  # and its deeper and wider tree came out up to 0.76 ns after the
  # group's other taps on the placement estimate.
  foreach area [dict keys $areas] {
    set sinks [dict get $areas $area]
    set parts [expr {int(ceil(double([llength $sinks]) / $::env(CLOCK_TAP_SINKS)))}]
    if {$parts < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set size [expr {int(ceil(double([llength $sinks]) / $parts))}]
    dict unset areas $area
    dict unset centers $area
    for {set k 0} {$k < $parts} {incr k} {
      set part [lrange $sinks [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
      dict set areas ${area}_$k $part
      dict set centers ${area}_$k [list \
        [expr {int([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part])}] \
        [expr {int([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part])}]]
    }
  }

  # Root buffer beside the gate
  set root [new_buffer "clock_root_$group" sg13g2_buf_16 [gate_net $gate] \
    [expr {$gate_x + [dbu 10.0]}] $channel_y]
  set root_net [[$root findITerm X] getNet]
  lappend feeds $root

  dict for {area center} $centers {
    lassign $center tx ty
    set ty [expr {min(max($ty, [$core yMin]), [$core yMax] - $row_height)}]

    # Path from the gate along the central channel, then through the
    # nearest corridor for the bands above and below the macros
    if {[regexp {^(south|north)} $area]} {
      set middle [expr {($gate_x + $tx) / 2}]
      set corridor [lindex [lsort -integer -command [list apply {{m a b} {
        expr {abs($a - $m) - abs($b - $m)}}} $middle] $corridors] 0]
      set points [list [list $gate_x $channel_y] [list $corridor $channel_y] \
        [list $corridor $ty] [list $tx $ty]]
    } else {
      set points [list [list $gate_x $channel_y] [list $tx $channel_y] [list $tx $ty]]
    }
    set clean {}
    foreach point $points {
      if {[llength $clean] == 0 || $point ne [lindex $clean end]} {
        lappend clean $point
      }
    }
    if {[llength $clean] == 1} {
      lappend clean [list [expr {$tx + [dbu 20.0]}] $ty]
    }
    lassign [feed_chain "clock_feed_${group}_$area" $root_net $clean] cells tap_net
    lappend feeds {*}$cells

    set name "clock_tap_${group}_$area"
    $tap_net rename $name
    foreach sink [dict get $areas $area] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tree_nets $name
    utl::info FLW 981 [format "Group %d %s: %d sinks, tap at (%.0f, %.0f) um after %d feed buffers." \
      $group $area [llength [dict get $areas $area]] [um $tx] [um $ty] [llength $cells]]
  }
  [gate_net $gate] rename "clock_group_$group"
}

# ------------------------------------------------------------------
# Register clock gates
# ------------------------------------------------------------------

# A register clock gate takes the place of a trunk buffer in the tree.
# The tree builder sees the gated flops on the tap instead of the gate,
# so that it clusters them with the others, and clock_repair.tcl hangs
# each gate back above the leaf buffers that took its flops.
set ::gated_flops [dict create]
foreach gate [register_gates] {
  set clock [$gate findITerm CLK]
  set tap_net [$clock getNet]
  set flops {}
  foreach iterm [[gate_net $gate] getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $tap_net
      lappend flops [[$iterm getInst] getName]
    }
  }
  $clock disconnect
  dict set ::gated_flops [$gate getName] $flops
}
utl::info FLW 982 "[dict size $::gated_flops] register clock gates taken off the taps for the tree."

detailed_placement
foreach inst [concat [list $mux] $gates $spine $feeds] {
  $inst setPlacementStatus FIRM
}
global_connect

# Trees without the wide root rule: global routing had to drop it net by
# net to fit the central channel.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
utl::info FLW 980 [format "Clock mux at x %.1f um, group gates at x %s um on y %.1f um, %d spine and %d feed buffers." \
  [um $mux_x] [lmap x $gate_xs {format %.0f [um $x]}] [um $channel_y] [llength $spine] [llength $feeds]]
