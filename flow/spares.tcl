# ------------------------------------------------------------------
# spares.tcl      Spare cells and revision tie twins
# ------------------------------------------------------------------

# Cell content of one site, as master and count
proc spare_cluster {kind} {
  set counts [dict create]
  set entries $::env(SPARE_CLUSTER)
  if {$kind eq "unit"} {
    lappend entries {*}$::env(SPARE_UNIT_EXTRA)
  }
  foreach entry $entries {
    lassign [split $entry :] master count
    dict incr counts sg13g2_$master $count
  }
  return $counts
}

proc spare_sites {} {
  set sites {}
  set file [open $::env(SPARE_SITES)]
  gets $file header
  if {$header ne "site,x,y,kind,unit,flops"} {
    utl::error FLW 1001 "Spare site file $::env(SPARE_SITES) has the header '$header'."
  }
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend sites [split $line ,]
  }
  close $file
  return $sites
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1002 "Spare cell $name is not in the libraries."
  }
  return $master
}

# New tie with its own net
proc spare_tie {block master_name name x y} {
  set tie [odb::dbInst_create $block [spare_master $master_name] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
  lappend ::spare_held $tie
  return $net
}

# Spare gates and ties are held against repair and dead-logic removal. A
# held cell gets no supply connection, so this comes after global_connect.
# The tie nets are held as soon as they are connected, which keeps the
# sharing off them.
proc hold_spares {} {
  foreach object $::spare_held {
    $object setDoNotTouch 1
  }
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Each site gets one cluster, packed in rows from its south-west corner.
# Gate inputs and flop data inputs share low ties of up to eight loads,
# flop resets a high tie. Flops join group 0's clock and the scan enable
# here, and the stitching then moves them to their group and chain like
# every other flop.
proc insert_spares {} {
  set ::spare_held {}
  set block [flow_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_length [dbu $::env(SPARE_ROW_LENGTH)]
  set clock [gate_net [lindex [group_gates] 0]]
  set enable [[[lindex [scan_out_muxes] 0] findITerm S] getNet]
  set flop_master [spare_master $::env(SPARE_FLOP)]
  set cell_count 0
  set flop_count 0
  set tie_count 0

  foreach entry [spare_sites] {
    lassign $entry name x_um y_um kind unit flops
    if {$kind ni {grid unit}} {
      utl::error FLW 1007 "Spare site $name has the kind '$kind'."
    }
    set cells {}
    set width 0
    foreach {master_name count} [spare_cluster $kind] {
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $master_name "spare_${name}_[string range $master_name 7 end]_$k"]
      }
    }
    for {set k 0} {$k < $flops} {incr k} {
      lappend cells [list $::env(SPARE_FLOP) "spare_${name}_flop_$k"]
    }

    # The cluster is centred on the site, one tie per eight tied pins
    foreach cell $cells {
      incr width [[spare_master [lindex $cell 0]] getWidth]
    }
    set tie_width [[spare_master sg13g2_tielo] getWidth]
    set tied [expr {[llength $cells] * 3}]
    incr width [expr {($tied / 8 + 2) * $tie_width}]
    set rows [expr {($width + $row_length - 1) / $row_length}]
    set x0 [expr {[dbu $x_um] - $row_length / 2}]
    set y0 [expr {(([dbu $y_um] - $rows * $row_height / 2) / $row_height) * $row_height}]
    set x $x0
    set y $y0

    # Cells in rows
    set low_pins {}
    set high_pins {}
    foreach cell $cells {
      lassign $cell master_name inst_name
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master $inst_name]
      if {$x - $x0 + [$master getWidth] > $row_length} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      if {$master eq $flop_master} {
        lappend low_pins [$inst findITerm D]
        lappend high_pins [$inst findITerm RESET_B]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm CLK] connect $clock
        incr flop_count
      } else {
        lappend ::spare_held $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend low_pins $iterm
          }
        }
        incr cell_count
      }
    }

    # Ties
    set index 0
    foreach {pins master_name} [list $low_pins sg13g2_tielo $high_pins sg13g2_tiehi] {
      for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set net [spare_tie $block $master_name "spare_${name}_tie_$index" $x $y]
        incr x [[spare_master $master_name] getWidth]
        foreach iterm [lrange $pins $first [expr {$first + 7}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
        incr tie_count
      }
    }
  }
  utl::info FLW 1003 "Spare cells: $cell_count gates and $flop_count flops at [llength [spare_sites]] sites, $tie_count ties."
}

# ------------------------------------------------------------------
# Revision ties
# ------------------------------------------------------------------

# The placer sees no net on a bit's high tie and leaves it anywhere, so it
# is moved beside the bit's low tie for detailed placement to legalize
proc place_revision_ties {} {
  set block [flow_block]
  for {set bit 0} {$bit < 8} {incr bit} {
    set path "u_core.u_status_unit.metal_bit\\\[$bit\\\].u_revision_bit"
    set low [$block findInst "$path.u_low"]
    set high [$block findInst "$path.u_high"]
    if {$low eq "NULL" || $high eq "NULL"} {
      utl::error FLW 1004 "Revision ties of metal bit $bit are missing."
    }
    lassign [$low getLocation] x y
    $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  }
  utl::info FLW 1005 "Revision ties: 8 high ties placed beside their low ties."
}
