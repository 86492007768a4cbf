# ============================================================================
# layout_boxes.tcl : die, macro, cell and pin boxes of a database
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_BOXES) w]

# Instance boxes carry the instance and master names after the corners.
proc put_box {channel kind box dbu {names ""}} {
  puts $channel [string trimright [format "%s %.3f %.3f %.3f %.3f %s" $kind \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $names]]
}

# ---- outline ----
put_box $out die [$block getDieArea] $dbu
put_box $out core [$block getCoreArea] $dbu

# ---- instances ----
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set names  "[$inst getName] [$master getName]"
  if {[$master isBlock]} {
    put_box $out macro [$inst getBBox] $dbu $names
  } elseif {[$master isCore]} {
    put_box $out cell [$inst getBBox] $dbu $names
  }
}

# ---- pins ----
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin $box $dbu
    }
  }
}
close $out
