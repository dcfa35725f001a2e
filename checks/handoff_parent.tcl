set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set flop $::env(PORT_FLOP)

# LIBRARIES
# The block comes in as its abstract and timing model only.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT)
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(MODEL_LIB)
read_verilog $::env(PARENT)
link_design $::env(TOP)_parent
source checks/handoff_arcs.tcl

# CLOCKS
# One clock on each of the block's clock ports, named after the port, and one for the parent's
# registers. All are propagated, so that the model's arcs count from the clock at its pins.
foreach port $::env(CLOCK_PORTS) {
  create_clock -name $port -period 10000 [get_ports $port]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# RESET CONSTRAINT
# The block's constraint on rst_n for this corner, sourced as a parent would.
source $::env(RESET_SDC)

# DERATES AND LOADS
# The model's clock-to-output arcs carry no derate, while its checks carry the block's own. A
# parent applies its cell derates to the model's arcs as to any cell, so the block's are taken
# from the mode's SDC. Each output sees the SDC's pin load beside the capturing flop's D pin.
set derates 0
set pin_load ""
foreach line [split [read [open $::env(MODE_SDC)]] \n] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line]} { eval $line; incr derates }
  if {$pin_load eq "" && [regexp {^set_load -pin_load ([0-9.]+) } $line -> pin_load]} {}
}
if {$derates != 2} { error "$::env(MODE_SDC) has $derates whole-design derates, not an early and a late one" }
if {$pin_load eq ""} { error "$::env(MODE_SDC) sets no pin load on the outputs" }
set d_pin [get_lib_pins */${flop}/D]
set wire_load [expr {$pin_load - [get_property $d_pin capacitance]}]

# BLOCK PINS
set block [get_cells u_block]
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects $block] {
  set name [get_property $pin lib_pin_name]
  if {$name in $::env(CLOCK_PORTS)} continue
  if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
}
foreach pin $outputs { set_load $wire_load [get_nets -of_objects $pin] }

# SLEWS
# The block's own session gives each input the slew that the parent's flop gives at the pin.
set slews [open $::env(SLEWS) w]
foreach pin $inputs {
  set row [get_property $pin lib_pin_name]
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend row [format %.3f [get_property $pin $property]]
  }
  puts $slews $row
}
close $slews

# INPUTS
foreach pin $inputs {
  set name [get_property $pin lib_pin_name]
  foreach clock $::env(CLOCK_PORTS) {
    foreach check {setup hold} side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_through $pin -to [get_clocks $clock] -path_delay $side]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        if {[get_full_name [$end pin]] ne [get_full_name $pin]} {
          emit through $name $clock $check $edge [format %.2f [arrival_at $end [get_full_name [$end pin]]]] [get_full_name [$end pin]]
        } else {
          emit arc $name $clock $check $edge [format %.2f [ps [$end margin]]] model
        }
      }
    }
  }
}

# BOUNDED INPUTS
# The constraint's own delay, without the setup of any check that the model puts at the pin
foreach pin $inputs {
  foreach edge {rise fall} {
    set end [lindex [find_timing_paths -${edge}_to $pin -path_delay max] 0]
    if {$end ne "" && [$end is_path_delay]} {
      set delay [ps [expr {[$end data_required_time] + [$end margin]}]]
      emit bound [get_property $pin lib_pin_name] - max_delay $edge [format %.2f $delay] parent
    }
  }
}

# FEEDTHROUGHS
# The model's combinational arcs, from an input pin of the block to an output pin.
set output_names [dict create]
foreach pin $outputs { dict set output_names [get_full_name $pin] [get_property $pin lib_pin_name] }
foreach pin $inputs {
  set name [get_property $pin lib_pin_name]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -through $pin -${edge}_through $outputs -path_delay $side \
                     -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
          set point_name [get_full_name [get_property $point pin]]
          if {[dict exists $output_names $point_name]} {
            set delay [expr {[get_property $point arrival] - [arrival_at $end [get_full_name $pin]]}]
            emit arc [dict get $output_names $point_name] $name comb_$side $edge [format %.2f $delay] model
          }
        }
      }
    }
  }
}

# OUTPUTS
foreach pin $outputs {
  set name [get_property $pin lib_pin_name]
  foreach clock $::env(CLOCK_PORTS) {
    foreach check {output_max output_min} side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_pins u_block/$clock] -${edge}_through $pin -path_delay $side]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        emit arc $name $clock $check $edge [format %.2f [arrival_at $end [get_full_name $pin]]] model
      }
    }
  }
}
close $arcs
puts "handoff_parent: [llength $inputs] inputs and [llength $outputs] outputs read"
