# Floorplan and scan targets of a placed block, run by openroad from the project's root
#   BLOCK=ndp_rank openroad -no_init -exit scripts/check_floorplan.tcl
# DB (an .odb or a .def) and CHAINS replace the globally placed database and
# the chain list under build/BLOCK/.

set misses {}

proc miss {text} {
  global misses
  lappend misses $text
}

proc stop {text} {
  puts "check_floorplan: $text"
  puts "FLOORPLAN FAIL"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
}

if {![info exists ::env(BLOCK)]} {
  stop "set BLOCK to ndp_rank or craton_ndp"
}
set block $::env(BLOCK)

# Targets
# Utilization counts standard cells (taps in, fill and decap out) and macros,
# hardened partitions included, over the core. Pin rules are tried in order.
switch -- $block {
  ndp_rank {
    set target_utilization 58.0
    set target_aspect 1.6
    set aspect_name "height to width"
    set target_layer M6
    set pin_rules {{dfi_clk north} {dfi_rst_n north} {dfi_* south} {* north}}
    set chain_domains {0 dfi_clk 1 dfi_clk 2 dfi_clk 3 dfi_clk 4 dfi_clk 5 dfi_clk 6 dfi_clk 7 dfi_clk 8 dfi_clk 9 core_clk 10 core_clk 11 core_clk 12 core_clk 13 core_clk}
  }
  craton_ndp {
    set target_utilization 52.0
    set target_aspect 0.5
    set aspect_name "height to width"
    set target_layer M7
    set pin_rules {{dfi[0-3]_* south} {host_* north} {* west}}
    set chain_domains {56 host_clk 57 host_clk 58 core_clk 59 core_clk 60 core_clk 61 core_clk 62 cfg_clk}
  }
  default {
    stop "unknown block $block"
  }
}
set chain_limit 1000
set aspect_tolerance 0.02
set utilization_margin 3.0

# Flow settings
set setup_file flow/$block/setup.tcl
require_file $setup_file
if {[catch {source $setup_file} message]} {
  stop "$setup_file does not read: $message"
}
foreach name {core_utilization aspect_ratio top_routing_layer scan_chain_limit area_growth macro_halo} {
  if {![info exists $name]} {
    stop "$setup_file sets no $name"
  }
}
if {abs($core_utilization * 100.0 - $target_utilization) > 0.01} {
  miss "flow sets core_utilization $core_utilization, target [expr {$target_utilization / 100.0}]"
}
if {$top_routing_layer ne $target_layer} {
  miss "flow routes to $top_routing_layer, target $target_layer"
}
if {$scan_chain_limit > $chain_limit} {
  miss "flow allows $scan_chain_limit flops a chain, limit $chain_limit"
}

# Database
set db_file build/$block/global_place.odb
if {[info exists ::env(DB)]} {
  set db_file $::env(DB)
}
require_file $db_file
if {[file extension $db_file] eq ".def"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set db_block [ord::get_db_block]
if {$db_block eq "NULL"} {
  stop "$db_file holds no block"
}
set dbu [expr {double([$db_block getDbUnitsPerMicron])}]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]

# Outline
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
  miss [format "die is %.1f x %.1f um, %s %.3f, target %.3f" $die_width $die_height $aspect_name $aspect $target_aspect]
}

# Utilization
# The flow sizes the core for the area after the tree and repair, so a
# placed block may sit below the target by the flow's growth allowance.
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match -nocase *decap* [$master getName]] && ![string match -nocase *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set lowest [expr {$target_utilization / $area_growth - $utilization_margin}]
set highest [expr {$target_utilization + $utilization_margin}]
if {$utilization < $lowest || $utilization > $highest} {
  miss [format "utilization %.1f%%, window %.1f%% to %.1f%%" $utilization $lowest $highest]
}

# Macro keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {$inst eq $macro || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "$intruders cells inside the $macro_halo um keep-out of [$macro getName]"
  }
}

