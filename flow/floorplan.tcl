source flow/common.tcl
set out [stage_dir floorplan]
open_stage scan
read_constraints func
set block [ord::get_db_block]

# OUTLINE
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# TRACKS
# The platform's Metal2 and Metal4 tracks miss the cells' pin grid, so all five layers get the kit's own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc find_macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set lane_srams [find_macros RM_IHPSG13_1P_256x64*]
set store_srams [find_macros RM_IHPSG13_1P_256x32*]
if {[llength $lane_srams] != 8 || [llength $store_srams] != 1} {
  error "floorplan: expected 8 lane SRAMs and 1 store SRAM, found [llength $lane_srams] and [llength $store_srams]"
}

# Lane SRAMs by name: the lane number follows the word lane, and the role is slope or length.
set lane_sram [dict create]
foreach inst $lane_srams {
  set name [$inst getName]
  if {![string match u_window.* $name] || ![regexp -nocase {lane[^0-9]*([0-3])} $name -> lane]} {
    error "floorplan: cannot tell the lane of SRAM $name"
  }
  set slope [regexp -nocase {slope} $name]
  set length [regexp -nocase {length} $name]
  if {$slope == $length} {
    error "floorplan: cannot tell whether SRAM $name holds slopes or lengths"
  }
  set role [expr {$slope ? "slope" : "length"}]
  if {[dict exists $lane_sram $lane $role]} {
    error "floorplan: two $role SRAMs in lane $lane: [[dict get $lane_sram $lane $role] getName] and $name"
  }
  dict set lane_sram $lane $role $inst
}
set store_sram [lindex $store_srams 0]
if {![string match u_block_path.* [$store_sram getName]]} {
  error "floorplan: store SRAM [$store_sram getName] is not under u_block_path"
}

set lane_master [[lindex $lane_srams 0] getMaster]
set sram_width [expr {[$lane_master getWidth] / 1000.0}]
set sram_height [expr {[$lane_master getHeight] / 1000.0}]
set store_width [expr {[[$store_sram getMaster] getWidth] / 1000.0}]

# Two columns against the core's west and east edges, lanes 0 and 2 west of the spine, 1 and 3 east. In each lane the
# slope SRAM (R0, pins on its lower edge) sits above the length SRAM (MX, pins on its upper edge), so that both face
# the lane's channel. All the width that the columns leave goes to the spine, because rows narrower than the
# TopMetal1 pitch would get no supply. The lower length SRAMs stand on the south edge too. Rows under them were
# filled with lane logic, whose nets the router took straight across the SRAM, where Metal2 to Metal4 have no tracks.
set column_x [list 0 [snap [expr {$core_width - $sram_width}] $site_width]]
if {[lindex $column_x 1] + $sram_width > $core_width} {
  set column_x [list 0 [expr {[lindex $column_x 1] - $site_width}]]
}
set spine_x0 [expr {$core_x0 + $sram_width}]
set spine_x1 [expr {$core_x0 + [lindex $column_x 1]}]
set lower_length_y 0.0
set lower_slope_y [snap [expr {$lower_length_y + $sram_height + $lane_channel}] $row_height]
set upper_length_y [snap [expr {$lower_slope_y + $sram_height + $center_band}] $row_height]
set upper_slope_y [snap [expr {$upper_length_y + $sram_height + $lane_channel}] $row_height]
if {$upper_slope_y + $sram_height > $core_height} {
  error "floorplan: the SRAM rows need [expr {$upper_slope_y + $sram_height}] um, the core is $core_height um high"
}

set sram_places {}
foreach {lane column length_y slope_y} [list \
    0 0 $lower_length_y $lower_slope_y \
    1 1 $lower_length_y $lower_slope_y \
    2 0 $upper_length_y $upper_slope_y \
    3 1 $upper_length_y $upper_slope_y] {
  set x [expr {$core_x0 + [lindex $column_x $column]}]
  lappend sram_places [dict get $lane_sram $lane length] $x [expr {$core_y0 + $length_y}] MX
  lappend sram_places [dict get $lane_sram $lane slope] $x [expr {$core_y0 + $slope_y}] R0
}

