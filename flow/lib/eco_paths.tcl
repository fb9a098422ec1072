# helpers of the ECO steps that swap cells on timing paths

# cells that drive the data part of a path, between its startpoint and its endpoint
proc path_cells {path_end} {
  set path [$path_end path]
  set pins [$path pins]
  set first [lsearch -exact $pins [[$path start_path] pin]]
  set last [lsearch -exact $pins [$path pin]]
  if {$first < 0 || $last < 0} {
    error "path to [get_full_name [$path pin]] does not hold its own ends"
  }
  set cells {}
  foreach pin [lrange $pins [expr {min($first, $last)}] [expr {max($first, $last)}]] {
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return [lsort -unique $cells]
}