# Macro orientation
# In each rank column the two result SRAMs face a logic channel between
# them, so the west one is mirrored.
if {$block eq "craton_ndp"} {
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
      set box [$macro getBBox]
      lappend srams [list [expr {([$box xMin] + [$box xMax]) / 2}] $macro]
    }
  }
  if {[llength $srams] != 8} {
    miss "[llength $srams] result SRAMs, expected 8"
  }
  set srams [lsort -integer -index 0 $srams]
  foreach {west east} $srams {
    if {$east eq ""} {
      break
    }
    set west [lindex $west 1]
    set east [lindex $east 1]
    if {[$west getOrient] ne "MY"} {
      miss "west SRAM [$west getName] is [$west getOrient], expected MY"
    }
    if {[$east getOrient] ne "R0"} {
      miss "east SRAM [$east getName] is [$east getOrient], expected R0"
    }
  }
}

# Pin sides and layers
set layer_limit [[[ord::get_db_tech] findLayer $target_layer] getRoutingLevel]
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach rule $pin_rules {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "pin $name is not placed"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] \
    [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $y}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  if {$side ne $expected} {
    miss "pin $name is on the $side edge, expected $expected"
  }
  if {[[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
    miss "pin $name is on [[$shape getTechLayer] getName], above $target_layer"
  }
}

# Signal wiring above the top layer, where any is routed
# The decoder reports the layer of every path, junction and via in a wire.
set decoder [odb::dbWireDecoder]
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_limit} {
      miss "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# Clock domain of a register
# Walk back from its clock pin through buffers, clock gates and test muxes to
# the functional clock port. scan_clk and test_mode only select the tree.
proc clock_ports {net} {
  global net_ports
  if {[info exists net_ports($net)]} {
    return $net_ports($net)
  }
  set net_ports($net) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] ni {scan_clk test_mode}} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set is_gate [string match ICG* [[$driver getMaster] getName]]
    foreach input [$driver getITerms] {
      set pin [[$input getMTerm] getName]
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {$is_gate && $pin ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set net_ports($net) [lsort -unique $ports]
  return $net_ports($net)
}

proc register_domain {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
      return [clock_ports [$iterm getNet]]
    }
  }
  return {}
}

