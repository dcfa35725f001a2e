set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {R L SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                 SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)
source checks/handoff_arcs.tcl

# CLOCK PORTS
set clock_ports [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_name $clock] [get_full_name $source] }
}

# SLEWS
# Each data input gets the slew that the parent's flop gives at the model's pin, and the clock
# ports keep the ideal edge that the model assumes. A driving cell would split the delay between
# driver and wire otherwise than the model does on its lumped pin load.
set data_inputs {}
foreach line [split [string trim [read [open $::env(SLEWS)]]] \n] {
  lassign $line name rise_max fall_max rise_min fall_min
  set port [get_ports $name]
  set_input_transition -rise -max $rise_max $port
  set_input_transition -fall -max $fall_max $port
  set_input_transition -rise -min $rise_min $port
  set_input_transition -fall -min $fall_min $port
  lappend data_inputs $port
}
if {![llength $data_inputs]} { error "$::env(SLEWS) holds no input" }

# INPUTS
# The setup a port needs is its data delay to the register plus the register's setup, less the
# capture clock's insertion; hold is the insertion plus the register's hold, less the data delay.
# A port under a maximum delay (rst_n) leaves the parent the bound less its delay to the register.
foreach port $data_inputs {
  set name [get_full_name $port]
  dict for {clock clock_port} $clock_ports {
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                    -group_path_count 64 -endpoint_path_count 1]
        set ends [lsearch -all -inline -not -exact [lmap end $ends { expr {[$end is_output_delay] ? "" : $end} }] ""]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set endpoint [get_full_name [$end pin]]
        if {[$end is_path_delay]} {
          set internal [expr {[arrival_at $end $endpoint] - [arrival_at $end $name]}]
          emit bound $name - max_delay $edge [format %.2f [expr {[ps [$end data_required_time]] - $internal}]] $endpoint
        } else {
          set data [expr {[arrival_at $end $endpoint] - [arrival_at $end $name]}]
          set insertion [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          set value [expr {$check eq "setup" ? $data + $margin - $insertion : $insertion + $margin - $data}]
          emit arc $name $clock_port $check $edge [format %.2f $value] $endpoint
        }
      }
    }
  }
}

# OUTPUTS
# A path's arrivals count from its launching edge, so the arrival at the port is the clock to
# output, insertion included. Paths that start at an input port are the feedthroughs below.
proc start_pin {end} { get_full_name [get_property [lindex [get_property $end points] 0] pin] }

foreach port [all_outputs] {
  set name [get_full_name $port]
  dict for {clock clock_port} $clock_ports {
    foreach check {output_max output_min} side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side \
                    -group_path_count 64 -endpoint_path_count 64]
        set ends [lsearch -all -inline -not -exact [lmap end $ends {
          expr {[llength [get_ports -quiet [start_pin $end]]] ? "" : $end}
        }] ""]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        emit arc $name $clock_port $check $edge [format %.2f [arrival_at $end $name]] [start_pin $end]
      }
    }
  }
}

# FEEDTHROUGHS
# An input that reaches an output through gates alone (scan_en through the scan output gates) is
# an arc of its own, the delay from pin to pin, keyed by the output and the input.
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from $port -${edge}_to [all_outputs] -path_delay $side \
                     -group_path_count 1000 -endpoint_path_count 1] {
        set output [get_full_name [$end pin]]
        emit arc $output $name comb_$side $edge [format %.2f [expr {[arrival_at $end $output] - [arrival_at $end $name]}]] -
      }
    }
  }
}
close $arcs
puts "handoff_block: [llength $data_inputs] inputs and [llength [all_outputs]] outputs read"
