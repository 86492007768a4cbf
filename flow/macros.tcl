# ============================================================================
# macros.tcl : SRAM placement by wrapper and master
# ============================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

set row       [lindex [$block getRows] 0]
set site      [$row getSite]
set site_step [expr {double([$site getWidth]) / $dbu}]
set row_step  [expr {double([$site getHeight]) / $dbu}]

# Macros stand on the site grid, so that the rows around them stay whole.
proc snap {value origin step {direction down}} {
  set steps [expr {($value - $origin) / $step}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {round(($origin + $steps * $step) * 1000) / 1000.0}]
}

# ============================================================================
# Find the SRAMs
# ============================================================================

# wrapper       master                            orientation
set srams {
  u_tone_a      RM_IHPSG13_1P_256x48_c2_bm_bist   R0
  u_tone_b      RM_IHPSG13_1P_256x48_c2_bm_bist   MX
  u_ifft_ping   RM_IHPSG13_1P_256x64_c2_bm_bist   R0
  u_ifft_pong   RM_IHPSG13_1P_256x64_c2_bm_bist   R0
  u_cov         RM_IHPSG13_1P_256x64_c2_bm_bist   MX
  u_mag         RM_IHPSG13_1P_256x32_c2_bm_bist   MX
}

set placed_count 0
foreach {wrapper master orientation} $srams {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])$wrapper\[./\]u_sram\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "expected one $master in $wrapper, found [llength $found]"
  }
  set macro($wrapper)  [lindex $found 0]
  set orient($wrapper) $orientation
  set width($wrapper)  [expr {double([[$macro($wrapper) getMaster] getWidth]) / $dbu}]
  set height($wrapper) [expr {double([[$macro($wrapper) getMaster] getHeight]) / $dbu}]
  incr placed_count
}

set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
if {$all_macros != $placed_count} {
  utl::error FLW 912 "the netlist has $all_macros macros, the floorplan places $placed_count"
}

# ============================================================================
# Positions
# ============================================================================

# ---- north: IFFT buffers in the corners, pins facing south ------------------
set north_y      [snap [expr {$core_y1 - $height(u_ifft_ping)}] $core_y0 $row_step]
set x(u_ifft_ping) $core_x0
set y(u_ifft_ping) $north_y
set x(u_ifft_pong) [snap [expr {$core_x1 - $width(u_ifft_pong)}] $core_x0 $site_step]
set y(u_ifft_pong) $north_y

set north_gap [expr {$x(u_ifft_pong) - $x(u_ifft_ping) - $width(u_ifft_ping)}]
if {$north_gap < $::env(NORTH_GAP)} {
  utl::error FLW 913 [format "the gap between the IFFT buffers is %.1f um, less than %s um" $north_gap $::env(NORTH_GAP)]
}

# ---- west: tone buffers face to face, centred below the north row -----------
set pair_height  [expr {$height(u_tone_a) + $::env(TONE_CHANNEL) + $height(u_tone_b)}]
set west_space   [expr {$north_y - $channel - $core_y0}]
set x(u_tone_b)  $core_x0
set y(u_tone_b)  [snap [expr {$core_y0 + ($west_space - $pair_height) / 2}] $core_y0 $row_step]
set x(u_tone_a)  $core_x0
set y(u_tone_a)  [snap [expr {$y(u_tone_b) + $height(u_tone_b) + $::env(TONE_CHANNEL)}] $core_y0 $row_step up]

# ---- south: magnitude buffer in the corner, covariance buffer west of it ----
# Their gap holds rows, so it spans a strap pitch, which puts a TopMetal1
# strap of each supply in it.
set x(u_mag)     [snap [expr {$core_x1 - $width(u_mag)}] $core_x0 $site_step]
set y(u_mag)     $core_y0
set x(u_cov)     [snap [expr {$x(u_mag) - $::env(SOUTH_GAP) - $width(u_cov)}] $core_x0 $site_step]
set y(u_cov)     $core_y0

# ============================================================================
# Placement and channel checks
# ============================================================================

