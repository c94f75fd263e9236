# ==============================================================================
# port_buffers.tcl       port buffers at their pins
# ==============================================================================

# buffer_ports puts a buffer on each port before global placement, which
# then draws it towards the logic: in R17a's partition 234 of its 322 port
# buffers stood more than 100 um from their pins, cap_data[13]'s output
# buffer 1,081 um away at the capture SRAM, its net a single Metal2 run to
# the pin on the south edge. That wire lies behind the pin, where neither
# the partition's antenna check (it sees no gate beyond the pin) nor the
# top's (the abstract has no antenna areas) can reach it: the top's gates
# on such nets carried ratios up to 2,008 on Metal2 under the kit's strict
# antenna deck (R18b). It also enters the partition's timing view as the
# output pin's capacitance (0.119 pF at acc_q[12]).
#
# With PORT_BUFFERS_AT_PINS = 1 each port buffer is moved to its pin after
# global placement, so that the wire behind the pin is a stub and the long
# run lies inside, between the logic and the buffer, where the partition's
# own repair and antenna check see it. Detailed placement legalizes the
# buffers where they stand.

proc port_buffers_place {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  set skipped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      incr skipped
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]] || [$inst isFixed]} {
      incr skipped
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "port_buffers: $moved port buffers moved to their pins, $skipped ports without a lone buffer left"
}

if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  port_buffers_place
}
