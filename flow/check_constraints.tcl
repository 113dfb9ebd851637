source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

# CONSTRAINTS
# A name that matches nothing is only a warning of the timer, so the make rule searches the log for it.
read_sdc $::env(FLOW_SDC)

# ENDPOINTS
set report $::env(REPORTS_DIR)/$::env(LAYOUT_STAGE)_constraints.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $report
set stream [open $report]
set lines [split [string trim [read $stream]] "\n"]
close $stream

# The reset synchronizer's first stage is bounded by set_max_delay from rst_n, which the timer
# does not count as a constraint of the endpoint; every other listed line is a fault.
set problems {}
foreach line $lines {
  set word [string trim $line]
  if { $word eq "" || [string match "Warning: There * unconstrained endpoint*" $word] } {
    continue
  }
  set pins [get_pins -quiet $word]
  if { [llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] } {
    puts "bounded by a path exception: $word"
    continue
  }
  lappend problems $word
}

foreach problem $problems {
  puts "unconstrained: $problem"
}
if { [llength $problems] } {
  utl::error FLW 950 "check_setup reports [llength $problems] problems, see $report"
}
utl::info FLW 951 "every endpoint constrained or bounded, no loop, every register clocked"
