source flow/common.tcl
set image $::env(IMAGE)
set folder [stage_dir images]
set stage [dict get {floorplan floorplan placement place congestion place layout finish route_congestion cts} $image]
open_stage $stage

set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}

switch $image {
  floorplan {
    append view {
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Misc/Instances/Blockages" visible true
    }
  }
  placement {
    append view {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Layers/TopMetal1" visible false
      gui::set_display_controls "Layers/Metal5" visible false
    }
  }
  layout {
    append view {
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Layers/TopMetal1" visible false
      gui::set_display_controls "Layers/TopMetal2" visible false
    }
  }
  congestion -
  route_congestion {
    read_constraints func
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_report_file $folder/congestion.rpt
    append view {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Instances/StdCells/*" visible false
      gui::set_display_controls "Layers/*" visible false
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
      gui::set_heatmap Routing ShowLegend 1
    }
  }
}

set height [expr {[[[ord::get_db_block] getBBox] getDY] / 1000.0}]
append view "\nsave_image -resolution [expr {$height / 1400.0}] $folder/$image.png\n"
gui::show $view false
