set platform $::env(PLATFORM_DIR)
set length $::env(LENGTH)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {R L} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# NETLIST
# One instance of each kind, every input from one port, the output to a port of its own.
set kinds {
  inv   INVx2_ASAP7_75t_L   {A}           Y
  buf   BUFx2_ASAP7_75t_L   {A}           Y
  nand2 NAND2x2_ASAP7_75t_L {A B}         Y
  nor2  NOR2x2_ASAP7_75t_L  {A B}         Y
  aoi22 AOI22x1_ASAP7_75t_L {A1 A2 B1 B2} Y
  oai22 OAI22x1_ASAP7_75t_L {A1 A2 B1 B2} Y
  and4  AND4x1_ASAP7_75t_L  {A B C D}     Y
  xor2  XOR2x2_ASAP7_75t_L  {A B}         Y
  bufx4 BUFx4_ASAP7_75t_L   {A}           Y
  flop  SDFHx1_ASAP7_75t_R  {}            QN
}
set netlist [file join [file dirname $::env(OUT)] spare_cost.v]
set out [open $netlist w]
puts $out "module spare_cost (input clk, input a, [join [lmap {kind cell pins output} $kinds { format "output %s_y" $kind }] {, }]);"
foreach {kind cell pins output} $kinds {
  set connections [lmap pin $pins { format ".%s(a)" $pin }]
  if {$kind eq "flop"} { set connections {.CLK(clk) .D(a) .SE(a) .SI(a)} }
  lappend connections ".$output\(${kind}_y)"
  puts $out "  $cell u_$kind ([join $connections {, }]);"
}
puts $out "endmodule"
close $out
read_verilog $netlist
link_design spare_cost

create_clock -name core_clk -period 800 [get_ports clk]
set_input_delay 0 -clock core_clk [get_ports a]
set_output_delay 0 -clock core_clk [get_ports *_y]
set_input_transition 30 [get_ports {a clk}]
set pin_cap [get_property [get_lib_pins INVx1_ASAP7_75t_R/A] capacitance]
set wire_cap [expr {$length * 0.173323}]
set wire_res [expr {$length * 32.3151}]

# DELAYS
set record [open $::env(OUT) w]
puts $record [format "# spare kinds at SS: input slew 30 ps, load one INVx1 input (%.2f fF), ECO wire %.1f um (%.2f fF, %.0f ohm)" \
  $pin_cap $length $wire_cap $wire_res]
foreach {kind cell pins output} $kinds {
  set port [get_ports ${kind}_y]
  set from [expr {$kind eq "flop" ? [get_pins u_flop/CLK] : [get_ports a]}]
  set delays {}
  foreach load [list $pin_cap [expr {$pin_cap + $wire_cap}]] {
    set_load $load $port
    set worst 0.0
    foreach path_end [find_timing_paths -from $from -to $port -path_delay max -group_path_count 1] {
      set worst [expr {max($worst, [$path_end data_arrival_time] * 1e12)}]
    }
    lappend delays $worst
  }
  set elmore [expr {$wire_res * ($wire_cap / 2 + $pin_cap) * 1e-3}]
  lassign $delays bare wired
  puts $record [format "%-6s %-20s %6.1f ps %6.1f ps %6.1f ps" $kind $cell $bare [expr {$wired + $elmore}] \
    [expr {$wired + $elmore - $bare}]]
}
close $record