foreach {wrapper master orientation} $srams {
  place_macro -macro_name [$macro($wrapper) getName] -location [list $x($wrapper) $y($wrapper)] \
    -orientation $orientation -exact
  $macro($wrapper) setPlacementStatus LOCKED
  set box($wrapper) [list $x($wrapper) $y($wrapper) \
    [expr {$x($wrapper) + $width($wrapper)}] [expr {$y($wrapper) + $height($wrapper)}]]
}

# Facing edges closer than a channel leave no room to route out of the pins.
set wrappers [array names box]
foreach first $wrappers {
  foreach second $wrappers {
    if {[string compare $first $second] >= 0} continue
    lassign $box($first) ax0 ay0 ax1 ay1
    lassign $box($second) bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {max($gap_x, $gap_y) < $channel - 1e-3} {
      utl::error FLW 914 [format "%s and %s stand %.1f um apart, less than the %s um channel" \
        $first $second [expr {max($gap_x, $gap_y)}] $channel]
    }
  }
}

# ============================================================================
# Soft blockages in narrow channels
# ============================================================================

# The placer fills narrow channels with logic, and global routing then
# overflows at their mouths.  Soft blockages keep global placement out and
# still let repair buffers in.
set narrow $::env(NARROW_CHANNEL)
set edges  [list [list $core_x0 $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 $core_x1 $core_y1] \
                 [list $core_x0 $core_y0 $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 $core_y1]]
set obstacles $edges
foreach wrapper $wrappers {
  lappend obstacles $box($wrapper)
}
set blockages 0
foreach wrapper $wrappers {
  lassign $box($wrapper) ax0 ay0 ax1 ay1
  foreach other $obstacles {
    if {$other eq $box($wrapper)} continue
    lassign $other bx0 by0 bx1 by1
    set overlap_x0 [expr {max($ax0, $bx0)}]
    set overlap_x1 [expr {min($ax1, $bx1)}]
    set overlap_y0 [expr {max($ay0, $by0)}]
    set overlap_y1 [expr {min($ay1, $by1)}]
    set area {}
    if {$overlap_y1 > $overlap_y0 && $bx0 >= $ax1 && $bx0 - $ax1 > $row_step && $bx0 - $ax1 < $narrow} {
      set area [list $ax1 $overlap_y0 $bx0 $overlap_y1]
    } elseif {$overlap_x1 > $overlap_x0 && $by0 >= $ay1 && $by0 - $ay1 > $row_step && $by0 - $ay1 < $narrow} {
      set area [list $overlap_x0 $ay1 $overlap_x1 $by0]
    } elseif {$overlap_y1 > $overlap_y0 && $ax0 >= $bx1 && $ax0 - $bx1 > $row_step && $ax0 - $bx1 < $narrow && $bx0 == $bx1} {
      set area [list $bx1 $overlap_y0 $ax0 $overlap_y1]
    } elseif {$overlap_x1 > $overlap_x0 && $ay0 >= $by1 && $ay0 - $by1 > $row_step && $ay0 - $by1 < $narrow && $by0 == $by1} {
      set area [list $overlap_x0 $by1 $overlap_x1 $ay0]
    }
    if {$area eq ""} continue
    lassign $area blockage_x0 blockage_y0 blockage_x1 blockage_y1
    set blockage [odb::dbBlockage_create $block \
      [expr {round($blockage_x0 * $dbu)}] [expr {round($blockage_y0 * $dbu)}] \
      [expr {round($blockage_x1 * $dbu)}] [expr {round($blockage_y1 * $dbu)}]]
    $blockage setSoft
    incr blockages
    puts [format "Soft blockage %.1f %.1f %.1f %.1f beside %s" {*}$area $wrapper]
  }
}
puts "Placed $placed_count SRAMs, $blockages soft blockages"

# ---- rows beside the SRAMs' n-well edges ---------------------------------------
source $::env(FLOW_HOOKS)/well_gap.tcl
set cut_rows [lindex [::well_gap::cut_rows $block] 0]
puts "Rows cut beside SRAM n-wells: [llength $cut_rows]"
