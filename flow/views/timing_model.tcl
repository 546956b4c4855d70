# Timing model of the routed block in one mode at one corner, in a session of its own: with several corners
# loaded, the fast model would take the slow corner's clock-to-output times
#   VIEW_MODE    func, shift or capture
#   VIEW_CORNER  SS, TT or FF
#   VIEW_SDC     the mode's hand-off constraints
#   VIEW_LIB     Liberty file to write

set build_dir $::env(BUILD_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_lib $::env(VIEW_LIB)
source flow/lib/platform.tcl
source flow/lobelia_vio/setup.tcl
source flow/views/outline.tcl

read_kit_views $corner
load_stage final
set_wire_values
read_spef $build_dir/final.spef
set ::clock_tree_built 1

# The model takes the mode's constraints without the port drivers, since write_timing_model counts a clock port's
# driver into every arc. The SoC's own drivers are timed at the top.
set channel [open $::env(VIEW_SDC)]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set library ${design_top}_${mode}_$corner
set model_sdc $build_dir/$library.model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $model_sdc

write_timing_model -library_name $library $build_dir/$library.raw.lib

# Footprint and leakage
# The model's area is the L's, which the block takes at the top, and its leakage is the whole block's at this
# corner; the writer leaves out the one and puts the cells' sum in place of the other.
lassign [die_outline $build_dir/final.def] width height inner_x inner_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set footprint [expr {($width * $height - ($width - $inner_x) * ($height - $inner_y)) / double($dbu * $dbu)}]
set leakage_pw [expr {[lindex [sta::design_power [sta::cmd_corner]] 2] * 1e12}]
set channel [open $build_dir/$library.raw.lib]
set model [read $channel]
close $channel
if {![regsub -line {^(\s*)area : [^;]*;$} $model [format "\\1area : %.3f;\n\\1cell_leakage_power : %.0f;" $footprint $leakage_pw] model]} {
  error "no cell area in the written model $build_dir/$library.raw.lib"
}
set channel [open $view_lib w]
puts -nonewline $channel $model
close $channel
file delete $build_dir/$library.raw.lib
puts [format "views: %s model, area %.1f um2, leakage %.3f mW" $library $footprint [expr {$leakage_pw * 1e-9}]]
