# ============================================================================
# eco.tcl : repair on the routed database, against sign-off's parasitics
# ============================================================================

# Run by 'make eco' through ORFS's run target, between routing and finishing,
# once a round.  The first round reads the routed database kept as
# 5_3_routed.odb and writes 5_4_eco.odb; each further round reads the last
# round's result and writes 5_4_eco2.odb, 5_4_eco3.odb and so on.  make
# copies the last result to 5_route.odb.  The old output is deleted first,
# so that a failed round leaves none.
#
# Inputs from the environment (defaults in parentheses):
#   ECO_SPEF_DIR    the parasitics that the sign-off command extracted from
#                   the input database at each corner (make eco runs it
#                   first); required
#   ECO_INPUT       input database in the results folder (5_3_routed.odb)
#   ECO_OUTPUT      output database in the results folder (5_4_eco.odb)
#   ECO_ROUND       round number, appended to the names of new cells (1)
#   ECO_REPORT_ONLY 1: stop after the report before the repair
#   ECO_STRIP_ALL   1: route every signal net again, not only those changed
#   ECO_WIDE_NETS   1: split every signal net over fan-out 8, whatever the
#                   mode (make eco sets it from the second round on, or
#                   in its only round when it runs one)
#   OR_SEED         seed for the detailed router, if set
# ORFS supplies RESULTS_DIR, REPORTS_DIR, SCRIPTS_DIR, FLOW_SDC_FILE,
# CORNERS, RCX_RULES and FILL_CELLS.
set eco_dir [file dirname [file normalize [info script]]]
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set eco_input  [env_or ECO_INPUT 5_3_routed.odb]
set eco_output [env_or ECO_OUTPUT 5_4_eco.odb]
set eco_round  [env_or ECO_ROUND 1]
set eco_stem   [file rootname $eco_output]
file delete -force $::env(RESULTS_DIR)/$eco_output $::env(RESULTS_DIR)/${eco_stem}.clean
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input 5_route.sdc
source $eco_dir/well_gap.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc env_flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" && $::env($name)}]
}

# ---- parasitics ------------------------------------------------------------------
# The repair reads the sign-off command's own extraction of this database,
# one SPEF a corner, so that it sees the corner RC that sign-off times with.
# The flow's own extraction at nominal RC reads setup better than sign-off's
# slow corner does.
proc read_corner_spefs {dir} {
  set sign_off_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
  foreach corner $::env(CORNERS) {
    if {![dict exists $sign_off_name $corner]} {
      utl::error FLW 960 "no sign-off corner for the flow corner $corner"
    }
    set spef [file join $dir [dict get $sign_off_name $corner].spef]
    if {![file exists $spef]} {
      utl::error FLW 961 "sign-off parasitics $spef missing"
    }
    read_spef -corner $corner $spef
  }
}

# The flow's own extraction, at nominal RC, for the report after the repair
# (sign-off then extracts the finished database itself).
proc extract_nominal {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  puts "ECO slack $label, worst over both corners"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ---- signal nets over the fan-out limit ----------------------------------------------
# Defined ahead of the check for a round with nothing to mend, which calls
# wide_nets.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc wide_nets {block limit} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > $limit} { lappend nets $net }
  }
  return $nets
}

# ---- registers on clock trunk nets -----------------------------------------------
# The tree builder can leave a register on a net that also drives leaf
# buffers, at the end of a long trunk wire, where its clock slew can reach
# several times the 0.15 ns limit.  Each register on a trunk net whose clock
# slew exceeds LIMIT at a loaded corner gets a buffer of its own beside it,
# on the trunk net, like the leaf buffers there.  The slow corner reads
# above the typical one, so it sets the slew that LIMIT is checked against.
proc trunk_sinks {block limit} {
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set leaves 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        incr leaves
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $limit} {
          lappend registers $iterm
        }
      }
    }
    if {$leaves > 0} {
      lappend sinks {*}$registers
    }
  }
  return $sinks
}

