# Hand-off constraints of one mode

source flow/handoff/open.tcl

# Read the parasitics ahead of the constraints, so that the port budgets take
# their reference register from the extracted tree as sign-off does. Read them
# again afterwards, because a load set after read_spef is timed wrongly until
# the file is read once more.
proc read_parasitics {} {
  foreach corner $::corners spef $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Record the worst slack of each corner, which the plain timer must repeat
# from the written file
set record [open $::env(SLACK) w]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      error "constraints: no $check path at the $corner corner"
    }
    set slack [format %.2f [sta::time_sta_ui [$path slack]]]
    puts "constraints: worst $check slack $slack ps at the $corner corner"
    puts $record "$corner $side $slack"
  }
}
close $record

