# Clock latency inside the partition, from each clock pin to its registers
# The top's clock ECO (flow/eco_clock.tcl) balances its own trees against
# the partitions' registers, which its views hide. This session reads the
# partition's final database and extraction at SS and FF in the functional
# mode and writes, for each clock port and corner, the earliest, mean and
# latest register clock pin less the arrival at the first cells behind the
# port, each taken midway between early and late as flat timing takes them:
#   clock_port corner min_ps mean_ps max_ps registers
source flow/openroad.tcl
set corners {SS FF}
load_stage final $corners
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
# The constraints drive every input with a BUFx4 (RVT), which gave the
# clock pins 9 ps more latency inside than flat timing reads behind the
# top's taps; the clock pins get the top's tap cell instead
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_SL -pin Y [get_ports $clock_ports]

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set out [open $out_dir/clock_latency.txt.tmp w]
puts $out "# clock latency inside $block, functional mode (flow/rank_latency.tcl)"
foreach port [lsort $clock_ports] {
  # Each clock of the partition is named after its port
  set clock $port
  if {![dict exists $latencies $clock]} {
    fail "$clock reaches no register"
  }
  foreach corner $corners {
    # Arrival at the first cells behind the port
    set first ""
    foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $arrivals $clock $corner]} {
        set arrival [expr {[dict get $arrivals $clock $corner] * 1e12}]
        if {$first eq "" || $arrival < $first} {
          set first $arrival
        }
      }
    }
    if {$first eq ""} {
      fail "no clock reaches the cells behind $port at $corner"
    }
    set values {}
    dict for {pin by_corner} [dict get $latencies $clock] {
      if {![dict exists $by_corner $corner]} {
        fail "no $corner latency at [get_full_name $pin]"
      }
      lappend values [expr {[dict get $by_corner $corner] * 1e12 - $first}]
    }
    puts $out [format "%s %s %.1f %.1f %.1f %d" $port $corner [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
close $out
file rename -force $out_dir/clock_latency.txt.tmp $out_dir/clock_latency.txt