# ---- registers at the far end of a detoured leaf net ---------------------------------
# A gated subtree's leaf buffer can stand 150 um or more from its registers,
# and the router can then take such a net round the crowded rows, so that
# the net holds several times the wire that its pins span and its
# registers' clock slew exceeds the 0.15 ns limit.  On nets driven by a
# clock buffer or a clock gate, with no leaf buffer among their loads,
# registers whose clock slew exceeds LIMIT at a loaded corner are grouped
# by position, each group within SPAN of its first register, and each group
# gets a buffer of its own at its centre on the same net; the net loses its
# wire and is routed again.
proc slow_leaf_sinks {block limit} {
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {![regexp {^(clkbuf|delaybuf)} [$driver_inst getName]]
        && ![string match *slgcp* [[$driver_inst getMaster] getName]]} continue
    set leaves 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        incr leaves
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] > $limit} {
          lappend registers $iterm
        }
      }
    }
    if {$leaves == 0 && [llength $registers] > 0} {
      lappend sinks [list $net $registers]
    }
  }
  return $sinks
}

proc buffer_slow_leaf_sinks {block cell limit span} {
  set master [[ord::get_db] findMaster $cell]
  set made 0
  set nets 0
  foreach entry [slow_leaf_sinks $block $limit] {
    lassign $entry net registers
    incr nets
    set left {}
    foreach iterm $registers {
      set loc [[$iterm getInst] getLocation]
      lappend left [list [lindex $loc 0] [lindex $loc 1] $iterm]
    }
    while {[llength $left] > 0} {
      lassign [lindex $left 0] x0 y0
      set part {}
      set rest {}
      foreach item $left {
        if {abs([lindex $item 0] - $x0) + abs([lindex $item 1] - $y0) <= $span} {
          lappend part $item
        } else {
          lappend rest $item
        }
      }
      drive_group $block $master $net $part "[[[lindex $part 0 2] getInst] getName]_leaf" CLOCK
      incr made
      set left $rest
    }
  }
  utl::info FLW 988 "$made buffers for registers over the clock slew limit on $nets leaf nets"
  return $made
}

# ---- rows beside the SRAMs' sides -----------------------------------------------------
# The floorplan cuts the rows whose n-well faces an SRAM's top or bottom edge
# (::well_gap::cut_rows, which the repair below also calls).  Beside an
# SRAM's east or west side the rows begin 2.08 to 2.24 um from it, so a cell
# in the first site there leaves 1.6 um between its n-well and the SRAM's,
# at the one height where the SRAM's n-well reaches its side, against the
# 1.8 um of rule NW.b1.  Every row segment within SPACE of an SRAM's side is
# cut, and the cells that stood on it are legalised again; with COUNT_ONLY
# the segments are only counted.  The cell's n-well reaches 0.39 um past its
# edge and the SRAM's about 0.09 um past its box, so 1.80 + 0.39 + 0.09 =
# 2.28 um is needed; SPACE is 2.40.
proc cut_macro_sides {block space_um {count_only 0}} {
  set space [expr {round($space_um * [$block getDbUnitsPerMicron])}]
  set moved {}
  set cut 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set m [$inst getBBox]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r yMax] <= [$m yMin] || [$r yMin] >= [$m yMax]} continue
      if {[$r xMin] >= [$m xMax] && [$r xMin] < [$m xMax] + $space} {
        set range [list [$m xMax] [expr {[$m xMax] + $space}]]
      } elseif {[$r xMax] <= [$m xMin] && [$r xMax] > [$m xMin] - $space} {
        set range [list [expr {[$m xMin] - $space}] [$m xMin]]
      } else {
        continue
      }
      incr cut
      if {$count_only} continue
      lappend moved {*}[::well_gap::split_row $block $row {*}$range]
    }
  }
  if {!$count_only} {
    utl::info FLW 991 "$cut row segments beside SRAM sides cut; [llength [lsort -unique $moved]] cells to place again"
  }
  return [list $cut [lsort -unique $moved]]
}

# ---- SRAM inputs over their slew limit ---------------------------------------------------
# An SRAM data input at the end of a long broadcast net can exceed its slew
# limit at the fast corner where no driver size on the net mends it.  Each
# such pin gets a buffer of its own beside the SRAM's edge.
proc buffer_macro_inputs {block cell} {
  set master [[ord::get_db] findMaster $cell]
  set made 0
  foreach pin [violator_pins -max_slew] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box   [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] + [$box yMax] < [$macro yMin] + [$macro yMax]} {
      set at [list $x [expr {[$macro yMin] - 6000}]]
    } else {
      set at [list $x [expr {[$macro yMax] + 2500}]]
    }
    drive_group $block $master $net [list [list {*}$at $iterm]] "eco_macro_in_$made" SIGNAL $at
    incr made
  }
  utl::info FLW 989 "$made SRAM inputs over their slew limit buffered"
  return $made
}

