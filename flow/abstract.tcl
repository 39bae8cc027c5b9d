# Partition views for the top: an abstract LEF, or a timing model at one corner
source flow/openroad.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
  read_views
  read_db $out_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.tmp
  file rename -force $out_dir/$design.lef.tmp $out_dir/$design.lef
  exit
}

# One corner a session, so each model keeps its own clock-to-output
load_stage final $view

# The port driver would be counted into every arc of the model and hide
# hold at the top, so the SDC is read without it
set ::writing_views 1
# The routed tree is timed as built, so every arc holds the internal latency
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $out_dir/final.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib.tmp
file rename -force $out_dir/${design}_$view.lib.tmp $out_dir/${design}_$view.lib
