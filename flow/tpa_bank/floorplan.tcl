set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
set die_margin 0.54

# core size
set srams [macro_instances]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set cell_area [standard_cell_area]
set core_area [expr {$cell_area / $core_utilization + [llength $srams] * $sram_width * $sram_height}]
set stacked [expr {$cell_area >= 3150.0}]

if {$stacked} {
  set core_height [expr {[llength $srams] * $sram_height + 2 * $halo_y}]
} else {
  # a stacked column this short would make the top's die too narrow for its height, so the
  # height is the one that gives a square top of two columns of four around a 50 um band.
  set core_height [expr {(38.0 + sqrt(38.0 * 38.0 + 32.0 * $core_area)) / 8.0}]
  set core_height [expr {max($core_height, $sram_height + 2 * $halo_y)}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "cell area %.1f um2, core %.2f x %.2f um, srams %s" $cell_area $core_width $core_height \
  [expr {$stacked ? "stacked" : "side by side"}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# srams on the west edge, pins facing east
# the first origin is 2.16 um high, a multiple of the M4 pitch, so the SRAM pins stay on track.
set x $die_margin
set y [expr {$die_margin + $halo_y}]
foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY
  $sram setPlacementStatus FIRM
  if {$stacked} {
    set y [expr {$y + $sram_height}]
  } else {
    set x [expr {$x + $sram_width + 6 * $halo_x}]
  }
}

# rows and taps
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ports on the east edge
set die_height [expr {$core_height + 2 * $die_margin}]
set middle [expr {$die_height / 2}]
place_edge_pins {wr_* fr_*} east [expr {$middle + 2}] [expr {$die_height - 1}] $pin_layer
place_edge_pins {scan_in* rst_n clk scan_en scan_out*} east [expr {$middle - 2}] [expr {$middle + 2}] $pin_layer
place_edge_pins {rq_* rt_*} east 1 [expr {$middle - 2}] $pin_layer

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
define_pdn_grid -name sram -macro -cells [$sram_master getName] -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