# ---- port registers late on the clock tree ----------------------------------------------
# Sign-off holds the clock of every register on a port path to within 0.5 ns
# of the mean over its clock's registers, at every corner.  A late port
# register is mostly behind a weak leaf buffer or parent that drives a long
# wire; the next size of either takes 0.05 to 0.12 ns off.  While a port
# register reads more than AIM over its clock's mean, the buffer nearest to
# it on its clock path that has a larger size takes the next size, up to
# DEPTH buffers above the register and COUNT swaps in all.  Clock gates and
# the tree's root are left alone.
#
# The port paths are those that sign-off times in the functional mode.  The
# scan ports carry a budget there, so the first and last register of each
# chain are port registers.  The clocks, the resets (timed by their own
# bound, with no port budget) and scan_en and test_mode (held by case
# analysis in every sign-off mode) are not port paths.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[regexp {^(clk_core|clk_fabric|rst_core_n|rst_fabric_n|scan_en|test_mode)$} $name]} continue
    lappend inputs $port
  }
  set outputs [all_outputs]
  set cells [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $cells
}

# Port registers over AIM: {clock pin excess} items, latest first.
proc late_port_registers {aim} {
  set ports [port_registers]
  set late {}
  foreach clock [all_clocks] {
    set sum 0.0
    set arrivals {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set at [get_property $pin arrival_max_rise]
      if {![string is double -strict $at]} continue
      set sum [expr {$sum + $at}]
      lappend arrivals [list $pin $at]
    }
    if {[llength $arrivals] == 0} continue
    set mean [expr {$sum / [llength $arrivals]}]
    foreach item $arrivals {
      lassign $item pin at
      if {![dict exists $ports [get_full_name [get_cells -of_objects $pin]]]} continue
      if {$at - $mean > $aim} {
        lappend late [list [get_name $clock] $pin [expr {$at - $mean}]]
      }
    }
  }
  return [lsort -real -decreasing -index 2 $late]
}

# The buffers on PIN's clock path, nearest first, up to DEPTH of them; the
# walk stops at a clock gate, a port or the tree's root buffer.
proc clock_path_buffers {pin depth} {
  set buffers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[llength $buffers] < $depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} break
    if {[string match *_root* [$inst getName]]} break
    lappend buffers $inst
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $buffers
}

proc upsize_late_port_clocks {aim depth count} {
  set swapped 0
  while {$swapped < $count} {
    set late [late_port_registers $aim]
    if {[llength $late] == 0} break
    set done 0
    foreach item $late {
      lassign $item clock pin excess
      foreach inst [clock_path_buffers $pin $depth] {
        set next [next_size [$inst getMaster]]
        if {$next eq ""} continue
        utl::info FLW 994 [format "%s %+.3f ns over the mean of %s: %s from %s to %s" \
          [get_full_name $pin] $excess $clock [$inst getName] [[$inst getMaster] getName] [$next getName]]
        $inst swapMaster $next
        incr swapped
        set done 1
        break
      }
      if {$done} break
    }
    if {!$done} {
      lassign [lindex $late 0] clock pin excess
      utl::warn FLW 995 [format "%d port registers still over %.2f ns, the latest %s %+.3f ns, with no buffer left to size up" \
        [llength $late] $aim [get_full_name $pin] $excess]
      break
    }
  }
  utl::info FLW 996 "$swapped clock buffers of late port registers sized up"
  return $swapped
}

if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
  utl::error FLW 962 "ECO_SPEF_DIR is not set"
}
read_corner_spefs $::env(ECO_SPEF_DIR)
report_slack "before (sign-off parasitics of the routed database)"
if {[env_flag ECO_REPORT_ONLY]} {
  exit 0
}