# Driver of a net through buffers: an input port, the output pin of the first
# cell that is not a buffer, or nothing. Repair puts scan_en behind chains of
# more than 32 buffers, so the bound only stops a loop of buffers.
proc net_driver {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc net_source {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  if {[string match *dbBTerm* $driver]} {
    return [$driver getName]
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc pin_source {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [net_source [$iterm getNet]]
}

proc port_source {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [net_source [$bterm getNet]]
}

# Scan chains
set chains_file build/$block/scan_chains.txt
if {[info exists ::env(CHAINS)]} {
  set chains_file $::env(CHAINS)
}
require_file $chains_file
set file [open $chains_file]
set lines [split [read $file] "\n"]
close $file
set seen_chains {}
set chained {}
set line_number 0
foreach line $lines {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  if {[catch {lassign $line chain domain length} message] || ![string is integer -strict $chain] || ![string is integer -strict $length]} {
    stop "$chains_file line $line_number does not read as: chain domain length flops"
  }
  set flops [lrange $line 3 end]
  lappend seen_chains $chain
  if {$length != [llength $flops]} {
    miss "chain $chain gives length $length but lists [llength $flops] flops"
  }
  if {[llength $flops] > $chain_limit} {
    miss "chain $chain holds [llength $flops] flops, limit $chain_limit"
  }
  if {![dict exists $chain_domains $chain]} {
    miss "chain $chain is not one of the block's chains"
  } elseif {[dict get $chain_domains $chain] ne $domain} {
    miss "chain $chain is on $domain, expected [dict get $chain_domains $chain]"
  }
  set domains {}
  set missing 0
  set misstitched 0
  set unshifted 0
  set previous ""
  foreach flop $flops {
    set inst [$db_block findInst $flop]
    if {$inst eq "NULL"} {
      incr missing
      continue
    }
    if {[dict exists $chained $flop]} {
      miss "flop $flop is in chains [dict get $chained $flop] and $chain"
    }
    dict set chained $flop $chain
    if {![string match SDF* [[$inst getMaster] getName]]} {
      miss "flop $flop in chain $chain is a [[$inst getMaster] getName], not a scan flop"
    }
    lappend domains {*}[register_domain $inst]

    # Stitching as listed, from scan_in through each SI to scan_out
    set expected_source [expr {$previous eq "" ? "scan_in\[$chain\]" : "$previous/QN"}]
    if {[pin_source $inst SI] ne $expected_source} {
      incr misstitched
    }
    if {[pin_source $inst SE] ne "scan_en"} {
      incr unshifted
    }
    set previous $flop
  }
  if {$previous ne "" && [port_source "scan_out\[$chain\]"] ne "$previous/QN"} {
    miss "scan_out\[$chain\] is not driven by the last flop of chain $chain"
  }
  if {$misstitched} {
    miss "chain $chain has $misstitched flops whose SI is not fed as listed"
  }
  if {$unshifted} {
    miss "chain $chain has $unshifted flops whose SE is not on scan_en"
  }
  if {$missing} {
    miss "chain $chain names $missing flops that the database lacks"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    miss "chain $chain mixes clock domains: $domains"
  } elseif {[llength $domains] == 1 && [lindex $domains 0] ne $domain} {
    miss "chain $chain is listed on $domain but its flops run on [lindex $domains 0]"
  }
}
foreach chain [dict keys $chain_domains] {
  if {$chain ni $seen_chains} {
    miss "chain $chain is missing"
  }
}
set unchained 0
foreach inst [$db_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  miss "$unchained scan flops are in no chain"
}

# Rank chains at the top
# Each rank chain enters its partition straight from scan_in and leaves
# through a lockup latch clocked by the chain's own domain.
if {$block eq "craton_ndp"} {
  set latched 0
  for {set rank 0} {$rank < 4} {incr rank} {
    set partition [$db_block findInst u_rank$rank]
    if {$partition eq "NULL"} {
      miss "partition u_rank$rank is missing"
      continue
    }
    for {set chain 0} {$chain < 14} {incr chain} {
      set port [expr {14 * $rank + $chain}]
      set domain [expr {$chain < 9 ? "dfi_clk$rank" : "core_clk"}]
      if {[pin_source $partition "scan_in\[$chain\]"] ne "scan_in\[$port\]"} {
        miss "u_rank$rank scan_in\[$chain\] is not fed by scan_in\[$port\]"
      }
      set out_bterm [$db_block findBTerm "scan_out\[$port\]"]
      set latch_q ""
      if {$out_bterm ne "NULL" && [$out_bterm getNet] ne "NULL"} {
        set latch_q [net_driver [$out_bterm getNet]]
      }
      if {$latch_q eq "" || [string match *dbBTerm* $latch_q] || ![string match DLL* [[[$latch_q getInst] getMaster] getName]]} {
        miss "scan_out\[$port\] is not driven by a lockup latch"
        continue
      }
      set latch [$latch_q getInst]
      if {[pin_source $latch D] ne "u_rank$rank/scan_out\[$chain\]"} {
        miss "lockup latch [$latch getName] is not fed by u_rank$rank scan_out\[$chain\]"
      }
      if {[register_domain $latch] ne $domain} {
        miss "lockup latch [$latch getName] runs on [register_domain $latch], expected $domain"
      }
      incr latched
    }
  }
}

# Verdict
puts [format "check_floorplan: %s die %.1f x %.1f um, utilization %.1f%%, %d macros, %d chained flops" \
  $block $die_width $die_height $utilization [llength $macros] [dict size $chained]]
if {$block eq "craton_ndp"} {
  puts "check_floorplan: $latched of 56 rank chains end in a lockup latch"
}
foreach text $misses {
  puts "MISS: $text"
}
if {[llength $misses]} {
  puts "FLOORPLAN FAIL: [llength $misses] misses"
  exit 1
}
puts "FLOORPLAN PASS"
