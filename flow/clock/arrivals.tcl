# Clock arrival procedures, shared by the macro hookup and the tree reports

# Rising-edge clock arrival (ps) at a pin for one corner, late (max) or early (min).
proc ::clock_arrival_ps {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock] } {
      continue
    }
    if { $path_corner ne $corner } {
      continue
    }
    set time [expr { [$path arrival] * 1e12 }]
    if { $best eq "" || ($side eq "max" ? $time > $best : $time < $best) } {
      set best $time
    }
  }
  $paths finish
  return $best
}

# Arrivals are read from the timing graph as it stands, so bring it up to date after each change.
proc ::update_arrivals {} {
  with_output_to_variable skew_report { report_clock_skew }
  return $skew_report
}
