# ============================================================================
# damage.tcl : flipped SRAM and signals on TopMetal1
# ============================================================================

# ---- database: u_cov turned to R0, its pins facing the die edge --------------
read_db $::env(CHECK_DB)
set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|[./])u_cov[./]u_sram$} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr flipped
  }
}
if {$flipped != 1} {
  error "found $flipped u_cov SRAMs to flip"
}
write_db $::env(DAMAGED_DB)

# ---- settings: signals allowed up to TopMetal1 ----------------------------------
set source [open $::env(SETTINGS)]
set text   [read $source]
close $source
if {![regsub -line {^(export\s+MAX_ROUTING_LAYER\s*=\s*)\S+} $text {\1TopMetal1} text]} {
  error "no MAX_ROUTING_LAYER line in $::env(SETTINGS)"
}
set target [open $::env(DAMAGED_SETTINGS) w]
puts -nonewline $target $text
close $target
