# Timer settings that make the layout tool's timer read as sign-off's does

# The hand-off views and read-backs need them: by default the timer switches a gate's inputs together,
# which read a crossing path of the clock-gated layout 7.7 ps slower than sign-off's timer does, and
# can read hold paths slower too. TIMING_HOOK names the settings file; without it nothing is written.
proc apply_timer_settings {} {
  set hook [setting TIMING_HOOK ""]
  if {$hook eq "" || ![file readable $hook]} {
    error "TIMING_HOOK names no readable timer settings ('$hook')"
  }
  source $hook
  puts "timer settings: [file tail $hook]"
}
