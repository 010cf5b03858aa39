# Hand-off parasitics and timing view of one corner

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl
source $flow_dir/timer_settings.tcl

set kit_corner [setting HANDOFF_CORNER SS]
set corner [dict get {SS slow TT typical FF fast} $kit_corner]
set handoff_dir [setting HANDOFF_DIR $project_dir/build/handoff]
set rc_rules $kit_dir/rcx_patterns.rules
set spef_file $handoff_dir/order_encoder.$kit_corner.[file rootname [file tail $rc_rules]].spef
set lib_file $handoff_dir/order_encoder.$kit_corner.lib
file mkdir $handoff_dir/work

# Take sign-off's parasitics of this corner, so that integration times what was signed off
# An extraction of its own had left out sign-off's via resistances and read up to 5.3 ps more setup slack.
# The parasitics must come from a sign-off run on this same layout, which its report names by hash.
set signoff_dir [setting HANDOFF_SIGNOFF_DIR $project_dir/build/signoff/$top_module]
set signoff_spef $signoff_dir/parasitics/$kit_corner.spef
set layout_def $pnr_dir/final.def
foreach file [list $signoff_spef $signoff_dir/report.json $layout_def] {
  if {![file exists $file]} {
    error "handoff: no $file, run sign-off on this layout first"
  }
}
set stream [open $signoff_dir/report.json]
set report [read $stream]
close $stream
if {![regexp {"build/pnr/final.def":\s*"([0-9a-f]+)"} $report -> signed_hash]} {
  error "handoff: sign-off's report names no final DEF"
}
set layout_hash [lindex [exec sha256sum $layout_def] 0]
if {$layout_hash ne $signed_hash} {
  error "handoff: sign-off ran on another layout (DEF sha256 [string range $signed_hash 0 7], this one\
    [string range $layout_hash 0 7])"
}

# Load one corner alone, because with several loaded the fast view takes the slow delays
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $pnr_dir/10_eco.odb
apply_timer_settings
puts "handoff: final layout at $kit_corner"

# Read sign-off's parasitics
file copy -force $signoff_spef $spef_file
read_spef $spef_file
puts "handoff: [file tail $spef_file] from sign-off's parasitics of layout [string range $layout_hash 0 7]"

# Read the functional constraints without their driving cells
# A driving cell on the clock port would be counted into every arc of the timing view.
set stream [open $func_sdc]
set constraints [read $stream]
close $stream
set view_sdc $handoff_dir/work/views.$kit_corner.sdc
set stream [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Find the ports whose paths pass through a macro
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro [$inst getMaster]]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
}
set macro_ports {}
foreach {from to side} [list [all_inputs] $macro_pins Startpoint $macro_pins [all_outputs] Endpoint] {
  with_output_to_variable text [list report_checks -from $from -to $to -format short -group_path_count 10000 \
    -endpoint_path_count 1]
  foreach {match port direction} [regexp -all -inline "$side: (\\S+) \\((input|output) port" $text] {
    regsub {\[\d+\]$} $port {[*]} port
    if {$port ni $macro_ports} {
      lappend macro_ports $port
    }
  }
}
puts "handoff: ports with paths through macros: [expr {[llength $macro_ports] ? $macro_ports : "none"}]"

# Write the timing view, then put its corner and basis at the top
write_timing_model -library_name order_encoder_$kit_corner $lib_file
set conditions [dict get {
  SS "the slow corner (0.63 V, 100 C)"
  TT "the typical corner (0.70 V, 25 C)"
  FF "the fast corner (0.77 V, 0 C)"
} $kit_corner]
set note [list "Timing view of order_encoder at $conditions, functional mode, written from the final" \
  "layout by flow/handoff_views.tcl (make handoff) on sign-off's parasitics, extracted with" \
  "[file tail $rc_rules] and sign-off's via resistances."]
if {$kit_corner eq "TT"} {
  lappend note "The SRAM macros' typical Liberty view, the only one they have, matches this corner."
} else {
  lappend note "ESTIMATE: the SRAM macros have a typical Liberty view only, which stands in at this corner" \
    "for the loads of their clock pins on the clock tree"
  if {[llength $macro_ports]} {
    lappend note "and for the arcs of [join $macro_ports {, }], whose paths pass through them."
  } else {
    lset note end "[lindex $note end]."
  }
}
set stream [open $lib_file]
set model [read $stream]
close $stream
set stream [open $lib_file w]
puts -nonewline $stream "/* [join $note "\n   "] */\n$model"
close $stream
puts "handoff: wrote [file tail $lib_file]"
