proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc ps { value } {
  return [expr { $value == "none" ? "none" : [format %.1f $value] }]
}

set check(step) [setting VIEW_CHECK_STEP measure]
set check(dir) [setting VIEW_CHECK_DIR build/$check(name)]
set check(tolerance) [setting VIEW_CHECK_TOLERANCE_PS 5]
set check(side) [setting VIEW_CHECK_SIDE flat]
set check(mode) [setting FLAT_MODE hs]
set check(corner) [string toupper [setting FLAT_CORNER SS]]

# the view's figure less the flat one, and how far apart they are
proc difference { view flat } {
  if { $view == "none" || $flat == "none" } {
    return [list "one side only" inf]
  }
  set difference [format %.1f [expr { $view - $flat }]]
  return [list $difference [expr { abs($difference) }]]
}
