# Vidin-BPM speed grade: the core clock's period and the bound on clock-domain
# crossings, in ns. 1.0 and 1.1 run at 117.5 MHz with crossings bounded at
# 8.5 ns; the 125 MHz grade (1.2) sets both to 8.0 ns, as Tcl or environment
# variables of these names. The constraint files source this one first.
foreach {name default} {CORE_PERIOD_NS 8.5106 CROSSING_BOUND_NS 8.5} {
  if {![info exists ::$name]} {
    if {[info exists ::env($name)]} {
      set ::$name $::env($name)
    } else {
      set ::$name $default
    }
  }
}
