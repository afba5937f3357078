# Parasitics and timing view of the block at one corner. Each corner runs in a session of its own
# with only its libraries loaded, because with several corners loaded the model can take the slow
# clock-to-output for all of them.

source flow/handoff_common.tcl
set corner $::env(VIEW_CORNER)

# Parasitics
# The kit has one set of extraction rules, so the corners' files differ only in the last digits.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef

# Constraints without the port driver
# The model would count the driver of the clock port into every arc, so the view is written
# from a run-time copy of the constraints with the set_driving_cell lines taken out. Each corner
# has its own copy, because the corners' sessions can run side by side.
set copies $handoff/view_sdc/$corner
file mkdir $copies
set channel [open [file join [file dirname $::env(SDC_FUNC)] dcmp.sdc] r]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text "# driver left out for the timing view" text]
if {!$removed} {
  stage_fail "no set_driving_cell line in the constraints, so the copy would not differ"
}
set channel [open $copies/dcmp.sdc w]
puts -nonewline $channel $text
close $channel
file copy -force $::env(SDC_FUNC) $copies/[file tail $::env(SDC_FUNC)]
puts "view constraints: $removed set_driving_cell lines removed"

set ::clock_tree_built 1
read_constraints $copies/[file tail $::env(SDC_FUNC)]

# Timing view
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib

with_output_to_variable setup {report_checks -path_delay max -group_path_count 1 -format end}
with_output_to_variable hold {report_checks -path_delay min -group_path_count 1 -format end}
set summary [open $handoff/${top}_$corner.txt w]
puts $summary "corner $corner, func mode, constraints without the port driver"
puts $summary $setup
puts $summary $hold
close $summary