# ---- router markers left in the input ---------------------------------------------
# The router can stop with markers that its iterations did not clear, such
# as Metal2 spacing between two nets.  Their nets lose their wires and are
# routed again in this round.  The report is 5_route_drc.rpt for the routed
# database and the input's own _drc.rpt for an ECO round's result.
set marker_report [expr {$eco_input eq "5_3_routed.odb" ? "5_route_drc.rpt" : "[file rootname $eco_input]_drc.rpt"}]
set marker_path   $::env(REPORTS_DIR)/$marker_report
if {![file exists $marker_path]} {
  utl::error FLW 985 "no router report $marker_report for $eco_input"
}
set marker_nets {}
set report [open $marker_path]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 986 "router marker on net $name, which the database does not hold"
    }
    if {[lsearch -exact $marker_nets $net] < 0} {
      lappend marker_nets $net
    }
  }
}
close $report
utl::info FLW 987 "[llength $marker_nets] nets under router markers in $marker_report"

# A round with nothing to mend writes its input unchanged, with an empty
# router report for the next round's marker check and a .clean marker that
# ends make's rounds.  The script ends there by exit,
# since a return outside a procedure stops the run with an error.
if {[llength $marker_nets] == 0
    && [sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0
    && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0
    && [sta::max_fanout_violation_count] == 0
    && [llength [trunk_sinks [ord::get_db_block] 0.15]] == 0
    && [llength [slow_leaf_sinks [ord::get_db_block] 0.15]] == 0
    && [lindex [cut_macro_sides [ord::get_db_block] 2.40 1] 0] == 0
    && [llength [late_port_registers 0.40]] == 0
    && (![env_flag ECO_WIDE_NETS] || [llength [wide_nets [ord::get_db_block] 8]] == 0)} {
  utl::info FLW 979 "nothing to repair on sign-off's parasitics, $eco_output is $eco_input unchanged"
  orfs_write_db $::env(RESULTS_DIR)/$eco_output
  close [open $::env(REPORTS_DIR)/${eco_stem}_drc.rpt w]
  set marker [open $::env(RESULTS_DIR)/${eco_stem}.clean w]
  puts $marker "nothing to mend on sign-off's parasitics of $eco_input"
  close $marker
  exit 0
}

# ---- what the database holds before the repair -------------------------------------
# An instance's master and place, and a net's pins: a net is routed again when
# either changed.
proc inst_state {inst} {
  set loc [$inst getLocation]
  return "[[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]"
}

proc snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [inst_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# ---- names of new cells -----------------------------------------------------------
# A second round must not take a name that the first gave: dbNet_create
# returns NULL for a net name in use.  Names carry the round, and a number
# if they are still taken.
proc fresh_name {block base} {
  set name "${base}_r$::eco_round"
  set n 0
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr n
    set name "${base}_r${::eco_round}_$n"
  }
  return $name
}

# ---- loads split into groups ------------------------------------------------------------
# A new buffer of MASTER named NAME, driven from IN_NET, takes over the load
# pins in PART (items of {x y iterm}) on a net of its own and stands at their
# centre until legalisation.
proc drive_group {block master in_net part base sig_type {at ""}} {
  set name [fresh_name $block $base]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 976 "cannot create the buffer $name or its net"
  }
  $net setSigType $sig_type
  set sx 0
  set sy 0
  foreach item $part {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
    incr sx [lindex $item 0]
    incr sy [lindex $item 1]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $in_net
    } else {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  if {$at eq ""} {
    set at [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
  }
  $inst setLocation {*}$at
  $inst setPlacementStatus PLACED
  return $inst
}

# Load iterms of NET as {x y iterm}, sorted by x, cut into groups of at most
# LIMIT.
proc load_groups {net driver limit} {
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    set loc [[$iterm getInst] getLocation]
    lappend keyed [list [lindex $loc 0] [lindex $loc 1] $iterm]
  }
  set keyed  [lsort -integer -index 0 $keyed]
  set count  [expr {max(1, int(ceil(double([llength $keyed]) / $limit)))}]
  set size   [expr {int(ceil(double([llength $keyed]) / $count))}]
  set groups {}
  for {set g 0} {$g < $count} {incr g} {
    set part [lrange $keyed [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {$part ne {}} { lappend groups $part }
  }
  return $groups
}

# ---- clock buffers over the fan-out limit --------------------------------------------
# The tree builder can leave buffers behind clock gates with more sinks than
# the fan-out limit of 8.  Each clock buffer over LIMIT gets twins on the
# same input net, one for each further group of sinks, grouped by position;
# legalisation places them.
proc split_clock_fanout {block limit} {
  set made 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set in_net ""
    set out_term ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        set out_term $iterm
      } elseif {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      }
    }
    if {$in_net eq "" || $in_net eq "NULL" || $out_term eq ""} continue
    set out_net [$out_term getNet]
    if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} continue
    if {[llength [$out_net getITerms]] - 1 <= $limit} continue
    set groups [load_groups $out_net $out_term $limit]
    for {set g 1} {$g < [llength $groups]} {incr g} {
      drive_group $block [$inst getMaster] $in_net [lindex $groups $g] \
        "[$inst getName]_twin$g" [$out_net getSigType]
      incr made
    }
  }
  utl::info FLW 964 "$made clock buffer twins for sinks over fan-out $limit"
  return $made
}

