# ============================================================================
# grid.tcl          Taps and power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/2_3_pins.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stop at the macros' keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M7 straps stand one to each free band, alternating VDD and VSS, and are
# the block's supply pins.
set m7_width  [dict get $m7_strap width]
set m7_pitch  [dict get $m7_strap pitch]
set core_x0   [microns [[$block getCoreArea] xMin]]
set m7_offset [expr {$m7_band_start + $m7_band_width + ($m7_band_pitch - $m7_band_width - $m7_width) / 2 - $core_x0}]
if {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_band_pitch}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing 0.072 \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] -spacing 0.096 \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_band_pitch - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts M6-M7 cuts 34 nm apart, closer than the 45 nm that the deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Register file grid
# ----------------------------------------------------------------------------

# The M5 straps of the core grid pass over the macros and drop onto their
# M4 supply bars.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -orient {R0 MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 2_4_grid