# The store SRAM ends where the west column ends, beside the search controller on the spine. It lies at the top of the
# center band with its pins down, toward the committer and the controller below it.
set store_x [expr {$core_x0 + floor(($sram_width - $store_width) / $site_width) * $site_width}]
set store_y [snap [expr {$upper_length_y - 2 * $macro_halo - $sram_height}] $row_height]
lappend sram_places $store_sram $store_x [expr {$core_y0 + $store_y}] R0

# Set directly rather than by place_macro, which moves a macro by up to a track to align a few of its pins and can
# push the east column out of the core.
foreach {inst x y orientation} $sram_places {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

# Rows under the SRAMs and their halo are removed, which keeps standard cells and their rails out of the keep-out.
# The SRAMs' widths are off the site grid, and the cut snaps outward only with one more site of halo. A placement
# blockage over the same area keeps the global placer out too.
cut_rows -halo_width_x [expr {$macro_halo + $site_width}] -halo_width_y $macro_halo
set halo_dbu [expr {round(($macro_halo + $site_width) * 1000)}]
foreach {inst x y orientation} $sram_places {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# PINS
set spine_center [expr {($spine_x0 + $spine_x1) / 2}]
set center_band_bottom [expr {$core_y0 + $lower_slope_y + $sram_height}]
set center_band_top [expr {$core_y0 + $upper_length_y}]
set north_band_bottom [expr {$core_y0 + $upper_slope_y + $sram_height}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $args"
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge from to names} {
  set_io_pin_constraint -region $edge:[format %.2f $from]-[format %.2f $to] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# Records enter beside the intake, at the west end of the center band.
pin_region left [expr {$center_band_bottom + $macro_halo}] [expr {$center_band_top - $macro_halo}] \
  [ports rec_valid rec_ready rec_last rec_data*]

# The segment buffer faces the packet builder and the segment fetch above the west column and the spine.
pin_region top $core_x0 $spine_center \
  [ports seg_req_valid seg_req_ready seg_req_addr* seg_ret_valid seg_ret_data*]

# The codestream leaves beside the splicer, at the east end of the north band.
pin_region right [expr {$north_band_bottom + $macro_halo}] [expr {$core_y0 + $core_height}] \
  [ports cs_valid cs_ready cs_last cs_keep* cs_data*]

# Register port, clocks, resets and test at the foot of the spine, where the register file and the clock trunk start.
pin_region bottom [expr {$spine_x0 + $macro_halo}] [expr {$spine_center - 30}] \
  [ports reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*]
pin_region bottom [expr {$spine_center - 30}] [expr {$spine_center - 5}] [ports clk_reg rst_reg_n rst_core_n test_mode scan_en]
pin_region bottom [expr {$spine_center - 5}] [expr {$spine_center + 5}] [ports clk_core]
pin_region bottom [expr {$spine_center + 5}] [expr {$spine_center + 80}] [ports scan_in* scan_out*]

place_pins -hor_layers $pin_layers_west_east -ver_layers $pin_layers_north_south \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks -corner_avoidance 0

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 stripes, which are the block's supply pins, joined by via stacks. One VDD and one VSS
# stripe on TopMetal1 straddle the spine's center line, so that the spine's short rows are fed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set tm1_offset [expr {fmod($spine_center - $stripe_tm1_pitch / 4 - $stripe_tm1_width / 2 - $core_x0, $stripe_tm1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_tm1_width -pitch $stripe_tm1_pitch \
  -spacing [expr {$stripe_tm1_pitch / 2 - $stripe_tm1_width}] -offset [snap $tm1_offset 0.01]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4. Metal5 stripes across each SRAM take vias down to every pin and up
# to the TopMetal1 stripes.
define_pdn_grid -macro -name sram -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $stripe_m5_width -pitch $stripe_m5_pitch \
  -spacing [expr {$stripe_m5_pitch / 2 - $stripe_m5_width}] -offset [expr {$stripe_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# REPORT
report_to $out/macros.txt {
  foreach {inst x y orientation} $sram_places {
    puts [format "%-60s %-34s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
  }
}
write_stage floorplan
