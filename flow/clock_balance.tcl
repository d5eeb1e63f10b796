# ------------------------------------------------------------------
# clock_balance.tcl      Clock arrivals and balance cells
# ------------------------------------------------------------------

# Callers set ::clock_parasitics (placement or global_routing) and
# ::delay_prefix, which names the cells that they add.

proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register and macro clock pins below a net, with each pin's arrival
proc leaf_arrivals {net} {
  set flops {}
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst] || [register_gate $inst]} {
      # Dummy loads of the tree builder drive nothing
      if {[output_net $inst] eq "NULL"} {
        continue
      }
      lassign [leaf_arrivals [output_net $inst]] below_flops below_macros
      lappend flops {*}$below_flops
      lappend macros {*}$below_macros
    } else {
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::clock_arrivals $key]} {
        continue
      }
      set arrival [dict get $::clock_arrivals $key]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $arrival
      } else {
        lappend flops $arrival
      }
    }
  }
  return [list $flops $macros]
}

# Latest arrival at every register and macro clock pin, and at the clock
# pad's input, from which the insertion counts
proc update_arrivals {} {
  set ::clock_arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set ::clock_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [get_property $pin arrival_max_rise]
    }
  }
  set ::pad_arrival [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / max(1, [llength $values])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------
# Balance cells on a clock path
# ------------------------------------------------------------------

# Every cell that a balance step adds is named after ::delay_prefix,
# which starts with clock_delay
proc balance_cell {inst} {
  return [string match clock_delay* [$inst getName]]
}

# Clock input of a cell of the clock network, or NULL where the walk
# towards the pad ends (the clock mux, a pad)
proc clock_input {inst} {
  if {[tree_cell $inst]} {
    return [$inst findITerm A]
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return "NULL"
}

proc balance_cells_above {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[balance_cell $driver]} {
      incr count
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $count
}

# Most balance cells on a path from a net down to a clock pin
proc balance_cells_below {net} {
  set most 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [clock_input $inst] eq "NULL" || [output_net $inst] eq "NULL"} {
      continue
    }
    set count [expr {[balance_cells_below [output_net $inst]] + [balance_cell $inst]}]
    set most [expr {max($most, $count)}]
  }
  return $most
}

# Clock pins below a pin where a balance cell would go, and the balance
# cells that the most loaded path through it already has
proc pins_below {iterm} {
  set inst [$iterm getInst]
  if {[clock_input $inst] ne "NULL" && [output_net $inst] ne "NULL"} {
    return [concat {*}[leaf_arrivals [output_net $inst]]]
  }
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  return [expr {[dict exists $::clock_arrivals $key] ? [dict get $::clock_arrivals $key] : {}}]
}

proc balance_cells_through {iterm} {
  set inst [$iterm getInst]
  set count [balance_cells_above $iterm]
  if {[clock_input $inst] ne "NULL" && [output_net $inst] ne "NULL"} {
    incr count [expr {[balance_cell $inst] + [balance_cells_below [output_net $inst]]}]
  }
  return $count
}

# ------------------------------------------------------------------
# Adding and removing balance cells
# ------------------------------------------------------------------

# Delay of each balance cell at slow, driving one clock input, first
# from the Liberty tables and then the largest seen in this session
set ::balance_delays [dict create \
  sg13g2_buf_2         0.13 \
  sg13g2_dlygate4sd1_1 0.30 \
  sg13g2_dlygate4sd2_1 0.40 \
  sg13g2_dlygate4sd3_1 0.70]

proc learn_delays {} {
  foreach inst [[flow_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![balance_cell $inst] || ![dict exists $::balance_delays $master]} {
      continue
    }
    set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                     - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    if {$delay > [dict get $::balance_delays $master]} {
      dict set ::balance_delays $master $delay
    }
  }
}

# Largest balance cell that does not overshoot the gap
proc balance_master {gap} {
  set best sg13g2_buf_2
  dict for {master delay} $::balance_delays {
    if {$delay <= $gap && $delay > [dict get $::balance_delays $best]} {
      set best $master
    }
  }
  return $best
}

