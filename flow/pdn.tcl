# Power grid of lyssa_lpd

source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

read_design_views
read_db $out/2_floorplan.odb

# Supply nets
# The SRAMs' array supply VDDARRAY! joins VDD, since the block has one core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid of Metal1 rails, Metal5 stripes east to west and TopMetal1 straps north to south
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_stripe_width -pitch $metal5_stripe_pitch -offset $metal5_stripe_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch -offset [expr {$topmetal1_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 stripes cross the Metal4 supply pins of every SRAM. A 40 um pitch puts a VDD stripe over both the VDD! band
# near the pins and the VDDARRAY! band behind it in either orientation (offsets count from the macro's lower edge to
# the first VDD stripe's centre), and leaves the rest of Metal5 to signals.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply connections
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/pdn_$net.rpt
}

write_db $out/3_pdn.odb
