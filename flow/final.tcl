# Filler, then the final database, netlist and DEF
source flow/openroad.tcl
set corners {SS FF}
load_stage route $corners

set ::clock_tree_built 1
read_constraints $::env(SDC)

# Fillers only, of every flavor, since each implant takes its own. A decap
# cell placed after routing can break spacing to the wires above it.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal after fill: $message"
}

# Every signal net must have wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets have no wires: [lrange $unrouted 0 4]"
}

write_def $out_dir/final.def
write_verilog $out_dir/final.v
save_stage final
