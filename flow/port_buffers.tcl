# A buffer at every signal port
# buffer_ports leaves out inputs under case analysis (the test controls and,
# in shift mode, the resets) and any input whose net already reaches a
# buffer among other loads, so every input that still reaches a cell other
# than a buffer gets one by hand. Clock ports are left to the tree.
proc buffer_all_ports {} {
  global clock_ports
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
  set added 0
  foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    set unbuffered 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set unbuffered 1
      }
    }
    if {!$unbuffered} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${name}_port_buffer -net_name ${name}_buffered -location $location
    incr added
  }
  return $added
}
