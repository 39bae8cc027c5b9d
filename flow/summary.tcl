# Key figures of a stage
# Setup slack is grouped by capture clock, with every set_max_delay path in
# a group of its own, and taken at SS. Hold is taken at each loaded corner.
# A rerun of a stage replaces its lines in the summary.
proc write_summary {stage corners {extra {}}} {
  global report_dir
  set figures {}

  set worst {}
  set total {}
  foreach path_end [find_timing_paths -path_delay max -scenes [lindex $corners 0] -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      set group max_delay
    } else {
      set group [get_name [$path_end target_clk]]
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    dict set total $group [expr {[dict get $total $group] + min($slack, 0.0)}]
  }
  foreach group [lsort [dict keys $worst]] {
    lappend figures "setup_wns_ps_$group" [format %.1f [dict get $worst $group]]
    lappend figures "setup_tns_ps_$group" [format %.1f [dict get $total $group]]
  }

  foreach corner $corners {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      lappend slacks [expr {[$path_end slack] * 1e12}]
    }
    lappend figures "hold_wns_ps_$corner" [format %.1f [tcl::mathfunc::min {*}$slacks]]
  }

  # Cells without taps and end caps
  set db_block [ord::get_db_block]
  set square_microns [expr {double([$db_block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set cells 0
  set slvt 0
  set buffers 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]] || [$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      incr buffers
    }
  }
  lappend figures utilization [format %.3f [expr {$cell_area / [[$db_block getCoreArea] area]}]]
  lappend figures cell_area_um2 [format %.1f [expr {$cell_area / $square_microns}]]
  lappend figures cells $cells
  lappend figures buffers $buffers
  lappend figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
  lappend figures {*}$extra

  set kept {}
  set path $report_dir/summary.txt
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {$line ne "" && [lindex $line 0] ne $stage} {
        lappend kept $line
      }
    }
    close $file
  }
  foreach {name value} $figures {
    lappend kept [format "%-12s %-28s %s" $stage $name $value]
  }
  set file [open $path.tmp w]
  puts $file [join $kept "\n"]
  close $file
  file rename -force $path.tmp $path
}
