source flow/load.tcl
source $::env(SETTINGS)
set reports $::env(REPORT_DIR)
read_def $::env(EDIT_DEF)

set block [ord::get_db_block]

# HELD NETS
# The router reroutes and moves nets that it was not asked to route. In this scratch session
# every net outside the change is therefore made special, with its wires as special shapes, so
# that the router sees them as fixed metal and routes the change's nets alone.
set change_nets {}
set list_file [open $::env(CHANGE_NETS)]
foreach name [split [string trim [read $list_file]] \n] { dict set change_nets $name 1 }
close $list_file

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $change_nets [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring ($boxes shapes), [dict size $change_nets] to route"

# ROUTE
# Signals on M2 to M7, as in the flow, so that M8, M9 and the vias to them keep the base's masks.
# ECO_LAYERS (such as M2-M4) holds a change to fewer layers, and so to fewer masks.
if {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne ""} {
  lassign [regsub -all {M} [split $signal_layers -] {}] flow_bottom flow_top
  if {![regexp {^M(\d)-M(\d)$} $::env(ECO_LAYERS) -> bottom top] || $bottom >= $top
      || $bottom < $flow_bottom || $top > $flow_top} {
    error "eco: ECO_LAYERS must be a range of two or more layers within $signal_layers, not $::env(ECO_LAYERS)"
  }

  # Clocks run from the flow's lowest clock layer to the range's top, over at least the top two
  # layers. The router refuses a clock range of one layer, and it accepts the flow's M4-M7 beside
  # a narrower signal range, which would let a clock net leave the change's layers.
  set clock_bottom [lindex [regsub -all {M} [split $clock_layers -] {}] 0]
  set clock_bottom [expr {min(max($clock_bottom, $bottom), $top - 1)}]
  set signal_layers M$bottom-M$top
  set clock_layers M$clock_bottom-M$top
  puts "eco: signals on $signal_layers, clocks on $clock_layers"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/errcount_congestion.rpt -verbose
detailed_route -output_drc $reports/errcount_drc.rpt -verbose 1

write_def $::env(ROUTES_DEF)