proc buffer_trunk_sinks {block cell} {
  set master [[ord::get_db] findMaster $cell]
  set made 0
  foreach iterm [trunk_sinks $block 0.15] {
    set inst [$iterm getInst]
    set loc  [$inst getLocation]
    drive_group $block $master [$iterm getNet] [list [list {*}$loc $iterm]] \
      "[$inst getName]_clock" CLOCK $loc
    incr made
  }
  utl::info FLW 981 "$made registers on clock trunk nets get a buffer of their own"
  return $made
}

# ---- nets that the design repair cannot buffer --------------------------------------
# The design repair can fail to buffer a net with many loads (RSZ-0075,
# makeBufferedNet failed) and leave it several times over the slew limit.
# Each signal net that still has slew violators after the design repair and
# more loads than LIMIT gets one buffer for each group of loads, grouped by
# position; the next design repair sizes them.
proc split_slow_nets {block limit cell} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL"} { lappend nets $db_net }
  }
  set master [[ord::get_db] findMaster $cell]
  set made   0
  set count  0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set groups [load_groups $net $driver $limit]
    if {[llength $groups] < 2} continue
    incr count
    foreach part $groups {
      drive_group $block $master $net $part "eco_split_$made" SIGNAL
      incr made
    }
  }
  utl::info FLW 965 "$made buffers on $count nets with slew violators and over $limit loads"
  return $made
}

# ---- nets over the fan-out limit in a mode the flow does not time ------------------
# The flow times its own mode, with test_mode held low.  There the core
# reset's test-mode selection, one gate that synthesis shares among the 15
# reset branches, drives a constant, so the design repair leaves its 15 loads
# alone; sign-off's shift mode, with test_mode high, times it over the
# fan-out limit of 8.  Every signal net inside the block with more loads
# than LIMIT, whatever the mode, gets one buffer for each group of loads,
# grouped by position.  The split is made only when ECO_WIDE_NETS is set,
# which keeps it out of the first of several rounds: made there, it changes
# that round's repair and reroute, and the next round's reroute can cost
# setup.
proc split_wide_nets {block limit cell} {
  set master [[ord::get_db] findMaster $cell]
  set made   0
  set count  0
  foreach net [wide_nets $block $limit] {
    set groups [load_groups $net [driver_iterm $net] $limit]
    if {[llength $groups] < 2} continue
    incr count
    foreach part $groups {
      drive_group $block $master $net $part "eco_wide_$made" SIGNAL
      incr made
    }
  }
  utl::info FLW 963 "$made buffers on $count nets over $limit loads in any mode"
  return $made
}

# ---- drivers over their limits -------------------------------------------------------
# The design repair leaves some drivers over the capacitance or slew limit on
# the routed nets' parasitics, mostly sg13g2_buf_1 fan-out buffers on long
# wires.  Each such driver, other than on a clock net or an SRAM, takes the
# next larger size of its own cell, for up to three rounds.
proc violator_pins {check} {
  # The body runs in the redirect's own scope, so the check goes in by value.
  sta::with_output_to_variable text [list report_check_types $check -violators]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} { lappend pins $pin }
  }
  return $pins
}

proc next_size {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} { return "" }
  foreach larger {2 4 8 16} {
    if {$larger <= $size} continue
    set next [[ord::get_db] findMaster "$stem$larger"]
    if {$next ne "NULL"} { return $next }
  }
  return ""
}

