# The L outline from the DEF text, since this database hands the die polygon to Tcl as a pointer: width, height
# and the notch's inner corner, in database units
proc die_outline {def_path} {
  set channel [open $def_path]
  set head [read $channel 65536]
  close $channel
  if {![regexp {DIEAREA ([^;]*);} $head -> corners]} {
    error "no DIEAREA in $def_path"
  }
  set xs {}
  set ys {}
  set points {}
  foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $corners] {
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y]
  }
  set width [tcl::mathfunc::max {*}$xs]
  set height [tcl::mathfunc::max {*}$ys]
  if {[llength $xs] != 6 || [tcl::mathfunc::min {*}$xs] != 0 || [tcl::mathfunc::min {*}$ys] != 0
      || [list $width $height] in $points} {
    error "the die is no L from the origin with a notch at the upper right: $corners"
  }
  list $width $height [lindex [lsort -integer -unique $xs] 1] [lindex [lsort -integer -unique $ys] 1]
}
