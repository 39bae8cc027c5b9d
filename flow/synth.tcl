# Synthesis stage
yosys -import
source flow/common.tcl
source flow/$block/setup.tcl

# Cell and macro views
foreach lib [concat [std_cell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions --threads $threads]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Kept hierarchy
# Only the modules named in the setup keep their boundary. Every boundary
# keeps the flops' output inverters and the duplicate registers that flat
# synthesis removes, which doubled the partition's cell count.
foreach module $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# Generic synthesis
# Adders come from the Kogge-Stone map, because the kit's full and half
# adder cells miss 800 MHz after placement.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Black-box instances keep no parameters, which the netlist reader rejects
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Flop names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops in LVT
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Logic in all three flavors
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.9"
close $constraint

set liberty_args {}
foreach lib [std_cell_libs SS] {
  lappend liberty_args -liberty $lib
}
# Yosys fills in {D}, the delay target of upsize and dnsize, only in its
# own scripts, so the block's copy gets the period written in
set script_in [open flow/abc.script]
set script_text [string map [list {{D}} $synth_period_ps] [read $script_in]]
close $script_in
set script_file $out_dir/abc.script
set script_out [open $script_file w]
puts -nonewline $script_out $script_text
close $script_out
abc -script $script_file {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
write_verilog -noexpr -noattr -nohex -nodec $out_dir/synth.v.tmp

# Cell count
proc count_cells {args} {
  global design
  set patterns [lmap pattern $args {string cat $design/ $pattern}]
  regexp {([0-9]+) objects} [tee -q -s result.string select -count {*}$patterns] -> count
  return $count
}

setattr -mod -unset keep_hierarchy *
flatten
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
set stat_text [tee -q -s result.string stat {*}$liberty_args]
regexp {Chip area for (?:top )?module '\\?[^']*': *([0-9.]+)} $stat_text -> area

set total [count_cells t:*]
set flops [count_cells t:DFF* t:SDF*]
set latches [count_cells t:DLL* t:DHL*]
set gates [count_cells t:ICG*]
set macros [count_cells t:fakeram* t:fakeregfile* t:ndp_*]
set ties [count_cells t:TIE*]
set buffers [count_cells t:BUF*]
set slvt [count_cells t:*_ASAP7_75t_SL]
set combinational [expr {$total - $flops - $latches - $gates - $macros - $buffers - $ties}]

set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-22s %10s" design $design]
puts $report [format "%-22s %10d" cells $total]
puts $report [format "%-22s %10d" flops $flops]
puts $report [format "%-22s %10d" latches $latches]
puts $report [format "%-22s %10d" clock_gates $gates]
puts $report [format "%-22s %10d" macros $macros]
puts $report [format "%-22s %10d" combinational $combinational]
puts $report [format "%-22s %10d" buffers $buffers]
puts $report [format "%-22s %10d" ties $ties]
puts $report [format "%-22s %10d" cells_less_buffers [expr {$total - $buffers - $ties}]]
puts $report [format "%-22s %10.1f" slvt_pct [expr {100.0 * $slvt / $total}]]
puts $report [format "%-22s %10.1f" area_um2_with_memories $area]
close $report

file rename -force $out_dir/synth.v.tmp $out_dir/synth.v
