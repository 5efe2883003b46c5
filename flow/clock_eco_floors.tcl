# The release's own floors hold in every scene: setup at the slow corner
# and hold at the fast one from the sign-off goals, and no negative slack
# anywhere else.
proc slack_floor_breaches {} {
  set breaches 0
  foreach scene $::all_scenes {
    set floors [dict create max 0.0 min 0.0]
    if {[string match *_slow $scene]} {
      dict set floors max $::env(CLOCK_ECO_SETUP_GOAL)
    }
    if {[string match *_fast $scene]} {
      dict set floors min $::env(CLOCK_ECO_HOLD_GOAL)
    }
    dict for {min_max floor} $floors {
      set worst ""
      foreach path [find_timing_paths -path_delay $min_max -group_path_count 1 -scenes $scene] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "clock eco: no $min_max path in $scene"
      }
      set check [expr {$min_max eq "max" ? "setup" : "hold"}]
      puts "clock eco: $scene worst $check [format %.4f $worst] ns, floor $floor ns"
      if {$worst < $floor} {
        incr breaches
      }
    }
  }
  return $breaches
}
