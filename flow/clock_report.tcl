# ------------------------------------------------------------------
# clock_report.tcl      Register clock arrivals by group
# ------------------------------------------------------------------

# Latest arrival at each register clock pin behind each group gate, and
# behind the register clock gates below it, with
# the parasitics of the session, written to a report of the stage. The
# project's clock skew check gives the sign-off figures; these follow the
# tree through the flow.
proc clock_leaves {net group} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} {
      set ::clock_group([$inst getName]) $group
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || [register_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          clock_leaves [$output getNet] $group
        }
      }
    }
  }
}

proc clock_report {file} {
  array unset ::clock_group
  foreach gate [group_gates] {
    clock_leaves [gate_net $gate] [name_index [$gate getName] group_gate]
  }
  set out [open $file w]
  set all {}
  foreach group {0 1 2} {
    set times {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![info exists ::clock_group([$inst getName])] || $::clock_group([$inst getName]) != $group} {
        continue
      }
      set time [get_property $pin arrival_max_rise]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend times $time
        puts $out [format "arrival %d %.3f %s" $group $time [get_full_name $pin]]
      }
    }
    lappend all {*}$times
    set line [format "group %d: %d registers, mean %.3f, min %.3f, max %.3f ns; macros %.3f to %.3f ns" \
      $group [llength $times] [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    puts $out $line
    utl::info FLW 950 $line
  }
  set line [format "all groups: skew %.3f ns, latest %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::max {*}$all]]
  puts $out $line
  utl::info FLW 951 $line
  close $out
}
