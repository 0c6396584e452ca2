# Markers of a design rule report, each as one line
proc lane_markers {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set markers {}
  foreach block [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
    lappend markers [string trim [regsub -all {\s+} $block " "]]
  }
  return $markers
}
proc lane_new_markers {before after} {
  set old {}
  foreach marker [lane_markers $before] {
    dict incr old $marker
  }
  set new {}
  foreach marker [lane_markers $after] {
    if {[dict exists $old $marker] && [dict get $old $marker] > 0} {
      dict incr old $marker -1
    } else {
      lappend new $marker
    }
  }
  return $new
}
