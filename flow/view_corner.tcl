# Liberty of one corner for the view checks

source flow/libraries.tcl
set corner $::env(TIMING_CORNER)
if {$corner ni {ss tt ff}} {
  error "no corner '$corner'"
}
set tag [string toupper $corner]
read_corner_liberty $tag
