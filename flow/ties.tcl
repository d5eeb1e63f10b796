# ------------------------------------------------------------------
# ties.tcl      Tie cells shared by nearby loads
# ------------------------------------------------------------------

proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 941 "Tie cell [plain_name [$tie getName]] has no output pin."
}

set block [flow_block]
set span [dbu $::env(TIE_SHARE_SPAN)]

# Liberty's default fanout limit
set max_loads 8

set counts {}
set area_before 0.0
set area_after 0.0
set longest 0
set longest_net ""

foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 948 "Tie cell $master_name is not in the libraries."
  }
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]

  # Loads
  set ties {}
  set loads {}
  set kept 0
  foreach tie [insts_matching * $master_name] {
    set output [tie_output $tie]
    set net [$output getNet]
    if {[$tie isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])} {
      incr kept
      continue
    }
    if {$net eq "NULL"} {
      utl::error FLW 942 "Tie cell [plain_name [$tie getName]] drives no net."
    }
    set net_loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal] || ![$inst isPlaced] || !$found} {
        utl::error FLW 943 "Tie net [plain_name [$net getName]] reaches [plain_name [$inst getName]]/[[$iterm getMTerm] getName], a driver, an unplaced cell or a pin without shapes."
      }
      lappend net_loads [list $x $y $iterm $tie]
    }
    if {[llength [$net getBTerms]] > 0 || [llength $net_loads] == 0} {
      utl::error FLW 944 "Tie net [plain_name [$net getName]] has a port or no load."
    }
    lappend ties $tie
    lappend loads {*}$net_loads
  }
  set before [expr {[llength $ties] + $kept}]

  # Clusters
  # Each cluster starts at the westmost free load and takes the nearest
  # free loads while their box stays within the span, up to the fanout
  # limit.
  set loads [lsort -integer -index 1 $loads]
  set loads [lsort -integer -index 0 $loads]
  set buckets {}
  set index 0
  foreach load $loads {
    lassign $load x y
    dict lappend buckets [list [expr {$x / $span}] [expr {$y / $span}]] $index
    incr index
  }
  set taken {}
  set clusters {}
  set index 0
  foreach load $loads {
    if {[dict exists $taken $index]} {
      incr index
      continue
    }
    lassign $load x y
    set column [expr {$x / $span}]
    set row [expr {$y / $span}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {$other == $index || [dict exists $taken $other]} {
            continue
          }
          lassign [lindex $loads $other] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance <= $span} {
            lappend near [list $distance $other]
          }
        }
      }
    }

    set members [list $index]
    lassign [list $x $x $y $y] x_min x_max y_min y_max
    foreach pair [lsort -integer -index 0 $near] {
      if {[llength $members] == $max_loads} {
        break
      }
      set other [lindex $pair 1]
      lassign [lindex $loads $other] other_x other_y
      set box [list [expr {min($x_min, $other_x)}] [expr {max($x_max, $other_x)}] \
        [expr {min($y_min, $other_y)}] [expr {max($y_max, $other_y)}]]
      if {[lindex $box 1] - [lindex $box 0] + [lindex $box 3] - [lindex $box 2] <= $span} {
        lassign $box x_min x_max y_min y_max
        lappend members $other
      }
    }
    foreach member $members {
      dict set taken $member 1
    }
    lappend clusters $members
    incr index
  }
  if {[llength $clusters] > [llength $ties]} {
    utl::error FLW 945 "[llength $clusters] clusters of $master_name loads need more tie cells than the [llength $ties] in the netlist."
  }

  # Reconnection
  # A cluster keeps the tie of one of its own loads where it can, so that
  # fewer pins move. The tie goes to the centre of its loads. On a row of
  # macro pins that lies inside the keep-out, and detailed placement then
  # moves it out by up to about 25 um.
  set used {}
  set spare 0
  foreach members $clusters {
    set tie ""
    foreach member $members {
      set candidate [lindex $loads $member 3]
      if {![dict exists $used $candidate]} {
        set tie $candidate
        break
      }
    }
    while {$tie eq ""} {
      set candidate [lindex $ties $spare]
      incr spare
      if {![dict exists $used $candidate]} {
        set tie $candidate
      }
    }
    dict set used $tie 1
    set net [[tie_output $tie] getNet]

    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign [lindex $loads $member] x y iterm
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set count [llength $members]
    $tie setLocation [expr {$x_sum / $count - [$master getWidth] / 2}] \
      [expr {$y_sum / $count - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
  }

  # Freed ties
  foreach tie $ties {
    if {[dict exists $used $tie]} {
      continue
    }
    set net [[tie_output $tie] getNet]
    if {[llength [$net getITerms]] != 1} {
      utl::error FLW 946 "Freed tie net [plain_name [$net getName]] still has loads."
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }

  # Longest tie net ahead of legalization
  foreach tie [dict keys $used] {
    set net [[tie_output $tie] getNet]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $longest} {
      set longest [expr {[$box dx] + [$box dy]}]
      set longest_net [plain_name [$net getName]]
    }
  }

  set after [expr {[dict size $used] + $kept}]
  lappend counts "$master_name $before to $after"
  set area_before [expr {$area_before + $before * $cell_area}]
  set area_after [expr {$area_after + $after * $cell_area}]
}

utl::info FLW 947 [format "Tie sharing within a span of %.1f um: %s, area %.0f to %.0f um2, longest tie net %.1f um half-perimeter (%s)." \
  $::env(TIE_SHARE_SPAN) [join $counts {, }] $area_before $area_after [um $longest] $longest_net]
