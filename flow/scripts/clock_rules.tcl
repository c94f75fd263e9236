# ==============================================================================
# clock_rules.tcl        clock nets on default rules at the top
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
