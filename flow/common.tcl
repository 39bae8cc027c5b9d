# ASAP7 views and build paths, shared by Yosys and OpenROAD

set block $::env(BLOCK)
set threads $::env(THREADS)
set out_dir build/$block
set report_dir $out_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold flavors
# LVT comes first: flops, ties and clock buffers are mapped to it.
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# Liberty by corner
proc std_cell_libs {corner} {
  global lib_dir vt_flavors vt_names
  set libs {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_names $flavor]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# The memories ship one typical view, used at every corner with its own derate
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# The x1p and xp sizes crowd the pins, DFFHQx4 has no scan twin, and scan
# flops and clock gates only come from the scan script and the wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Scan twin of a plain flop, same drive and flavor
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# First stages of the synchronizer wrappers, by flop name with brackets
# escaped as in the database
set first_stage_pattern {^(.*)[./](?:sync_)?stage\\\[0\\\]_reg$}

