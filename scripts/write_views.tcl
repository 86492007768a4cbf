# ============================================================================
# write_views.tcl : timing and abstract views of the routed block
# ============================================================================

# One corner a session: with several loaded, every timing view gets the slow
# corner's clock-to-output, which hides hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_OUT)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# ---- parasitics --------------------------------------------------------------
# The hand-off SPEF of this corner
if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  utl::error FLW 960 "no parasitics at $::env(VIEW_SPEF)"
}

# ---- constraints -------------------------------------------------------------
set sdc_views 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---- views -------------------------------------------------------------------
write_timing_model -library_name weevil_csre_$corner $out/weevil_csre_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/weevil_csre.lef

  # Antenna diodes stay in the netlist, since the GDS and the SPEF hold
  # them and each one loads its net.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/weevil_csre.v
}
puts "views for $corner written to $out"