# SRAM outputs over their capacitance limit (A_DOUT at the fast corner) get
# a buffer beside the SRAM's edge at the pin that takes over every load.
proc buffer_macro_outputs {block cell} {
  set master [[ord::get_db] findMaster $cell]
  set made 0
  set seen [dict create]
  foreach pin [violator_pins -max_capacitance] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} continue
    set driver [driver_iterm $db_net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    if {[dict exists $seen [$db_net getName]]} continue
    dict set seen [$db_net getName] 1
    set box   [$driver getBBox]
    set macro [[$driver getInst] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] + [$box yMax] < [$macro yMin] + [$macro yMax]} {
      set at [list $x [expr {[$macro yMin] - 6000}]]
    } else {
      set at [list $x [expr {[$macro yMax] + 2500}]]
    }
    set groups [load_groups $db_net $driver 1000000]
    drive_group $block $master $db_net [lindex $groups 0] "eco_macro_buf_$made" SIGNAL $at
    incr made
  }
  utl::info FLW 969 "$made SRAM outputs over their capacitance limit buffered"
  return $made
}

proc upsize_violators {} {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach check {-max_capacitance -max_slew} {
      foreach pin [violator_pins $check] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
        set driver [driver_iterm $db_net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        dict set drivers [$inst getName] $inst
      }
    }
    set swapped 0
    dict for {name inst} $drivers {
      set next [next_size [$inst getMaster]]
      if {$next ne ""} {
        $inst swapMaster $next
        incr swapped
      }
    }
    utl::info FLW 968 "round [expr {$round + 1}]: [dict size $drivers] drivers over a limit, $swapped sized up"
    incr total $swapped
    if {$swapped == 0} break
  }
  return $total
}

# ---- weak buffers on paths near the limit --------------------------------------------
# The flow's fan-out buffers on a long path are mostly sg13g2_buf_1 and _2,
# whose delay follows the wire they drive.  A net that the ECO routes again
# can come out longer than its placement estimate, and behind such a weak
# driver that costs up to 0.4 ns of setup.  Every such buffer other than a
# hold buffer, on the worst COUNT paths with less than SLACK of setup slack,
# takes CELL, of the same footprint, ahead of the timing repair.
proc upsize_critical_buffers {slack count cell} {
  set master [[ord::get_db] findMaster $cell]
  set swapped [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $slack -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2}} continue
      if {[string match hold* [lindex [split [$inst getName] /] end]]} continue
      $inst swapMaster $master
      dict set swapped [$inst getName] 1
    }
  }
  utl::info FLW 990 "[dict size $swapped] fan-out buffers on paths within $slack ns sized to $cell"
  return [dict size $swapped]
}

# ---- repair ---------------------------------------------------------------------------
set block [ord::get_db_block]
remove_fillers
lassign [snapshot $block] before_insts before_nets

global_route -start_incremental
# Nets that the repair makes or changes are timed on placement estimates
# from here on; every other net keeps sign-off's extracted parasitics.
# Without the estimates the repair times new fan-out buffers with no wire
# (EST-0027) and can leave a small buffer driving a heavy load.  The
# estimate follows the incremental start: ahead of it, on a database that an
# ECO round has written, repair_design stops with EST-0104 (parasitics state
# inconsistent).
estimate_parasitics -placement
read_corner_spefs $::env(ECO_SPEF_DIR)
lassign [::well_gap::cut_rows $block] cut_rows off_row
utl::info FLW 966 "rows cut beside SRAM n-wells: [join $cut_rows {, }]; [llength $off_row] cells to place again"
lappend off_row {*}[lindex [cut_macro_sides $block 2.40] 1]
set off_row_names [dict create]
foreach inst $off_row {
  dict set off_row_names [$inst getName] 1
}

