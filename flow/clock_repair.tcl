# ------------------------------------------------------------------
# clock_repair.tcl      Macro clock balance and repair after the tree
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# Constraints again
# The SDC turns on propagated clocks once the tree exists, and the port
# budgets then count from the clock arrivals that the tree gives.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_balance.tcl
set ::clock_parasitics placement
set ::delay_prefix clock_delay

# Register clock gates
# A register clock gate stands in for a trunk buffer of the tree: it goes
# on the input net of the buffer above a leaf buffer that had its flops,
# and drives them through a leaf buffer of its own. The gate alone cannot
# drive eight flops within the clock slew limit, and in a leaf buffer's
# place it would clock them a gate delay later than the rest. Its leaf
# buffer is the tree builder's own where that clocked none but the gate's
# flops, and a new one at their centre otherwise, with the gate beside
# it. The trunk net is the one with most of the gate's flops below it
# that has room under the fanout limit, or failing that the net one
# level up, which leaves the gate early rather than late: the leaf
# balance then delays that gate alone.
if {![info exists ::gated_flops]} {
  if {[llength [register_gates]] > 0} {
    utl::error FLW 985 "Register clock gates found, but clock.tcl did not take them off the taps in this session."
  }
  set ::gated_flops {}
}

proc live_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && !([tree_cell $load] && [output_net $load] eq "NULL")} {
      lappend loads $load
    }
  }
  return $loads
}

# A buffer of the tree below a tap, as against the spine, feeds and
# balance cells
proc built_buffer {inst} {
  return [expr {$inst ne "NULL" && [tree_cell $inst] && ![regexp {^clock_(spine|root|feed|split|delay)} [$inst getName]]}]
}

