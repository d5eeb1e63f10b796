# ------------------------------------------------------------------
# macros.tcl      Macro tiers, columns and keep-outs
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [flow_block]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]

set frame_stores [frame_stores]
set conn_memories [conn_memories]
set fs_master [[lindex $frame_stores 0] getMaster]
set cm_master [[lindex $conn_memories 0] getMaster]
set fs_width [um [$fs_master getWidth]]
set fs_height [um [$fs_master getHeight]]
set cm_width [um [$cm_master getWidth]]
set cm_height [um [$cm_master getHeight]]

# Tiers, south to north
# The three bands keep the ratio of their nominal heights and take
# whatever height the macros and gaps leave.
set stack [expr {2 * ($cm_height + $::env(MACRO_GAP) + $fs_height)}]
set bands [expr {$::env(RECEIVE_BAND) + $::env(CENTRAL_CHANNEL) + $::env(TRANSMIT_BAND)}]
set scale [expr {($core_height - $stack) / $bands}]
if {$scale < 0.5} {
  utl::error FLW 1010 [format "Core height %.1f um leaves the bands only %.0f%% of their height." \
    $core_height [expr {100 * $scale}]]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set lower_cm_y [expr {$core_y + $::env(RECEIVE_BAND) * $scale}]
set lower_fs_y [expr {$lower_cm_y + $cm_height + $::env(MACRO_GAP)}]
set upper_fs_y [expr {$lower_fs_y + $fs_height + $::env(CENTRAL_CHANNEL) * $scale}]
set upper_cm_y [expr {$upper_fs_y + $fs_height + $::env(MACRO_GAP)}]

# Columns, centred, group 2c below and 2c + 1 above
set column_width [expr {max($fs_width, $cm_width)}]
set columns [expr {3 * $column_width + 2 * $::env(COLUMN_CHANNEL)}]
set first_column_x [expr {$core_x + ($core_width - $columns) / 2}]

# Macros sit on the site grid across and on the manufacturing grid upright,
# so that the tiers keep their heights exactly; rows under them are cut.
proc place_sram {inst x y orient} {
  upvar core_x core_x site_width site_width
  set grid [um [[[ord::get_db] getTech] getManufacturingGrid]]
  set x [snap $x $core_x $site_width]
  set y [snap $y 0 $grid]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

for {set c 0} {$c < 3} {incr c} {
  set column_x [expr {$first_column_x + $c * ($column_width + $::env(COLUMN_CHANNEL))}]
  set fs_x [expr {$column_x + ($column_width - $fs_width) / 2}]
  set cm_x [expr {$column_x + ($column_width - $cm_width) / 2}]
  set lower [expr {2 * $c}]
  set upper [expr {2 * $c + 1}]
  place_sram [lindex $conn_memories $lower] $cm_x $lower_cm_y $::env(LOWER_CONN_MEMORY_ORIENT)
  place_sram [lindex $frame_stores $lower] $fs_x $lower_fs_y $::env(LOWER_FRAME_STORE_ORIENT)
  place_sram [lindex $frame_stores $upper] $fs_x $upper_fs_y $::env(UPPER_FRAME_STORE_ORIENT)
  place_sram [lindex $conn_memories $upper] $cm_x $upper_cm_y $::env(UPPER_CONN_MEMORY_ORIENT)
}

# Keep-outs
# Each macro gets a halo and a hard placement blockage over it, so that
# the gaps between pinless edges stay empty.
set keepout [dbu $::env(MACRO_KEEPOUT)]
foreach inst [concat $frame_stores $conn_memories] {
  odb::dbBox_create $inst $keepout $keepout $keepout $keepout
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout, [$core yMax])}]
}

# Channel mouths
# Where the column channels meet the central channel, the buses that rise
# in the column channels turn into it, and global routing overflowed on
# Metal3 and Metal5 there. The placer fills them to half its density.
set boxes [lsort -integer -index 0 [lmap inst $frame_stores {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set lower_top [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
set reach [dbu $::env(CHANNEL_MOUTH_REACH)]
set mouths 0
foreach box $boxes next [lrange $boxes 1 end] {
  if {$next eq "" || [lindex $next 0] <= [lindex $box 2]} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [expr {[lindex $box 2] - $reach}] $lower_top \
    [expr {[lindex $next 0] + $reach}] $upper_bottom]
  $blockage setMaxDensity $::env(CHANNEL_MOUTH_DENSITY)
  incr mouths
}
utl::info FLW 1013 "$mouths channel mouths held at $::env(CHANNEL_MOUTH_DENSITY)% density."

# Column channels
# Along each tier of macros the column channels between the frame stores
# are the upright routes that cross no macro, beside Metal4 between the
# frame stores' own Metal4 shapes. Global placement filled them with
# output-timer registers, buffers and hold cells, and global routing then
# took 155 nets around them at over three times their length (up to
# 5.5 mm for a net spanning 1.5 mm), the worst setup path -3.9 ns. A soft
# blockage keeps global placement out of each channel over the height of
# its tier; legalization may still put tree and repair cells there.
set lower_bottom [tcl::mathfunc::min {*}[lmap inst $conn_memories {[$inst getBBox] yMin}]]
set upper_top [tcl::mathfunc::max {*}[lmap inst $conn_memories {[$inst getBBox] yMax}]]
set channels 0
foreach box $boxes next [lrange $boxes 1 end] {
  if {$next eq "" || [lindex $next 0] <= [lindex $box 2]} {
    continue
  }
  foreach {bottom top} [list [expr {$lower_bottom - $keepout}] [expr {$lower_top + $keepout}] \
                             [expr {$upper_bottom - $keepout}] [expr {$upper_top + $keepout}]] {
    set blockage [odb::dbBlockage_create $block [expr {[lindex $box 2] + $keepout}] $bottom \
      [expr {[lindex $next 0] - $keepout}] $top]
    $blockage setSoft
    incr channels
  }
}
if {$channels != 4} {
  utl::error FLW 1014 "$channels column channel blockages, not 4."
}
utl::info FLW 1015 "$channels column channel stretches kept from global placement."
