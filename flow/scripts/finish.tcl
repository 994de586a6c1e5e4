# Final timing report on extracted parasitics
set script_dir [file dirname [info script]]
set ::be_corners {ss ff}
source $script_dir/corners.tcl
set ::clock_tree_built 1
load_design $results/6_final.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
foreach corner $::be_corners {
  read_spef -corner $corner $results/6_final.spef
}
read_port_budgets finish

set worst_paths 10
foreach corner $::be_corners {
  report_checks -scenes $corner -path_delay max -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count $worst_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
sta::redirect_file_begin $reports/final_clock.rpt
foreach clock {core_clk cfg_clk} {
  foreach corner $::be_corners {
    puts "== $clock at $corner"
    report_clock_latency -clocks $clock -scenes $corner -digits 1
  }
}
# report_clock_skew -clocks fails in this build: every clock at once
foreach corner $::be_corners {
  puts "== skew at $corner"
  catch {report_clock_skew -setup -scenes $corner -digits 1}
}
sta::redirect_file_end

set summary [slack_line finish "extracted"]
set fh [open $reports/final_summary.txt w]
puts $fh $summary
close $fh
puts $summary