# One balance cell between a clock pin and its net, sized to the gap, or
# the cell named. It is refused, and 0 returned, where a clock pin below
# would then have more than CLOCK_BALANCE_CELLS balance cells above it,
# or an insertion over CLOCK_INSERTION_CAP from the clock pad.
set ::delay_count 0
set ::balance_refused [dict create count 0 cap 0]
proc delay_ahead {iterm gap {name ""} {refresh 1}} {
  if {[balance_cells_through $iterm] >= $::env(CLOCK_BALANCE_CELLS)} {
    dict incr ::balance_refused count
    return 0
  }
  set below [pins_below $iterm]
  set room $gap
  if {[llength $below] > 0} {
    set room [expr {$::pad_arrival + $::env(CLOCK_INSERTION_CAP) - [tcl::mathfunc::max {*}$below]}]
  }
  if {$name eq ""} {
    set name [balance_master [expr {min($gap, $room)}]]
  }
  if {[dict get $::balance_delays $name] > $room} {
    dict incr ::balance_refused cap
    return 0
  }
  set block [flow_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${::delay_prefix}_$::delay_count"]
  set net [odb::dbNet_create $block "${::delay_prefix}_${::delay_count}_net"]
  $net setSigType CLOCK
  set driver_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $driver_net
  [$cell findITerm X] connect $net
  $cell setLocation {*}[[$iterm getInst] getOrigin]
  $cell setPlacementStatus PLACED
  lappend ::balance_added $cell
  incr ::delay_count
  if {$refresh} {
    refresh_arrivals
  }
  return 1
}

# A balance cell is taken out again, its loads joined to its input net
proc remove_balance {cell} {
  set net [output_net $cell]
  set input [[$cell findITerm A] getNet]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Arrivals after a change. A cell whose registers or macros the new
# timing puts over the insertion cap comes out again, since the table's
# delay can fall short of the cell's own.
set ::balance_added {}
proc refresh_arrivals {} {
  estimate_parasitics -$::clock_parasitics
  update_arrivals
  learn_delays
  set over {}
  foreach cell $::balance_added {
    set below [concat {*}[leaf_arrivals [output_net $cell]]]
    if {[llength $below] > 0 && [tcl::mathfunc::max {*}$below] - $::pad_arrival > $::env(CLOCK_INSERTION_CAP)} {
      lappend over $cell
    }
  }
  set ::balance_added {}
  if {[llength $over] > 0} {
    foreach cell $over {
      remove_balance $cell
    }
    dict incr ::balance_refused cap [llength $over]
    estimate_parasitics -$::clock_parasitics
    update_arrivals
  }
}

# ------------------------------------------------------------------
# Balance of taps and groups
# ------------------------------------------------------------------

# The tree builder names its own nets after the tap, so a tap net is
# told by its driver, the last feed buffer
proc tap_nets {group} {
  set nets {}
  foreach net [[flow_block] getNets] {
    if {[string match "clock_tap_${group}_*" [$net getName]]
        && [string match "clock_feed_*" [[net_driver $net] getName]]} {
      lappend nets $net
    }
  }
  return $nets
}

# Points of one level of the tree, each {name pin net}: the pin where
# balance cells go and the net whose registers it clocks. A cell sized to
# the gap goes in ahead of every point earlier than the latest by the
# window and 0.05 ns or more, until none is or none can take one.
proc balance_points {label points window {master ""}} {
  for {set round 0} {$round < 6} {incr round} {
    set means [lmap point $points {mean [lindex [leaf_arrivals [lindex $point 2]] 0]}]
    set latest [tcl::mathfunc::max {*}$means]
    utl::info FLW 995 "$label: [lmap point $points m $means {format {%s %.3f} [lindex $point 0] $m}]."
    set added 0
    foreach point $points m $means {
      if {$latest - $m >= $window + 0.05} {
        incr added [delay_ahead [lindex $point 1] [expr {$latest - $m}] $master 0]
      }
    }
    if {$added == 0} {
      return
    }
    refresh_arrivals
  }
}
