source flow/setup.tcl

read_verilog $netlist
link_design fog_chip
source flow/timing.tcl
set_dont_use $dont_use_cells

# die and core
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cell grid
set x_offset [expr {(round($core_left * 1000) % 480) / 1000.0}]
set y_offset [expr {(round($core_bottom * 1000) % 420) / 1000.0}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl

# sram bands, axis 0 to the north
# each band holds record 0 above its channel and record 1 below, even bank west and odd bank east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_cell getHeight]) / $dbu}]
set channel 140.0
set spine_gap 50.0
set band_gap 20.0
set west_column 250.0
set north_strip 140.0

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 12} {
  error "expected 12 SRAMs, found [llength $srams]"
}

# rows of every band from the north, each edge snapped down to the rows
set top [expr {$core_top - $north_strip}]
foreach axis {0 1 2} {
  set band_upper($axis) [expr {$core_bottom + floor(($top - $sram_height - $core_bottom) / $row_height) * $row_height}]
  set band_lower($axis) [expr {$core_bottom + floor(($band_upper($axis) - $channel - $sram_height - $core_bottom) / $row_height) * $row_height}]
  set top [expr {$band_lower($axis) - $band_gap}]
}
foreach parity {0 1} {
  set x [expr {$west_column + $parity * ($sram_width + $spine_gap)}]
  set bank_x($parity) [expr {$core_left + ceil($x / $site_width) * $site_width}]
}

foreach inst $srams {
  set name [$inst getName]
  # axis, bank parity and record from the generate indices of the accumulator and its bank pairs
  if {![regexp {g_axis\[(\d)\].*g_pair\[(\d)\].*g_sram\[(\d)\]} [string map {\\ {}} $name] -> axis parity record]} {
    error "cannot tell the bank of $name"
  }
  if {$record == 0} {
    place_macro -macro_name $name -location [list $bank_x($parity) $band_upper($axis)] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $bank_x($parity) $band_lower($axis)] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# rows stop short of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# no cells in the clock spine gaps or between the bands, where no pin can be reached
set spine_x [expr {$bank_x(0) + $sram_width}]
set east_x [expr {$bank_x(1) + $sram_width}]
foreach axis {0 1 2} {
  create_blockage -region [list $spine_x $band_upper($axis) $bank_x(1) [expr {$band_upper($axis) + $sram_height}]]
  create_blockage -region [list $spine_x $band_lower($axis) $bank_x(1) [expr {$band_lower($axis) + $sram_height}]]
  if {$axis < 2} {
    set next [expr {$axis + 1}]
    create_blockage -region [list $bank_x(0) [expr {$band_upper($next) + $sram_height}] $east_x $band_lower($axis)]
  }
}

source flow/scan_swap.tcl
source flow/pdn.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
report_design_area