# Input net of a built buffer, or "" at the top of its tree
proc net_above {inst} {
  if {![built_buffer $inst]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}

set block [flow_block]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set reused 0
set added 0
set higher 0
set removed 0
foreach {gate_name flop_names} $::gated_flops {
  set gate [$block findInst $gate_name]
  set clocks [lmap name $flop_names {[$block findInst $name] findITerm CLK}]
  set drivers [dict create]
  foreach clock $clocks {
    dict incr drivers [net_driver [$clock getNet]]
  }
  set ranked [lmap {driver count} [lsort -stride 2 -index 1 -integer -decreasing $drivers] {set driver}]
  set leaf [lindex $ranked 0]
  set points [lmap clock $clocks {inst_center [$clock getInst]}]
  set center [list [expr {int([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {int([mean [lmap point $points {lindex $point 1}]])}]]

  # Trunk net
  set trunk ""
  foreach driver $ranked {
    set above [net_above $driver]
    if {$above ne "" && [net_above [net_driver $above]] ne ""} {
      set net [net_above [net_driver $above]]
      if {[llength [live_loads $net]] < 8} {
        set trunk $net
        break
      }
    }
  }
  if {$trunk eq ""} {
    set above [net_above $leaf]
    set net [expr {$above eq "" ? "" : [net_above [net_driver $above]]}]
    set top [expr {$net eq "" ? "" : [net_above [net_driver $net]]}]
    if {$top ne "" && [llength [live_loads $top]] < 8} {
      set trunk $top
      incr higher
    } elseif {$net ne ""} {
      set trunk $net
    } elseif {$above ne ""} {
      set trunk $above
    } else {
      set trunk [output_net $leaf]
    }
  }

  # Leaf buffer of the gate
  if {[built_buffer $leaf] && [llength [live_loads [output_net $leaf]]] == [dict get $drivers $leaf]} {
    set leaf_net [output_net $leaf]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [gate_net $gate]
    set center [inst_center $leaf]
    incr reused

    # Its dummy loads would push it past eight loads once the gate's
    # other flops join
    foreach iterm [$leaf_net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [tree_cell $load] && [output_net $load] eq "NULL"} {
        odb::dbInst_destroy $load
      }
    }
  } else {
    set cell [odb::dbInst_create $block $leaf_master "clock_gate_leaf_$added"]
    set leaf_net [odb::dbNet_create $block "clock_gate_leaf_${added}_net"]
    $leaf_net setSigType CLOCK
    [$cell findITerm A] connect [gate_net $gate]
    [$cell findITerm X] connect $leaf_net
    $cell setLocation {*}$center
    $cell setPlacementStatus PLACED
    incr added
  }
  foreach clock $clocks {
    if {[$clock getNet] ne $leaf_net} {
      $clock disconnect
      $clock connect $leaf_net
    }
  }
  [$gate findITerm CLK] connect $trunk
  $gate setLocation {*}$center
}

# Buffers left with dummy loads only, leaf buffers whose flops all went
# to gates and then trunk buffers whose leaf buffers did
for {set round 0} {$round < 8} {incr round} {
  set idle {}
  foreach inst [$block getInsts] {
    set net [output_net $inst]
    if {[built_buffer $inst] && $net ne "NULL" && [llength [live_loads $net]] == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [output_net $inst]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 983 "[dict size $::gated_flops] register clock gates in the tree, $higher of them a level higher: $reused on leaf buffers of the tree builder, $added on new ones, $removed idle buffers removed."

# Fanout repair
# On the smaller taps the tree builder drives up to 32 leaf buffers from
# its first buffer, and register clock gates raise the loads of the
# trunk buffers above them, past the kit's fanout limit of 8. The loads
# are shared by position into groups of at most eight. Inside a tree,
# each further group gets a copy of the driver beside it, which keeps the
# tree's depth, and a net that the copies overfill is shared out in the
# next round. The first buffer of a tree instead drives every group
# through a new buffer at its centre, which delays the whole tap alike.
# This comes before any balance is measured.
proc chunk_center {chunk} {
  set points [lmap entry $chunk {inst_center [[lindex $entry 0] getInst]}]
  return [list [expr {int([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {int([mean [lmap point $points {lindex $point 1}]])}]]
}

proc move_loads {chunk net} {
  set center [chunk_center $chunk]
  foreach entry $chunk {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $center
}

set split 0
set cloned 0
set wide_count 0
for {set round 0} {$round < 8} {incr round} {
  set wide {}
  foreach inst [$block getInsts] {
    if {[tree_cell $inst] && [output_net $inst] ne "NULL"} {
      set loads {}
      foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] > 8} {
        lappend wide [list $inst $loads]
      }
    }
  }
  if {[llength $wide] == 0} {
    break
  }
  incr wide_count [llength $wide]

  foreach entry $wide {
    lassign $entry inst loads
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    if {$groups > 8} {
      utl::warn FLW 996 "[$inst getName] drives [llength $loads] loads, too many for one split."
      continue
    }
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set keyed [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [inst_center [$iterm getInst]] 0]}]]
    set chunks {}
    for {set g 0} {$g < $groups} {incr g} {
      lappend chunks [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    }
    set input [[$inst findITerm A] getNet]

    if {[built_buffer $inst] && [built_buffer [net_driver $input]]} {
      # The group nearest the driver stays with it
      lassign [inst_center $inst] x0 y0
      set distances [lmap chunk $chunks {
        lassign [chunk_center $chunk] x y
        expr {abs($x - $x0) + abs($y - $y0)}
      }]
      set keep [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      foreach chunk [lreplace $chunks $keep $keep] {
        set cell [odb::dbInst_create $block [$inst getMaster] "clock_clone_$cloned"]
        set net [odb::dbNet_create $block "clock_clone_${cloned}_net"]
        $net setSigType CLOCK
        [$cell findITerm A] connect $input
        [$cell findITerm X] connect $net
        $cell setLocation {*}[move_loads $chunk $net]
        $cell setPlacementStatus PLACED
        incr cloned
      }
    } else {
      foreach chunk $chunks {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clock_split_$split"]
        set net [odb::dbNet_create $block "clock_split_${split}_net"]
        $net setSigType CLOCK
        [$cell findITerm A] connect [output_net $inst]
        [$cell findITerm X] connect $net
        $cell setLocation {*}[move_loads $chunk $net]
        $cell setPlacementStatus PLACED
        incr split
      }
    }
  }
}
utl::info FLW 997 "$wide_count clock buffers over a fanout of 8: $cloned copies beside them, $split buffers below them."

# Buffer positions
# The tree builder puts a buffer whose branch point falls on a macro at
# the macro's nearest free edge, which can be the far side from its
# loads. In release 2.0's first tree about 40 buffers that clock
# registers in the channels stood across a macro, 340 to 800 um from
# their loads, and on the trial route the leaves among them arrived up
# to 0.6 ns after their group's mean. A buffer of the tree that drives
# registers only, and stands more than CLOCK_BUFFER_REACH from the centre
# of its loads, goes to that centre, with its dummy loads: the long wire
# then hangs on the stronger buffer above it, and the balance below
# sees the new arrivals.
set reach [dbu $::env(CLOCK_BUFFER_REACH)]
set relocated 0
foreach inst [$block getInsts] {
  if {![built_buffer $inst]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set points {}
  set dummies {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[tree_cell $load] && [output_net $load] eq "NULL"} {
      lappend dummies $load
    } elseif {[tree_cell $load] || [register_gate $load] || [[$load getMaster] isBlock]} {
      set registers_only 0
    } else {
      lappend points [inst_center $load]
    }
  }
  if {!$registers_only || [llength $points] == 0} {
    continue
  }
  set cx [expr {int([mean [lmap point $points {lindex $point 0}]])}]
  set cy [expr {int([mean [lmap point $points {lindex $point 1}]])}]
  lassign [inst_center $inst] x y
  if {abs($x - $cx) + abs($y - $cy) <= $reach} {
    continue
  }
  foreach cell [list $inst {*}$dummies] {
    set box [$cell getBBox]
    $cell setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    $cell setPlacementStatus PLACED
  }
  incr relocated
}
utl::info FLW 1140 "$relocated clock buffers moved to the centre of their registers, more than $::env(CLOCK_BUFFER_REACH) um away."

# Upper buffers
# The same holds a level up: group 1's channel tap had its first three
# levels south of the lower macros, 330 to 400 um from the channel that
# holds all its registers, and every net between those levels and the
# leaves crossed the macro stack. Routed round it, they took 1,100 to
# 1,300 um of wire each, and the tap came out 0.25 ns later on the
# flow's global route than on the trial route of the balance (cts-30).
# A buffer of the tree that drives tree buffers only goes to their
# centre by the same rule, level by level from the leaves, unless that
# centre falls on a macro.
set blocked [lmap macro [concat [frame_stores] [conn_memories]] {
  set box [$macro getBBox]
  set margin [dbu $::env(MACRO_KEEPOUT)]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set raised 0
for {set round 0} {$round < 8} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    set net [expr {[built_buffer $inst] ? [output_net $inst] : "NULL"}]
    if {$net eq "NULL"} {
      continue
    }
    set points {}
    set dummies {}
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[tree_cell $load] && [output_net $load] eq "NULL"} {
        lappend dummies $load
      } elseif {[built_buffer $load]} {
        lappend points [inst_center $load]
      } else {
        set buffers_only 0
      }
    }
    if {!$buffers_only || [llength $points] == 0} {
      continue
    }
    set cx [expr {int([mean [lmap point $points {lindex $point 0}]])}]
    set cy [expr {int([mean [lmap point $points {lindex $point 1}]])}]
    lassign [inst_center $inst] x y
    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
      continue
    }
    set inside 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    foreach cell [list $inst {*}$dummies] {
      set box [$cell getBBox]
      $cell setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
      $cell setPlacementStatus PLACED
    }
    incr moved
  }
  incr raised $moved
  if {$moved == 0} {
    break
  }
}
utl::info FLW 1143 "$raised upper clock buffers moved to the centre of their buffers."
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup only, on the placement estimate. Hold is first repaired on the
# trial route below, after the last change to the tree and on the wire
# model that balanced it, and last on the extracted routed layout. The
# group gates moved to the central channel after placement repair,
# which left their test-enable net 2 mm long on one small inverter.
# Design rules are repaired again, at the placement's 1.2 ns slew bound.
set_max_transition 1.2 [current_design]
repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Balance on a trial global route
# ------------------------------------------------------------------

# Every balance is made on the parasitics of a trial route. In release
# 2.0 the placement's wire model put group 1's south tap 0.27 ns after
# its north tap and 0.76 ns after its column taps, where the trial route
# put it on time, and the buffers that the taps and leaves had been
# given on the placement estimate then set the chip's insertion. The
# balance follows the placement repair, whose buffers crowd the central
# channel and the column channels: balanced ahead of it (cts-31), group
# 1's column taps came out up to 0.3 ns later on the repair's trial
# route than on the balance's. The route itself is not kept: the next
# stage routes the database afresh.
# No balance cell may take a clock pin past CLOCK_INSERTION_CAP from the
# clock pad, or give it more than CLOCK_BALANCE_CELLS balance cells
# above it (clock_balance.tcl).
set ::clock_parasitics global_routing
set ::delay_prefix clock_delay
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30
estimate_parasitics -global_routing
update_arrivals
clock_report $::env(REPORTS_DIR)/4_cts_clock_unbalanced.rpt
set gates [group_gates]
set balance_counts {}

# Tap balance
# Each group's taps sit behind feeds of different length and trees of
# different depth. Cells go ahead of the earlier taps until each tap's
# registers arrive with the group's latest tap.
set first $::delay_count
foreach gate $gates {
  set group [name_index [$gate getName] group_gate]
  set points {}
  foreach net [tap_nets $group] {
    if {[llength [lindex [leaf_arrivals $net] 0]] > 0} {
      lappend points [list [$net getName] [[net_driver $net] findITerm A] $net]
    }
  }
  balance_points "Group $group taps" $points 0.1
}
lappend balance_counts taps [expr {$::delay_count - $first}]

# Group balance
# The spine reaches the west group's gate before the east group's.
# Buffers only, since delay cells lose more of their delay at the fast
# corner than the east spine's buffers and wire.
set first $::delay_count
balance_points "Groups" [lmap gate $gates {list [plain_name [$gate getName]] [$gate findITerm CLK] [gate_net $gate]}] \
  0.1 sg13g2_buf_2
lappend balance_counts groups [expr {$::delay_count - $first}]

# Macro balance
# The tree builder gives each tap with macros a macro tree beside its
# register tree, and leaves the macros about 0.8 ns early. Delay cells
# go ahead of each macro tree until its pins arrive just before the
# registers' mean. None is used where it would overshoot: a late macro
# clock raises the insertion and delays the read paths.
set first $::delay_count
set macro_roots {}
foreach gate $gates {
  foreach tap_net [tap_nets [name_index [$gate getName] group_gate]] {
    foreach iterm [$tap_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [tree_cell $inst] && [output_net $inst] ne "NULL"} {
        lassign [leaf_arrivals [output_net $inst]] flops macros
        if {[llength $macros] > 0 && [llength $flops] == 0} {
          lappend macro_roots $tap_net $iterm
        }
      }
    }
  }
}
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach {tap_net macro_root} $macro_roots {
    lassign [leaf_arrivals $tap_net] flops macros
    set gap [expr {[mean $flops] - [mean $macros]}]
    utl::info FLW 991 [format "%s: registers %.3f ns, macros %.3f ns." [$tap_net getName] [mean $flops] [mean $macros]]
    if {$gap >= 0.12} {
      incr added [delay_ahead $macro_root $gap "" 0]
    }
  }
  if {$added == 0} {
    break
  }
  refresh_arrivals
}
lappend balance_counts macros [expr {$::delay_count - $first}]

# Leaf balance
# Registers near a group gate arrive earlier than those at the far ends
# of the bands. Each round puts a cell ahead of every leaf buffer or
# register clock gate whose registers arrive more than
# LEAF_BALANCE_WINDOW before the group's latest leaf.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[register_gate [$iterm getInst]]} {
      set flops [lindex [leaf_arrivals [output_net [$iterm getInst]]] 0]
      if {[llength $flops] > 0} {
        lappend leaves [list $iterm [mean $flops]]
      }
      continue
    }
    if {![tree_cell [$iterm getInst]]} {
      continue
    }
    set output [output_net [$iterm getInst]]
    if {$output eq "NULL"} {
      continue
    }
    lassign [leaf_arrivals $output] flops macros
    set below [leaf_buffers $output]
    if {[llength $below] == 0 && [llength $flops] > 0} {
      lappend leaves [list $iterm [mean $flops]]
    } else {
      lappend leaves {*}$below

      # Registers that the tree builder hung on a buffer beside leaf
      # buffers are leaves of their own; left out, one of them was the
      # earliest register of the chip (release 1.1, first tree)
      foreach load [$output getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || [tree_cell $inst] || [register_gate $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        set key "[$inst getName]/[[$load getMTerm] getName]"
        if {[dict exists $::clock_arrivals $key]} {
          lappend leaves [list $load [dict get $::clock_arrivals $key]]
        }
      }
    }
  }
  return $leaves
}

