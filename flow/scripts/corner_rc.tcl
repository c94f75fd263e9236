# ==============================================================================
# corner_rc.tcl          wire capacitance of each corner as sign-off reads it
# ==============================================================================

# Sign-off reads the slow corner with 12 % more wire capacitance and the
# fast corner with 12 % less than the kit's extraction, which the flow's
# estimates follow. With the kit's values alone the routed partition read
# +0.039 ns of setup where sign-off read -0.482 ns, and a capacitance that
# sign-off found 7 % over its limit (runs/r06_partition_route.rst). The
# repairs after placement, after the tree and after global routing
# therefore estimate each corner with its own scaled capacitance. The
# resistance stays as the kit gives it, as sign-off leaves it.
#
# The kit's values are read from the platform's setRC.tcl at run time.

proc corner_rc_apply {} {
  set source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set channel [open $source]
  set lines [split [read $channel] "\n"]
  close $channel
  set factors [dict create slow 1.12 fast 0.88 typ 1.00]
  set applied 0
  foreach name [get_scenes] {
    if {![dict exists $factors $name]} {
      error "corner_rc: no capacitance factor for corner $name"
    }
    set factor [dict get $factors $name]
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set words [regexp -all -inline {\S+} $line]
      set command [lindex $words 0]
      if {$command ni {set_layer_rc set_wire_rc}} {
        error "corner_rc: unexpected line in $source: $line"
      }
      set args {}
      set words [lrange $words 1 end]
      for {set i 0} {$i < [llength $words]} {incr i} {
        set option [lindex $words $i]
        lappend args $option
        if {$option in {-signal -clock -data}} {
          continue
        }
        incr i
        set value [lindex $words $i]
        if {$option eq "-capacitance"} {
          set value [expr {$value * $factor}]
        }
        lappend args $value
      }
      $command {*}$args -corner $name
      incr applied
    }
  }
  if {$applied == 0} {
    error "corner_rc: nothing read from $source"
  }
  puts "corner_rc: wire capacitance scaled by corner ([join [lmap c [get_scenes] {format "%s %.2f" $c [dict get $factors $c]}] {, }])"
}

corner_rc_apply
