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

# Latest arrival at every register and macro clock pin
proc update_arrivals {} {
  set ::clock_arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set ::clock_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [get_property $pin arrival_max_rise]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / max(1, [llength $values])}]
}

# One delay cell between a clock pin and its net, sized to the gap, or
# the cell named
set ::delay_count 0
proc delay_ahead {iterm gap {name ""} {refresh 1}} {
  if {$name eq ""} {
    set name [expr {$gap >= 0.75 ? "sg13g2_dlygate4sd3_1" : ($gap >= 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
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
  incr ::delay_count
  if {$refresh} {
    estimate_parasitics -$::clock_parasitics
    update_arrivals
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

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

# A balance buffer ahead of a pin is taken out again, its loads joined
# to its input net. Only the plain buffers of the tap and group balance
# qualify.
proc remove_ahead {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]
      || [[$driver getMaster] getName] ne "sg13g2_buf_2"} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# Points of one level of the tree, each {name pin net}: the pin where
# balance cells go and the net whose registers it clocks. Buffers come
# out ahead of every point later than the earliest by the window or
# more, and where none can, go in ahead of the points earlier than the
# latest. A point is never moved back the way it came, which would
# swing it around the window for good.
proc balance_points {label points window} {
  set removed {}
  set added {}
  for {set round 0} {$round < 12} {incr round} {
    set means [lmap point $points {mean [lindex [leaf_arrivals [lindex $point 2]] 0]}]
    set latest [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    utl::info FLW 995 "$label: [lmap point $points m $means {format {%s %.3f} [lindex $point 0] $m}]."
    if {$latest - $earliest < $window} {
      return
    }
    set acted 0
    foreach point $points m $means {
      set name [lindex $point 0]
      if {$m - $earliest >= $window && $name ni $added && [remove_ahead [lindex $point 1]]} {
        lappend removed $name
        set acted 1
      }
    }
    if {!$acted} {
      foreach point $points m $means {
        set name [lindex $point 0]
        if {$latest - $m >= $window + 0.05 && $name ni $removed} {
          delay_ahead [lindex $point 1] [expr {$latest - $m}] sg13g2_buf_2 0
          lappend added $name
          set acted 1
        }
      }
    }
    if {!$acted} {
      return
    }
    estimate_parasitics -$::clock_parasitics
    update_arrivals
  }
}