# The repair buffers with nothing smaller than sg13g2_buf_4.  A repair that
# may use sg13g2_buf_1 can leave a weak driver on a long estimated wire; the
# routed wire comes out longer than the estimate, and the weak driver turns
# that into up to 0.4 ns of setup at sign-off.  The delay cells share the
# buffers' function, and without the two smallest buffers the design repair
# takes sg13g2_dlygate4sd3_1 (0.78 ns) in their place, so they are held
# back until the hold repair.
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate4sd*}]
repair_design_helper
split_slow_nets $block 8 sg13g2_buf_4
split_clock_fanout $block 8
buffer_trunk_sinks $block sg13g2_buf_4
buffer_slow_leaf_sinks $block sg13g2_buf_4 0.15 80000
upsize_late_port_clocks 0.40 3 40
if {[env_flag ECO_WIDE_NETS]} {
  split_wide_nets $block 8 sg13g2_buf_4
}
repair_design_helper
buffer_macro_outputs $block sg13g2_buf_4
buffer_macro_inputs $block sg13g2_buf_4
upsize_violators
upsize_critical_buffers 0.3 200 sg13g2_buf_4
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/sg13g2_dlygate4sd*}]
# The hold repair keeps the flow's 0.05 ns margin.  A margin of 0.15 ns
# inserts over ten times as many hold buffers and costs more setup than it
# gains in hold.
repair_timing_helper -hold

# Only new, resized and displaced cells move: every other cell is locked
# through legalisation and gets its status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before_insts $name]} continue
  if {[dict get $before_insts $name] ne [inst_state $inst]} continue
  if {[dict exists $off_row_names $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 967 "[llength $locked] unchanged cells locked through legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---- routing ---------------------------------------------------------------------------
# A net is routed again when its pins or any of its cells changed.  Kept
# wires on SRAM pins or ports can make the router stop with DRT-1010
# (non-orthogonal wires), so those are kept only on the first try: should
# the router refuse them, they are routed again too.  Routing every net
# again lengthens nets after the design repair and leaves slew and
# capacitance misses, so unchanged nets keep their wires unless
# ECO_STRIP_ALL is set.
proc nets_to_route {block before_insts before_nets with_macro_nets} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set redo [expr {$with_macro_nets && [llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      set inst  [$iterm getInst]
      set iname [$inst getName]
      lappend pins "$iname/[[$iterm getMTerm] getName]"
      if {$with_macro_nets && [[$inst getMaster] isBlock]} { set redo 1 }
      if {![dict exists $before_insts $iname] || [dict get $before_insts $iname] ne [inst_state $inst]} {
        set redo 1
      }
    }
    if {!$redo && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins])} {
      set redo 1
    }
    if {$redo} { lappend names $net }
  }
  return $names
}

proc strip_wires {nets} {
  set stripped 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  return $stripped
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

if {[env_flag ECO_STRIP_ALL]} {
  set redo [signal_nets $block]
} else {
  set redo [nets_to_route $block $before_insts $before_nets 0]
}
foreach net $marker_nets {
  if {[lsearch -exact $redo $net] < 0} {
    lappend redo $net
  }
}
utl::info FLW 973 "[strip_wires $redo] of [llength $redo] nets lose their wires and are routed again"
global_route -end_incremental

set droute_args [list -output_drc $::env(REPORTS_DIR)/${eco_stem}_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend droute_args -or_seed $::env(OR_SEED)
}
# Should the router refuse a kept wire, the nets on SRAM pins and ports are
# routed again, and should it refuse again, every signal net from its
# guides.  Antennas are then repaired in up to three rounds.
if {[catch {detailed_route {*}$droute_args} message]} {
  utl::warn FLW 974 "detailed route of the changed nets stopped ($message); routing the SRAM and port nets again"
  set redo [nets_to_route $block $before_insts $before_nets 1]
  utl::info FLW 975 "[strip_wires $redo] of [llength $redo] nets lose their wires"
  if {[catch {detailed_route {*}$droute_args} message]} {
    utl::warn FLW 977 "detailed route stopped again ($message); routing every signal net again"
    utl::info FLW 978 "[strip_wires [signal_nets $block]] nets lose their wires"
    detailed_route {*}$droute_args
  }
}
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$droute_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  utl::error FLW 970 "the ECO left unrouted nets"
}
# The database is written ahead of the extraction, which drops the router's
# patches; written after it, the database lacks them, and sign-off's routing
# check finds minimum-area violations where they stood.
orfs_write_db $::env(RESULTS_DIR)/$eco_output

extract_nominal $::env(RESULTS_DIR)/${eco_stem}_after.spef
report_slack "after (flow's extraction at nominal RC)"
