add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the 62.32 um pitch divides the partition pitch, and STRAP_PHASE puts the
# VDD straps of every level on the same tracks
set pitch 62.32
set width 2.2
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set offset [expr {fmod($::env(STRAP_PHASE) - $core_x0 + 10 * $pitch, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -extend_to_boundary \
  -spacing [expr {$pitch / 2 - $width}] -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# a turned SRAM's supply pins run east and west on Metal4, under the
# TopMetal1 straps
define_pdn_grid -name sram_turned -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo 0 -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
