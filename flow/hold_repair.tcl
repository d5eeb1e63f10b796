# ------------------------------------------------------------------
# hold_repair.tcl      Hold repair kept off setup-critical stems
# ------------------------------------------------------------------

# The tree stage repairs to HOLD_SLACK_MARGIN; the routed repair sets
# ::hold_margin to its own margin before it sources this file.
if {![info exists ::hold_margin]} {
  set ::hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Delay cells of hold repair: the resizer's hold<N> and any delay cell on
# a signal net. Spares and the clock tree's balance cells are not theirs.
proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match clock_* $name] || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^hold\d+$} $name] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc pin_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# The pin or port that drives a net
proc pin_driver {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  return [lindex $driver 0]
}

# remove_buffers with an empty list strips every buffer, the clock tree
# included, so it gets exactly one name here
proc remove_cell {name} {
  if {[llength $name] != 1 || $name eq ""} {
    utl::error FLW 1164 "Delay cell removal called with \"$name\"."
  }
  remove_buffers $name
}

proc worst_slack_of {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Count and area of the delay cells, the worst setup path, and the worst
# setup path that runs through any of them
proc path_cells {path names} {
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    if {$previous ne "" && [regexp {^(.*)/X$} [get_full_name [get_property $point pin]] -> cell] &&
        [dict exists $names $cell]} {
      incr count
      set delay [expr {$delay + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  return [list $count $delay]
}

proc hold_summary {label} {
  set names [dict create]
  set area 0.0
  foreach inst [hold_cells] {
    dict set names [$inst getName] 1
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set paths [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} \
    [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]]
  set worst [lindex $paths 0]
  lassign [path_cells $worst $names] count delay
  set text [format "worst setup path %.3f ns to %s with %d of them (%.3f ns)" \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $count $delay]
  foreach path $paths {
    lassign [path_cells $path $names] count delay
    if {$count > 0} {
      append text [format ", worst through them %.3f ns to %s with %d (%.3f ns)" \
        [get_property $path slack] [get_full_name [get_property $path endpoint]] $count $delay]
      break
    }
  }
  utl::info FLW 1160 [format "%s: %d delay cells of hold repair, %.0f um2; %s." $label [dict size $names] $area $text]
}

# Hold slack behind a delay cell less its delay at the fast corner
proc slack_without {name} {
  set output [get_pins $name/X]
  set input [get_pins $name/A]
  set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                       [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
  return [expr {[get_property $output slack_min] - $delay}]
}

# Delay cells out again
# Each delay cell whose endpoints would keep the hold margin at the fast
# corner without it is taken out, largest slack first, and its loads are
# read again at both corners once it is out. A cell is taken out only
# where its driver keeps HOLD_SETUP_MARGIN of setup or the driver's worst
# setup path runs through the cell, so that the driver's added load costs
# no setup that matters. A cell whose loads then miss the margin, at the
# slow corner as a rule, is not put back in place: insert_buffer renames
# it and legalizes it in the detailed placer, which stopped a session
# with no repair before it (SIGFPE in pointOffMacro). The hold repair is
# made again after the pass instead, which puts the delay where the
# setup margin allows.
proc remove_idle_hold_cells {margin} {
  set candidates {}
  foreach inst [hold_cells] {
    set name [$inst getName]
    set left [slack_without $name]
    if {$left >= $margin} {
      lappend candidates [list $name $left]
    }
  }

  set removed 0
  set short 0
  set worse 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set output_net [get_nets -of_objects [get_pins $name/X]]
    set loads [pin_loads $output_net]
    set driver [pin_driver [get_nets -of_objects [get_pins $name/A]]]
    if {[llength $loads] == 0 || $driver eq "" || [llength [get_ports -quiet -of_objects $output_net]] > 0} {
      continue
    }
    set setup [get_property $driver slack_max]
    if {$setup ne "INF" && $setup < $::env(HOLD_SETUP_MARGIN) &&
        abs([get_property [get_pins $name/X] slack_max] - $setup) > 0.001} {
      continue
    }
    if {[slack_without $name] < $margin} {
      continue
    }
    remove_cell $name
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      continue
    }
    incr removed
    if {[worst_slack_of $loads min] < $margin} {
      incr short
    }
    set after [get_property $driver slack_max]
    if {$setup ne "INF" && $after < $setup - 0.001 && $after < $::env(HOLD_SETUP_MARGIN)} {
      incr worse
    }
  }
  utl::info FLW 1161 "Delay cells out again: $removed of [llength $candidates] candidates, $short of them leaving\
    an endpoint short of hold, $worse setup below the margin at their driver."
  return $short
}

# Delay cells at the endpoint
# Endpoints that the resizer left short of the margin get delay cells at
# their own input pin, which delay no other endpoint, while their own
# setup slack stays above the setup repair's margin. Each cell is timed
# after it goes in and taken out again if setup breaks.
proc delay_endpoints {margin setup_margin} {
  # Endpoint pins first: every path found is stale once a cell goes in
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin - 0.0005}]] {
    lappend pins [get_property $path endpoint]
  }
  set added 0
  set left 0
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} {
      incr left
      continue
    }
    for {set step 0} {$step < 4} {incr step} {
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} {
        break
      }
      set need [expr {$margin - $hold}]
      set master [expr {$need >= 0.2 ? "sg13g2_dlygate4sd3_1" : ($need >= 0.1 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1")}]
      insert_buffer -buffer_cell $master -load_pins $pin -buffer_name hold_endpoint
      if {![regexp {^(hold_endpoint\d*)/X$} [get_full_name [pin_driver [get_nets -of_objects $pin]]] -> cell]} {
        utl::warn FLW 1163 "No delay cell went in at [get_full_name $pin]."
        break
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_margin} {
        remove_cell $cell
        break
      }
      incr added
    }
    if {[get_property $pin slack_min] < $margin} {
      incr left
    }
  }
  utl::info FLW 1162 "[llength $pins] endpoints under the hold margin: $added delay cells at their pins, $left endpoints still under it."
  return $left
}

# Hold repair off the stems
# The resizer walks a violating path from its start and puts a delay
# cell ahead of the violating loads of each driver on it, never to take
# one out. Where the first such net is a stem shared with a
# setup-critical endpoint, its cells cost every path through it setup
# slack. With a setup margin the resizer skips any net
# on which its delay cell would leave less than HOLD_SETUP_MARGIN of
# setup and moves on down the path towards the endpoint. What is left
# after the endpoints' own cells is repaired as before, at the tool's
# setup margin of 0.
proc repair_hold_steps {margin} {
  repair_timing -hold -setup_margin $::env(HOLD_SETUP_MARGIN) -hold_margin $margin -match_cell_footprint -verbose
  if {[worst_slack -min] < $margin} {
    delay_endpoints $margin $::env(SETUP_SLACK_MARGIN)
  }
  if {[worst_slack -min] < $margin} {
    repair_timing -hold -hold_margin $margin -match_cell_footprint -verbose
  }
}

hold_summary "Before hold repair"
repair_hold_steps $::hold_margin
hold_summary "After hold repair"

# A caller can keep its delay cells by setting ::hold_removal to 0
if {![info exists ::hold_removal] || $::hold_removal} {
  if {[remove_idle_hold_cells $::hold_margin] > 0 || [worst_slack -min] < $::hold_margin} {
    repair_hold_steps $::hold_margin
  }
  hold_summary "After removal"
}
