# ------------------------------------------------------------------
# clock_report.tcl      Register clock arrivals by group and tap
# ------------------------------------------------------------------

# Latest arrival at each register clock pin behind each group gate, and
# behind the register clock gates below it, with the parasitics of the
# session, written to a report of the stage. The project's clock skew
# check gives the sign-off figures; these follow the tree through the
# flow.
proc clock_leaves {net key table} {
  upvar #0 $table leaves
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
      set leaves([$inst getName]) $key
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || [register_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          clock_leaves [$output getNet] $key $table
        }
      }
    }
  }
}

# Balance cells (clock_delay*) between the clock pad and a pin
proc balance_cells_on_path {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[string match clock_delay* [$driver getName]]} {
      incr count
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$driver getMaster] getName]]} {
      break
    }
    set net [$input getNet]
  }
  return $count
}

proc clock_report {file} {
  array unset ::clock_group
  array unset ::clock_tap
  foreach gate [group_gates] {
    clock_leaves [gate_net $gate] [name_index [$gate getName] group_gate] ::clock_group
  }
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clock_tap_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match clock_feed_* [[$iterm getInst] getName]]} {
        clock_leaves $net [$net getName] ::clock_tap
        lappend taps [$net getName]
      }
    }
  }
  set out [open $file w]
  set all {}
  set latest 0
  set registers [dict create 0 {} 1 {} 2 {}]
  set macros [dict create 0 {} 1 {} 2 {}]
  set tap_times [dict create]
  set depths [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set time [get_property $pin arrival_max_rise]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    dict lappend depths [balance_cells_on_path $iterm] [get_full_name $pin]
    if {[info exists ::clock_tap([$inst getName])]} {
      dict lappend tap_times $::clock_tap([$inst getName]) [list $kind $time]
    }
    if {![info exists ::clock_group([$inst getName])]} {
      continue
    }
    set group $::clock_group([$inst getName])
    set latest [expr {max($latest, $time)}]
    if {$kind eq "macro"} {
      dict lappend macros $group $time
    } else {
      dict lappend registers $group $time
      lappend all $time
      puts $out [format "arrival %d %.3f %s" $group $time [get_full_name $pin]]
    }
  }
  foreach group {0 1 2} {
    set times [dict get $registers $group]
    set macro_times [dict get $macros $group]
    set line [format "group %d: %d registers, mean %.3f, min %.3f, max %.3f ns; %s" \
      $group [llength $times] [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[llength $macro_times] == 0 ? "no macros" : [format "macros %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]}]]
    puts $out $line
    utl::info FLW 950 $line
  }

  # Taps
  foreach tap [lsort $taps] {
    set registers_here {}
    foreach entry [dict get $tap_times $tap] {
      lassign $entry kind time
      if {$kind eq "register"} {
        lappend registers_here $time
      }
    }
    set macros_here [expr {[llength [dict get $tap_times $tap]] - [llength $registers_here]}]
    if {[llength $registers_here] == 0} {
      continue
    }
    set line [format "%s: %d sinks, %d registers, %d macros; registers mean %.3f, min %.3f, max %.3f ns" \
      $tap [llength [dict get $tap_times $tap]] [llength $registers_here] $macros_here \
      [expr {[::tcl::mathop::+ {*}$registers_here] / [llength $registers_here]}] \
      [tcl::mathfunc::min {*}$registers_here] [tcl::mathfunc::max {*}$registers_here]]
    puts $out $line
    utl::info FLW 952 $line
  }

  # Balance cells
  set most [tcl::mathfunc::max {*}[dict keys $depths]]
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay* [$inst getName]]} {
      dict incr cells [[$inst getMaster] getName]
    }
  }
  set line [format "balance cells: %d (%s); at most %d above a clock pin, at %d pins, e.g. %s" \
    [::tcl::mathop::+ 0 {*}[dict values $cells]] [join [lmap {master count} $cells {format "%s %d" $master $count}] ", "] \
    $most [llength [dict get $depths $most]] [lindex [dict get $depths $most] 0]]
  puts $out $line
  utl::info FLW 953 $line

  set pad [get_property [get_pins u_pad_core_clk/pad] arrival_max_rise]
  set line [format "all groups: skew %.3f ns, latest %.3f ns; insertion %.3f ns from the pad input at %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::max {*}$all] \
    [expr {$latest - $pad}] $pad]
  puts $out $line
  utl::info FLW 951 $line
  close $out
}
