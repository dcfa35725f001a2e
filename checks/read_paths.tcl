source checks/load_design.tcl

set block [ord::get_db_block]
set most_gates $::env(READ_GATES)
set capture_prefix $::env(CAPTURE)
set failures 0
proc fail {group text} {
  puts "FAIL $group: $text"
  incr ::failures
}

# GATES FROM EACH READ PIN
# Every path from a net to the registers it reaches, with the most gates on any of them. Buffers
# and delay cells that repair adds are not counted, because they carry no column select.
proc fan_out {net} {
  global reached
  set name [$net getName]
  if {[info exists reached($name)]} { return $reached($name) }
  set most 0
  set ends {}
  foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ends [list macro [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend ends [list register [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName]]
      continue
    }
    set step [expr {[regexp {^(BUF|HB)} [$master getName]] ? 0 : 1}]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [fan_out [$output getNet]] gates more_ends
      set most [expr {max($most, $gates + $step)}]
      lappend ends {*}$more_ends
    }
  }
  set reached($name) [list $most [lsort -unique $ends]]
  return $reached($name)
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {![llength $srams]} { fail paths "no SRAM in the design" }

set rows {}
foreach sram $srams {
  set name [$sram getName]
  if {![regexp {^u_rb(\d+)} $name -> pair]} { fail paths "$name is no row-buffer macro"; continue }
  set capture [format $capture_prefix $pair]
  set pins 0
  set open 0
  set worst 0
  set registers {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rd_out* $pin]} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { incr open; continue }
    lassign [fan_out $net] gates ends
    set worst [expr {max($worst, $gates)}]
    if {$gates > $most_gates} { fail gates "$name/$pin passes $gates gates to a register, more than $most_gates" }
    foreach end $ends {
      lassign $end kind object register_pin
      if {$kind ne "register"} { fail ends "$name/$pin reaches the $kind $object before any register"; continue }
      if {[string first $capture $object] != 0} { fail ends "$name/$pin reaches $object, not the capture register of RB$pair" }
      if {$register_pin ne "D"} { fail ends "$name/$pin reaches $object on pin $register_pin" }
      lappend registers $object
    }
  }
  if {$pins == $open} { fail paths "$name has no read pin with a load" }
  dict set rows $name [list $pins $open [llength [lsort -unique $registers]] $worst]
}

# SETUP SLACK
# The worst path through each macro's read pins, at every corner in func mode.
foreach sram $srams {
  set name [$sram getName]
  foreach corner $corners {
    set paths [find_timing_paths -through [get_pins $name/rd_out*] -path_delay max -group_path_count 1 \
                 -corner $corner]
    if {![llength $paths]} {
      fail slack "no timed path through the read pins of $name at $corner"
      set slack NaN
    } else {
      set path [lindex $paths 0]
      set slack [expr {[$path slack] * 1e12}]
      if {$slack < 0} {
        fail slack "$name misses setup at $corner by [format %.1f [expr {-$slack}]] ps, into [get_full_name [$path pin]]"
      }
    }
    dict lappend rows $name $slack
  }
}

# REPORT
set header [format "%-18s %5s %5s %9s %5s" macro pins open registers gates]
foreach corner $corners { append header [format " %9s" "$corner ps"] }
puts $header
dict for {name row} $rows {
  set line [format "%-18s %5d %5d %9d %5d" $name {*}[lrange $row 0 3]]
  foreach slack [lrange $row 4 end] { append line [format " %9.1f" $slack] }
  puts $line
}

if {$failures} {
  puts "check_read_paths: $failures failures"
  exit 1
}
puts "check_read_paths: pass"
