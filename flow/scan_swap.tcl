# Scan swap: plain flops become scan flops, each tagged with its clock domain
source flow/openroad.tcl
load_stage pdn

set db [ord::get_db]
set db_block [ord::get_db_block]

# Clock ports behind a pin, traced back through buffers, inverters, test
# muxes and clock gates
proc clock_ports_of {iterm} {
  global clock_ports
  set found {}
  set pending [list [$iterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        lappend found [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master] || [[$cell getMaster] isBlock]} {
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set swapped {}
set unscanned {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set domains [clock_ports_of [$inst findITerm CLK]]
  if {[llength $domains] != 1} {
    fail "[$inst getName] is clocked from {$domains}, not from one clock port"
  }
  set domain [lindex $domains 0]
  set twin [scan_twin [$master getName]]

  # Flops left out of chains
  # Reset synchronizers keep their asynchronous clear, which no scan flop
  # has. A domain without chains may hold reset synchronizers only.
  if {![dict exists $scan_chains $domain] && ![regexp {reset_sync\.(async|sync)_stage} [$inst getName]]} {
    fail "[$inst getName] is on $domain, which has no scan chain"
  }
  if {$twin eq "" || ![dict exists $scan_chains $domain]} {
    lappend unscanned [list [$inst getName] [$master getName] $domain]
    continue
  }

  # Swap, keeping name and nets
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $db_block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbStringProperty_create $scan_flop scan_domain $domain
  dict lappend swapped $domain $name
}
global_connect

# Domain report
set report [open $report_dir/scan_swap.txt w]
dict for {domain names} $swapped {
  set chains [llength [dict get $scan_chains $domain]]
  set longest [expr {int(ceil([llength $names] / double($chains)))}]
  puts $report [format "%-10s %6d scan flops  %2d chains  longest %4d" $domain [llength $names] $chains $longest]
  if {$longest > $scan_chain_limit} {
    close $report
    fail "$domain needs chains of $longest flops, above $scan_chain_limit"
  }
}
foreach entry $unscanned {
  puts $report [format "unscanned  %-50s %-26s %s" {*}$entry]
}
close $report

save_stage scan
