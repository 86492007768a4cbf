# ============================================================================
# write_mode_sdc.tcl : hand-off SDC of one mode, in plain SDC
# ============================================================================

# The project's SDC counts the port budgets from the register nearest the
# mean clock arrival, which the sign-off command's SDC helper finds.  The
# chip team has no such helper, so the mode's SDC is read here on the final
# database with every corner's parasitics, and write_sdc writes each budget
# with the register's clock pin as a plain -reference_pin.
set mode $::env(VIEW_MODE)
set out  $::env(VIEW_OUT)

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(VIEW_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_DB)

# ---- parasitics --------------------------------------------------------------
# Those of the hand-off, so that the register chosen is the one nearest the
# mean at every corner.
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/weevil_csre_$corner.spef
}

# ---- constraints -------------------------------------------------------------
# With the tree marked as built, the helper propagates the clocks before it
# measures their arrival.
set ::clock_tree_built 1
source flow/weevil_csre_$mode.sdc

# ---- hand-off SDC ------------------------------------------------------------
set sdc_file $out/weevil_csre_$mode.sdc
write_sdc -no_timestamp $sdc_file.written

set in [open $sdc_file.written]
set written [read $in]
close $in
file delete $sdc_file.written

set file [open $sdc_file w]
puts $file "# weevil_csre_$mode.sdc : constraints of the $mode mode for the hand-off"
puts $file "# Written by scripts/write_mode_sdc.tcl from [file tail $::env(VIEW_DB)]."
puts $file "# Port budgets count from the clock at the -reference_pin register, the one"
puts $file "# nearest the mean clock arrival at the slow, typical and fast corners."
puts -nonewline $file $written
close $file

puts "hand-off SDC of the $mode mode written to $sdc_file"
