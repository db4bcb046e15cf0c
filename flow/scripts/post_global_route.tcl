# Antenna repair after global routing

# The SRAM views carry antenna gate areas, so nets into the macros are judged
# too. The margin leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
