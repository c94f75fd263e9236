# ==============================================================================
# clock_rules.tcl        clock nets and incremental routes at the top
# ==============================================================================

# With the strip's overflow, global routing dropped the tree's non-default
# rule one clock net at a time and began its rounds again after each
# (GRT-0273), so the top's clock nets are routed on default rules.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "clock_rules: $cleared nets on default rules"

# The flow's incremental global routes after repair take no arguments of
# GLOBAL_ROUTE_ARGS, so while the overflow is kept they stopped with
# GRT-0116. They get -allow_congestion as well.
if {[string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] && [info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::flow_global_route {*}$args]
  }
}
