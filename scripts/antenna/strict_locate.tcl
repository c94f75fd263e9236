# ==============================================================================
# strict_locate.tcl      the cells and nets under the strict deck's marks
# ==============================================================================
# openroad -exit -no_init strict_locate.tcl, with
#   LOCATE_DB      database to search
#   LOCATE_POINTS  file of marks, one "x y [label]" in um a line
#   LOCATE_OUT     file for the marks that lie inside a partition, in the
#                  partition's own coordinates, for a second run on its
#                  database
# Each mark is reported with the standard cell under it and the nets on
# that cell's inputs, or with the SRAM or partition that holds it. A
# diagnostic: it judges nothing.

read_db $::env(LOCATE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc local_point {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MY   { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    MX   { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "locate: orientation [$inst getOrient] of [$inst getName] not handled" }
  }
}

set points {}
set channel [open $::env(LOCATE_POINTS)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line x y label
  lappend points [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $label]
}
close $channel

set out [open $::env(LOCATE_OUT) w]
foreach point $points {
  lassign $point x y label
  set found 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set master [$inst getMaster]
    set found 1
    if {[$master isBlock]} {
      lassign [local_point $inst $x $y] lx ly
      set lx [expr {double($lx) / $dbu}]
      set ly [expr {double($ly) / $dbu}]
      puts [format "locate: %s at (%.2f, %.2f) lies in %s %s at (%.2f, %.2f)" $label \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName] [$master getName] $lx $ly]
      puts $out [format "%.3f %.3f %s/%s" $lx $ly $label [$inst getName]]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        lappend inputs "[[$iterm getMTerm] getName]=[$net getName]([llength [$net getITerms]] pins, [llength [$net getBTerms]] ports)"
      }
    }
    puts [format "locate: %s at (%.2f, %.2f) in %s %s, inputs %s" $label \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName] [$master getName] [join $inputs " "]]
  }
  if {!$found} {
    puts [format "locate: %s at (%.2f, %.2f) under no cell" $label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $out
