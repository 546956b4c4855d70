# Layout pictures of a stage's DEF, drawn by the open tools

source flow/lib/platform.tcl
read_kit_lefs
read_def $::env(IMAGE_DEF)

set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
set view routed
if {[info exists ::env(IMAGE_VIEW)]} {
  set view $::env(IMAGE_VIEW)
}
set image_png [file normalize $::env(IMAGE_PNG)]

# Units by instance name, first match wins, each in a highlight group (green, yellow, cyan, magenta, red,
# dark green, dark purple, blue). Only registers and a few named cells keep their hierarchical names after
# flat synthesis, so the colours mark where each unit's registers sit.
set unit_groups {
  0 {u_filter.u_datapath.*}
  1 {u_filter.*}
  2 {u_vision.u_scheduler.*}
  3 {u_vision.g_lane*}
  4 {u_vision.u_sums.*}
  5 {u_vision.g_capture* u_vision.u_template_store.*}
  6 {u_vision.*}
  7 {u_measurement_fifo.* u_command_fifo.* u_vision_bridge.* u_filter_bridge.* u_sync_*}
}

proc unit_group {name} {
  foreach {group patterns} $::unit_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return -1
}

proc show_only_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
}

proc highlight_macros {group} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] $group
    }
  }
}

# Placement density under outlined SRAMs, with no routing, for the README
proc draw_overview {} {
  show_only_placement
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement Alpha 170
  gui::set_heatmap Placement ShowLegend 1
  highlight_macros 2
  save_image -resolution $::resolution $::image_png
}

proc draw_units {} {
  show_only_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
      continue
    }
    set name [$inst getName]
    set group [unit_group $name]
    if {$group >= 0} {
      gui::highlight_inst $name $group
    }
  }
  save_image -resolution $::resolution $::image_png
}

# Display controls and heat maps exist only in the GUI, so the doc views are drawn by a proc that the
# offscreen GUI runs.
switch $view {
  routed {
    # The M8 and M9 mesh would cover the whole block, so it is left out of the picture.
    save_image -resolution $resolution -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
      $image_png
  }
  overview {
    gui::show draw_overview false
  }
  units {
    gui::show draw_units false
  }
  default {
    error "unknown IMAGE_VIEW $view"
  }
}
