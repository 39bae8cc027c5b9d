# Netlist, ports and chain lengths of a stitched block for the scan shift testbench
# run by scripts/scan_shift.sh: openroad -no_init -exit scripts/scan_shift/dump.tcl

proc stop {text} {
  puts "scan_shift: $text"
  exit 1
}

foreach name {BLOCK DB CHAINS OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set block $::env(BLOCK)
set out_dir $::env(OUT)

if {![file isfile $::env(DB)]} {
  stop "missing database $::env(DB)"
}
read_db $::env(DB)
set db_block [ord::get_db_block]
if {[$db_block getName] ne $block} {
  stop "$::env(DB) holds [$db_block getName], not $block"
}

# Chain list
# Each line reads chain, domain, length and then the flops from scan_in to
# scan_out. A chain that runs through a hardened child is taken from the
# child's own chain list (CHILD_CHAINS), and CHILD_MAP lines read chain,
# instance and child chain.
proc read_chains {path} {
  if {![file isfile $path]} {
    stop "missing chain list $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set chains {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count] || $count < 3} {
      stop "$path line $number is not a chain"
    }
    lassign $line chain domain length
    if {![string is integer -strict $chain] || ![string is integer -strict $length]} {
      stop "$path line $number is not a chain"
    }
    set flops [lrange $line 3 end]
    if {[llength $flops] != $length} {
      stop "$path line $number: chain $chain gives length $length but lists [llength $flops] flops"
    }
    if {[dict exists $chains $chain]} {
      stop "$path line $number: chain $chain is listed twice"
    }
    dict set chains $chain [list $domain $flops]
  }
  if {![dict size $chains]} {
    stop "$path lists no chains"
  }
  return $chains
}

set chains [read_chains $::env(CHAINS)]

# Listed flops must be scan flops of this block, each on one chain only
set listed {}
dict for {chain entry} $chains {
  foreach name [lindex $entry 1] {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
      stop "chain $chain lists $name, which is not in the database"
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      stop "chain $chain lists $name, which is a [[$inst getMaster] getName], not a scan flop"
    }
    if {[dict exists $listed $name]} {
      stop "$name is listed on chains [dict get $listed $name] and $chain"
    }
    dict set listed $name $chain
  }
}

# Expected shifts and inversions
# Every SDFH flop shifts QN into the next SI, so each one inverts. A child's
# chain adds its own length and inversions, and its lockup latch adds neither.
set lengths {}
dict for {chain entry} $chains {
  dict set lengths $chain [llength [lindex $entry 1]]
}
if {[info exists ::env(CHILD_CHAINS)] && $::env(CHILD_CHAINS) ne ""} {
  set child_chains [read_chains $::env(CHILD_CHAINS)]
  if {![info exists ::env(CHILD_MAP)] || ![file isfile $::env(CHILD_MAP)]} {
    stop "CHILD_CHAINS needs CHILD_MAP, the list of chain, instance and child chain"
  }
  set file [open $::env(CHILD_MAP)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    if {[catch {llength $line} count] || $count != 3 || ![string is integer -strict [lindex $line 0]]} {
      stop "$::env(CHILD_MAP) has a line that is not chain, instance and child chain"
    }
    lassign $line chain instance child_chain
    if {[$db_block findInst $instance] eq "NULL"} {
      stop "child instance $instance is not in the database"
    }
    if {![dict exists $child_chains $child_chain]} {
      stop "child chain $child_chain of $instance is not in $::env(CHILD_CHAINS)"
    }
    if {[dict exists $lengths $chain]} {
      stop "chain $chain is listed at both levels"
    }
    dict set chains $chain [list [lindex [dict get $child_chains $child_chain] 0] {}]
    dict set lengths $chain [llength [lindex [dict get $child_chains $child_chain] 1]]
  }
  close $file
}

# Ports
# Buses are gathered from their bits, and supply pins are left out.
set widths {}
set directions {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
  dict set directions $name [$bterm getIoType]
  if {![dict exists $widths $name] || [dict get $widths $name] < $bit + 1} {
    dict set widths $name [expr {$bit + 1}]
  }
}
foreach port {scan_in scan_out test_mode scan_en} {
  if {![dict exists $widths $port]} {
    stop "$block has no port $port"
  }
}
set chain_count [dict get $widths scan_in]
if {[dict get $widths scan_out] != $chain_count} {
  stop "scan_in has $chain_count bits and scan_out [dict get $widths scan_out]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    stop "chain $chain of $block is in no chain list"
  }
}
if {[dict size $lengths] != $chain_count} {
  stop "the chain lists hold [dict size $lengths] chains, $block has $chain_count"
}

# Clocks
# With a scan_clk port the test muxes are in the block, and its functional
# clocks are held low to show that the muxes select scan_clk. Without one
# every clock port takes the shift clock.
set has_scan_clk [dict exists $widths scan_clk]

set file [open $out_dir/ports.svh w]
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  set size [expr {max($width, 1)}]
  if {[dict get $directions $name] ne "INPUT"} {
    puts $file "  wire ${range}$name;"
    continue
  }
  if {$name eq "scan_in"} {
    set value shift_in
  } elseif {$name in {test_mode scan_en}} {
    set value "1'b1"
  } elseif {[string match *rst_n* $name]} {
    set value "{$size{1'b1}}"
  } elseif {$name eq "scan_clk" || (!$has_scan_clk && [string match *clk* $name])} {
    set value shift_clock
  } else {
    set value "{$size{1'b0}}"
  }
  puts $file "  wire ${range}$name = $value;"
}
puts $file ""
set connections {}
dict for {name width} $widths {
  lappend connections "    .$name ($name)"
}
puts $file "  $block dut (\n[join $connections ",\n"]\n  );"
puts $file ""
puts $file "  assign shift_out = scan_out;"
close $file

set longest 0
set file [open $out_dir/chains.svh w]
puts $file "  localparam int CHAINS = $chain_count;"
dict for {chain length} $lengths {
  set longest [expr {max($longest, $length)}]
}
puts $file "  localparam int SHIFTS = [expr {$longest + 128}];"
puts $file ""
puts $file "  function automatic int chain_length(int chain);"
puts $file "    case (chain)"
foreach chain [lsort -integer [dict keys $lengths]] {
  puts $file "      $chain: return [dict get $lengths $chain];"
}
puts $file "      default: return -1;"
puts $file "    endcase"
puts $file "  endfunction"
puts $file ""
puts $file "  function automatic string chain_domain(int chain);"
puts $file "    case (chain)"
foreach chain [lsort -integer [dict keys $chains]] {
  puts $file "      $chain: return \"[lindex [dict get $chains $chain] 0]\";"
}
puts $file "      default: return \"\";"
puts $file "    endcase"
puts $file "  endfunction"
close $file

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan_shift: $block has $chain_count chains, the longest of $longest flops"
