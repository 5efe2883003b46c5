lassign $argv source_file target_file dropped_command

set included {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$}
set dropped_count 0

proc inline {path} {
  global included dropped_command dropped_count
  set handle [open $path]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set text {}
  foreach line $lines {
    if {[regexp $included $line -> name]} {
      lappend text "# from $name" {*}[inline [file join [file dirname $path] $name]] "# end of $name"
      continue
    }
    if {[regexp {^\s*source\M} $line]} {
      error "views_sdc: $path sources a file in a form that cannot be inlined: $line"
    }
    if {$dropped_command ne "" && [regexp "^\\s*$dropped_command\\M" $line]} {
      if {[string index $line end] eq "\\"} {
        error "views_sdc: $path continues a $dropped_command line, which cannot be dropped alone"
      }
      incr dropped_count
      continue
    }
    lappend text $line
  }
  return $text
}

set text [inline $source_file]

# A timing model counts the board's driving cell into every input arc, so
# its copy of the constraints drops that line. Nothing to drop means the
# constraints changed form, which is an error rather than a silent pass.
if {$dropped_command ne "" && $dropped_count == 0} {
  error "views_sdc: no $dropped_command line in $source_file or the files it sources"
}

set handle [open $target_file w]
puts $handle [join $text \n]
close $handle
if {$dropped_command ne ""} {
  puts "views_sdc: $target_file from $source_file, $dropped_count $dropped_command lines dropped"
} else {
  puts "views_sdc: $target_file from $source_file"
}
