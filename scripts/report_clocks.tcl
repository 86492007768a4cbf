# ============================================================================
# report_clocks.tcl : clock insertion delay and skew at one corner
# ============================================================================

foreach name {CLOCK_DB CLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ERROR: $name is not set or its file is missing"
    exit 1
  }
}

foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
read_sdc flow/weevil_csre_func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Registers
# ============================================================================

# Flip-flops and latches by their clock, and each one's clock pin by name.
# The SRAMs stand apart as macros.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
set sinks     {}
set clock_pin {}
foreach clock {clk_core clk_fabric} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set inst [get_full_name [$pin instance]]
    dict lappend sinks $clock $pin
    dict set clock_pin $inst [list $clock $pin]
  }
}

# Port registers: those that each interface's inputs reach and those that
# reach its outputs, through logic only.  The three ready inputs act on
# output registers in the same cycle, so every register they reach counts.
set interfaces {
  "IQ, west"      {iq_*}
  "results, east" {res_* ts_*}
  "AXI, north"    {axi_*}
  "BIST, south"   {bist_*}
}
set port_sinks {}
dict for {interface patterns} $interfaces {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pin $inst]} {
      lassign [dict get $clock_pin $inst] clock register_clock
      dict set found $clock $inst $register_clock
    }
  }
  dict set port_sinks $interface $found
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# The late arrival of the rising edge at each clock pin, source latency 0.
# The tree holds no inverter, so an arrival past half the period marks a pin
# reached through one.
proc arrivals {pins period} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time > $period / 2} {
      puts "ERROR: [get_full_name $pin] sees the rising edge after half the period ($time ns)"
      exit 1
    }
    lappend times [list $time [get_full_name $pin]]
  }
  return [lsort -real -index 0 $times]
}

proc report_line {label times} {
  set count [llength $times]
  if {$count == 0} {
    puts "ERROR: no registers for $label"
    exit 1
  }
  set middle [expr {$count / 2}]
  set median [lindex $times $middle 0]
  if {$count % 2 == 0} {
    set median [expr {($median + [lindex $times [expr {$middle - 1}] 0]) / 2.0}]
  }
  set first [lindex $times 0 0]
  set last  [lindex $times end 0]
  puts [format "%-26s %6d %7.3f %7.3f %7.3f %7.3f  %s" $label $count $first $median $last \
    [expr {$last - $first}] [lindex $times end 1]]
}

puts "corner $::env(CLOCK_CORNER), parasitics [file tail $::env(CLOCK_SPEF)], late arrival in ns"
puts [format "%-26s %6s %7s %7s %7s %7s  %s" "clock, registers" "count" "min" "median" "max" "skew" "latest"]
foreach clock {clk_core clk_fabric} {
  set period [get_property [get_clocks $clock] period]
  report_line "$clock, all" [arrivals [dict get $sinks $clock] $period]
  dict for {interface found} $port_sinks {
    if {[dict exists $found $clock]} {
      report_line "$clock, $interface" [arrivals [dict values [dict get $found $clock]] $period]
    }
  }
}
