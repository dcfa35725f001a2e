# Signal pins of a DEF's PINS section, as a dict of name to layer and box in database units.
# Supply pins are left out, since the power grid makes them.
proc reference_pins {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp {\nPINS [0-9]+ ;(.*)\nEND PINS} $text -> section]} { error "$file has no PINS section" }
  set pins [dict create]
  foreach entry [lrange [split [string map {"\n    - " \x01} $section] \x01] 1 end] {
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry]} continue
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
            [string trim $entry] -> name layer x1 y1 x2 y2 x y orient]} {
      error "$file: unread pin entry '[string range [string trim $entry] 0 60]'"
    }
    if {$orient ne "N"} { error "$file: pin $name has orientation $orient" }
    dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $pins
}
