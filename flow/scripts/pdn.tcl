# Power grid

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Met1 rails and met4 straps. Met5 carries power only, at the chip grid's
# 1.6 um width and 27.2 um pitch, and its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# Join the met4 ring pins of every SRAM (vccd1, vssd1) to the met5 straps
# that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
