# Share of SLVT cells among the standard cells of a layout, against the specification's limit

source [file join [file dirname [info script]] common.tcl]

run_check slvt_share {
  load_layout
  set limit [check_argument CHECK_SLVT_LIMIT 35.0]

  # Physical and tie cells (taps, fill, end caps, ties) carry no logic and are not counted
  set counted 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match *TAPCELL* [$master getName]] || [string match *FILLER* [$master getName]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$counted == 0} {
    error "no standard cells in the layout"
  }

  set share [expr {100.0 * $slvt / $counted}]
  check_result slvt_share [expr {$share <= $limit}] \
    [format "%.1f%% (%d of %d cells, limit %.0f%%)" $share $slvt $counted $limit]
}
