source $::env(PROJECT_ROOT)/flow/power_timing.tcl
source $::env(PROJECT_ROOT)/flow/clock_eco_floors.tcl

# the routed result against the figures before the change, by the rules of
# the change itself
# Neighbouring nets that the router moved shift a path by a few ps, so a
# path under its floor may lose up to 5 ps here.
source $::env(BASELINE_FILE)
set size_of [dict create]
set implicated [dict create]
lassign [rule_breaches 0.005] breaches unresolved
set arrivals_routed [leaf_arrivals $all_leaves]
set short 0
foreach scene $all_scenes {
  set latest [latest_of $arrivals_routed $scene]
  puts "clock eco: $scene latest core clock sink [format %.4f [expr {[dict get $latest_before $scene] * 1e9}]] ns before, [format %.4f [expr {$latest * 1e9}]] ns routed"
  if {[lsearch -exact $slow_scenes $scene] >= 0 && [dict get $latest_before $scene] - $latest < $::env(CLOCK_ECO_GAIN) * 1e-9} {
    incr short
  }
}
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_scenes
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_scenes
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$breaches > 0} {
  error "clock eco: $breaches breaches of the rules on the routed layout"
}
set floor_breaches [slack_floor_breaches]
if {$floor_breaches > 0} {
  error "clock eco: $floor_breaches scenes under their slack floor on the routed layout"
}
if {$short > 0} {
  error "clock eco: $short slow scenes gain less than $::env(CLOCK_ECO_GAIN) ns on the routed layout"
}
puts "clock eco: the routed layout keeps every rule"
