# Scan stitching by location, sourced after global placement

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]

proc port_net {name} {
  global db_block
  set bterm [$db_block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $db_block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  global db_block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $db_block $name]
    $iterm connect $net
  }
  return $net
}

# A net left without loads loses its driving tie or buffer, and so on up
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Scan flop fed by a flop's output, directly or through the inverter and
# any buffers that placement put after it
proc next_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "D" && [odb::dbStringProperty_find $inst scan_domain] ne "NULL"} {
        return $inst
      }
      if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Stitching units
# The stages of one synchronizer stay together and in order, so a first
# stage only ever shifts into its own second stage. The last stage is
# named after the net that it drives outside the wrapper, so the group is
# followed by connection, not by name.
set units {}
set grouped {}
set flops {}
foreach inst [$db_block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property ne "NULL"} {
    dict set flops $inst [$property getValue]
  }
}
dict for {inst domain} $flops {
  if {![regexp $first_stage_pattern [$inst getName] -> wrapper]} {
    continue
  }
  set group [list $inst]
  while {[string first $wrapper [[lindex $group end] getName]] == 0} {
    set next [next_stage [lindex $group end]]
    if {$next eq "" || $next in $group} {
      break
    }
    lappend group $next
  }
  if {[llength $group] < 2} {
    fail "synchronizer $wrapper has no second stage among the scan flops"
  }
  foreach member $group {
    dict set grouped $member 1
  }
  dict lappend units $domain $group
}

# Flops behind one clock gate shift among themselves where they can. A hop
# between two differently gated words sees the skew between two gated
# trees, and hold repair then pads it with delay cells.
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set gated {}
dict for {inst domain} $flops {
  if {[dict exists $grouped $inst]} {
    continue
  }
  set gate [clock_gate_of $inst]
  if {$gate eq ""} {
    dict lappend units $domain [list $inst]
  } else {
    dict lappend gated [list $domain [$gate getName]] $inst
  }
}

# Order by location
# Units are walked in bands from north to south, alternating east and west,
# and each chain takes a run of consecutive units.
set band_height [expr {8 * 0.27 * $dbu}]
set top_edge [[$db_block getDieArea] yMax]
set chain_report [open $out_dir/scan_chains.txt.tmp w]
puts $chain_report "# chain domain length, then the flops from scan_in to scan_out"
puts $chain_report "# each flop shifts QN into the next SI, so the data inverts at every flop"
proc band_order {units} {
  global top_edge band_height
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int(($top_edge - $y) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lsort -integer -index 0 $keyed]
}

set scan_en_net [port_net scan_en]
dict for {domain chains} $scan_chains {
  set flop_count 0
  dict for {key members} $gated {
    if {[lindex $key 0] eq $domain} {
      incr flop_count [llength $members]
    }
  }
  if {[dict exists $units $domain]} {
    foreach unit [dict get $units $domain] {
      incr flop_count [llength $unit]
    }
  }
  if {$flop_count == 0} {
    fail "no scan flops on $domain"
  }
  set chain_count [llength $chains]

  # A gated word is walked on its own and cut into pieces of at most half
  # a chain, so that whole pieces still fill every chain under the limit.
  set piece_limit [expr {max(1, $flop_count / $chain_count / 2)}]
  dict for {key members} $gated {
    if {[lindex $key 0] ne $domain} {
      continue
    }
    set walk {}
    foreach entry [band_order [lmap flop $members {list $flop}]] {
      lappend walk [lindex $entry 2 0]
    }
    for {set start 0} {$start < [llength $walk]} {incr start $piece_limit} {
      dict lappend units $domain [lrange $walk $start [expr {$start + $piece_limit - 1}]]
    }
  }
  set keyed [band_order [dict get $units $domain]]
  set position 0
  set placed 0
  foreach chain $chains {
    incr position
    set quota [expr {int(ceil($flop_count * double($position) / $chain_count))}]
    set previous [port_net scan_in\[$chain\]]
    set members {}
    while {$placed < $quota && [llength $keyed]} {
      set unit [lindex $keyed 0 2]
      set keyed [lrange $keyed 1 end]
      foreach flop $unit {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_en_net
        set previous [output_net [$flop findITerm QN]]
        lappend members [$flop getName]
        incr placed
      }
    }
    if {[llength $members] > $scan_chain_limit} {
      fail "chain $chain on $domain holds [llength $members] flops"
    }
    if {![llength $members]} {
      fail "chain $chain on $domain is empty"
    }

    # The port was tied low until now
    set out_port [$db_block findBTerm scan_out\[$chain\]]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL"} {
      remove_dangling $tied
    }
    puts $chain_report "$chain $domain [llength $members] $members"
  }
}
close $chain_report
file rename -force $out_dir/scan_chains.txt.tmp $out_dir/scan_chains.txt
