# ============================================================================
# report_port_timing.tcl : full timing at chosen ports, as Liberty views count it
# ============================================================================

set views  $::env(PORT_VIEWS)
set corner $::env(PORT_CORNER)

foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_verilog $views/weevil_csre.v
link_design weevil_csre
read_spef $views/weevil_csre_$corner.spef

# ---- constraints -------------------------------------------------------------
# The functional hand-off SDC without its port budgets and drivers, as
# write_timing_model times the block: each port counts from the clock edge at
# the block's clock pin, and an input switches at once.
set in [open $views/weevil_csre_func.sdc]
set text [string map [list "\\\n" ""] [read $in]]
close $in

set port_clock {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> side clock port]} {
    dict set port_clock $port $clock
    continue
  }
  if {[regexp {^set_driving_cell } $line]} continue
  eval $line
}
set_clock_latency -source 0 [all_clocks]

foreach port $::env(PORT_NAMES) {
  if {![dict exists $port_clock $port]} {
    puts "ERROR: no port budget for $port in the hand-off SDC"
    exit 1
  }
  set clock [dict get $port_clock $port]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# ============================================================================
# Figures
# ============================================================================

# Input setup and hold at the block's clock pin, as the model counts them: the
# data's arrival against the capturing register's clock arrival and its check
# time, the worst over every register the port reaches.  Outputs give the
# data's arrival at the port after the clock edge at the block's clock pin.
proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc report_ports {timing} {
  foreach port $::env(PORT_NAMES) {
    set direction [get_property [get_ports $port] direction]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {figure delay} {setup max hold min} {
          set worst ""
          foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set arrival [ns [$path data_arrival_time]]
            set clock   [ns [$path target_clk_delay]]
            set check   [ns [$path margin]]
            set value   [expr {$figure eq "setup" ? $arrival - $clock + $check : $clock - $arrival + $check}]
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            puts [format "PORT %s %s %s %s %.5f" $timing $port $figure $edge $worst]
          }
        }
      } else {
        foreach {figure delay} {output_max max output_min min} {
          set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1]
          if {[llength $paths]} {
            puts [format "PORT %s %s %s %s %.5f" $timing $port $figure $edge \
              [ns [[lindex $paths 0] data_arrival_time]]]
          }
        }
      }
    }
  }
}

report_ports derated

# write_timing_model leaves the SDC's derates out of the model.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
report_ports nominal
