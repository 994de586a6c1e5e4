# Port hold and setup slack by port and corner, for comparing a flow session with sign-off's
# Environment: CORNERS, MODE, ODB, SPEF_DIR (SS.spef, FF.spef), SDC_FILE, CHECKOUT, OUT, FLOW_SCRIPTS, and the flow's exports
set ::be_corners $::env(CORNERS)
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(ODB)
foreach corner $::be_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/[string toupper $corner].spef
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
cd $::env(CHECKOUT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set fh [open $::env(OUT) w]
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure [lindex [split $key ,] 0]] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach {corner time} [dict get $rising $name] {
    puts $fh [format "ref\t%s\t%s\t%.2f" $key $corner [expr {1e12 * ($time - [dict get $means $corner])}]]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk cfg_clk rst_n}} continue
  foreach corner $::be_corners {
    foreach side {min max} {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -scenes $corner -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -scenes $corner -group_path_count 1]
      }
      if {[llength $paths]} {
        puts $fh [format "port\t%s\t%s\t%s\t%.2f" $name $corner $side [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
close $fh
exit
