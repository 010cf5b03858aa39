# Power estimate of a stage

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/helpers.tcl
set stage [setting POWER_STAGE 7_cts]
set label "power_estimate $stage:"

# Load the stage at the typical corner, timed behind its tree
if {![file exists $pnr_dir/$stage.odb]} {
  puts "$label no $pnr_dir/$stage.odb"
  exit 1
}
load_stage $stage $typical_libs
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Give every input the same activity, so that two layouts of one netlist compare
# The workload's activity comes only from sign-off on the final layout, so these figures are relative.
set_power_activity -input -activity $logic_activity -duty 0.5
report_power -digits 4 > $report_dir/power_estimate_$stage.rpt
set groups {}
set stream [open $report_dir/power_estimate_$stage.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    dict set groups $group [format %.2f [expr {$total * 1e3}]]
  }
}
close $stream
if {![dict exists $groups Total]} {
  puts "$label no total in $report_dir/power_estimate_$stage.rpt"
  exit 1
}
puts "$label [join [lmap {group mw} $groups {string cat "$group $mw mW"}] {, }] at TT, input activity $logic_activity"