set first $::delay_count
set window $::env(LEAF_BALANCE_WINDOW)
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach gate $gates {
    set leaves [leaf_buffers [gate_net $gate]]
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
    foreach leaf $leaves {
      lassign $leaf iterm arrival
      if {$latest - $arrival > $window} {
        incr added [delay_ahead $iterm [expr {$latest - $arrival}] "" 0]
      }
    }
  }
  if {$added > 0} {
    refresh_arrivals
  }
  utl::info FLW 993 "Leaf balance round $round: $added cells."
  if {$added == 0} {
    break
  }
}
lappend balance_counts leaves [expr {$::delay_count - $first}]

utl::info FLW 1142 [format "Balance cells: %s; refused %d at %d cells above a pin, %d at the %.2f ns cap." \
  [join [lmap {level count} $balance_counts {format "%d at %s" $count $level}] ", "] \
  [dict get $::balance_refused count] $::env(CLOCK_BALANCE_CELLS) [dict get $::balance_refused cap] \
  $::env(CLOCK_INSERTION_CAP)]
clock_report $::env(REPORTS_DIR)/4_cts_clock_grt.rpt

detailed_placement
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------
# Repair on a trial global route
# ------------------------------------------------------------------

# Global routing's own repair, as the flow scripts make it between
# incremental routes, held a connection memory's BIST data pin at
# -0.95 ns for 1,750 iterations in release 2.0's first build and then
# stopped with DRT-9419, the router's pin access still listing a cell
# that the repair had taken out. The same repair is made here instead:
# design rules, setup and then hold on the parasitics of a trial route,
# which is not kept, so global routing only routes
# (SKIP_INCREMENTAL_REPAIR). On the placement estimate this tree met
# setup; on the trial route an inverter drove 0.34 pF at 2.2 ns of
# slew and setup missed by 0.39 ns. The route is taken again after the
# design repair, so that its buffers are timed on routed wires.
proc trial_route {} {
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}
trial_route
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
detailed_placement
trial_route
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
source $::env(FLOW_DIR)/hold_repair.tcl
utl::info FLW 1141 [format "Trial route after repair: setup %.3f ns, hold %.3f ns, tns %.2f ns." \
  [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
clock_report $::env(REPORTS_DIR)/4_cts_clock_trial.rpt
detailed_placement
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
