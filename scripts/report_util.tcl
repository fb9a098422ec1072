# helpers of the own reports

# a setting from the environment, or its default when unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# report lines go to the log and, when REPORT names a file, to that file too
proc line {text} {
  puts $text
  if {[info exists ::report_file] && $::report_file ne ""} {
    set channel [open $::report_file a]
    puts $channel $text
    close $channel
  }
}
