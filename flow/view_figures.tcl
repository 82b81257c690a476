# Slack figures of the layout and of its ports

# Give a slack in ps, or inf where no path is timed
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return inf
  }
  format %.3f $value
}

# Write the worst setup and hold slack, then each port's
proc write_slack_figures {path} {
  set out [open $path w]
  puts $out "setup\t[slack_text [sta::worst_slack -max]]"
  puts $out "hold\t[slack_text [sta::worst_slack -min]]"
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $out "setup $port\t[slack_text [get_property $object slack_max]]"
    puts $out "hold $port\t[slack_text [get_property $object slack_min]]"
  }
  close $out
}

# Read a figures file into a dict
proc read_slack_figures {path} {
  set figures {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "$path: unparsed line '$line'"
    }
    dict set figures {*}$fields
  }
  close $in
  if {![dict exists $figures setup] || ![dict exists $figures hold]} {
    error "$path: no worst setup or hold slack"
  }
  return $figures
}
