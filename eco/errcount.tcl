source flow/load_corners.tcl
source $::env(SETTINGS)
source flow/report_corners.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)
set reports $::env(REPORT_DIR)
read_db $::env(START_ODB)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(ESTIMATE_TCL)]} { source $::env(ESTIMATE_TCL) }

set block [ord::get_db_block]

# TIMING OF THE BASE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners errcount_before $reports/errcount_before.rpt

# CHANGE LIST
# Every line of the committed list is read before anything changes, and a name that the base
# lacks stops the stage.
set uses {}
set moves {}
set list_file [open $::env(ECO_SPARES)]
foreach line [split [read $list_file] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  if {![llength $words]} continue
  switch [lindex $words 0] {
    use     { lappend uses [lrange $words 1 end] }
    move    { lappend moves [lrange $words 1 end] }
    default { error "eco: cannot read list line: $line" }
  }
}
close $list_file

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the base" }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $name" }
  return $iterm
}

# New nets are the change's own and start with eco2_. Any other name must be a net of the base.
set touched [dict create]
proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} { error "eco: no net $name in the base" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  dict set ::touched $name 1
  return $net
}

# The spare gates and their tie nets are dont_touch in the base, so that repair leaves them alone.
# The hold is lifted for the edit and put back after it.
proc join_pin {iterm name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect [net $name]
}

# SPARES
foreach use $uses {
  set inst [instance [lindex $use 0]]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach assignment [lrange $use 2 end] {
    lassign [split $assignment =] pin_name net_name
    join_pin [pin $inst $pin_name] $net_name
  }
  $inst setDoNotTouch $held
}

# PIN MOVES
foreach move $moves {
  lassign $move inst_name pin_name from to
  set iterm [pin [instance $inst_name] $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $from} {
    error "eco: $inst_name/$pin_name is not on $from"
  }
  join_pin $iterm $to
}

# A net with no pin left would be written as a stray, so none may remain.
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { error "eco: net $name is left with no pin" }
}

# TOUCHED NETS
# Every net whose pins changed loses its wires. The router then routes these nets alone, with
# the others held as they are.
foreach name [lsort [dict keys $touched]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set list_out [open $out/errcount_nets.txt w]
puts $list_out [join [lsort [dict keys $touched]] \n]
close $list_out
puts "eco: [llength $uses] spares, [llength $moves] pin moves, [dict size $touched] nets to route"

write_def $out/11_errcount_edit.def
