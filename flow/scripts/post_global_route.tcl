# Antenna repair after global routing

# The flow's own antenna repair is turned off (MAX_REPAIR_ANTENNAS_ITER_GRT is
# empty), so diodes are added once, here, after the last design repair. The
# SRAM views carry antenna gate areas, so nets into the macros are judged too.
# The margin leaves room for the detailed router's own wiring.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
