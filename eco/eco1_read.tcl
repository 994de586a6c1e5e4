# ECO 1: hold and setup by endpoint in one mode, on extracted wires at SS and FF
# Sign-off times each mode with its own case analysis and port budgets, one session a mode, so
# this session reads the SDC once, in the mode it is given, and writes every endpoint under the
# limit with the worst setup at the same pin.
set ::be_corners {ss ff}
source flow/scripts/corners.tcl
set ::clock_tree_built 1
read_db $::env(ECO_READ_ODB)
foreach corner $::be_corners {
  read_spef -corner $corner $::env(ECO_READ_SPEF)
}
set mode $::env(ECO_MODE)
set tag $::env(ECO_READ_TAG)
set ::SIGNOFF_MODE $mode
read_port_budgets eco1_read

set limit $::env(ECO_READ_LIMIT_PS)
set ends [dict create]
foreach corner $::be_corners {
  foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $limit \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
      dict set ends $pin [list $slack $corner $from]
    }
  }
}

set fh [open $reports/eco1_${tag}_$mode.tsv w]
puts $fh "pin\thold_ps\tcorner\tsetup_ps\tstartpoint"
foreach pin [lsort [dict keys $ends]] {
  lassign [dict get $ends $pin] slack corner from
  set port [get_ports -quiet $pin]
  set object [expr {[llength $port] ? $port : [get_pins $pin]}]
  set setup [get_property $object slack_max]
  puts $fh [format "%s\t%.2f\t%s\t%.2f\t%s" $pin $slack $corner $setup $from]
}
close $fh

# Worst paths for the run record
foreach corner $::be_corners {
  report_checks -scenes $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
    -format end > $reports/eco1_${tag}_${mode}_hold_$corner.rpt
  report_checks -scenes $corner -path_delay min -digits 1 -fields {slew cap} \
    > $reports/eco1_${tag}_${mode}_hold_${corner}_path.rpt
}
report_checks -scenes ss -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  -format end > $reports/eco1_${tag}_${mode}_setup_ss.rpt
puts [slack_line eco1_read "$tag $mode"]
puts [format "eco1_read: %s %s, %d endpoints under %s ps" $tag $mode [dict size $ends] $limit]
