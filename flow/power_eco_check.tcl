source $::env(PROJECT_ROOT)/flow/power_timing.tcl

# the routed leaves against the figures before the change, by the same
# rules, with no leaf left to raise
# Neighbouring nets that the router moved shift a path by a few ps, so a
# path under its floor may lose up to 5 ps here.
source $::env(BASELINE_FILE)
set size_of [dict create]
set implicated [dict create]
lassign [rule_breaches 0.005] breaches unresolved
set arrivals_routed [leaf_arrivals $all_leaves]
foreach scene $all_scenes {
  puts "power eco: $scene latest core clock sink [format %.4f [expr {[latest_of $arrivals_before $scene] * 1e9}]] ns before, [format %.4f [expr {[latest_of $arrivals_routed $scene] * 1e9}]] ns routed"
}
set table [open $::env(SIZES_FILE) w]
puts $table "leaf\tsize\t[join [lmap scene $slow_scenes {string cat ${scene}_before_ns \t ${scene}_routed_ns}] \t]"
foreach leaf [lsort $all_leaves] {
  set row [list $leaf [[[$block findInst $leaf] getMaster] getName]]
  foreach scene $slow_scenes {
    foreach times [list $arrivals_before $arrivals_routed] {
      set time ""
      if {[dict exists $times $scene $leaf]} {
        set time [dict get $times $scene $leaf]
      }
      lappend row [expr {$time eq "" ? "" : [format %.4f [expr {$time * 1e9}]]}]
    }
  }
  puts $table [join $row \t]
}
close $table
report_checks -path_delay max -format end -group_path_count 1 -scenes $slow_scenes
report_checks -path_delay min -format end -group_path_count 1 -scenes $fast_scenes
# The parent nets of the leaves in a breach go on the kept list for the
# next attempt.
if {$breaches > 0} {
  set kept $kept_parents
  dict for {leaf reason} $implicated {
    dict set kept [[parent_net $leaf] getName] 1
  }
  set file [open $::env(KEEP_FILE) w]
  puts $file [join [lsort [dict keys $kept]] \n]
  close $file
  error "power eco: $breaches breaches of the rules on the routed layout, [dict size $kept] parent nets now kept"
}
puts "power eco: the routed layout keeps every rule"
