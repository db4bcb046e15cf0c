# Placed timing by clock

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Worst setup slack of each clock at the slow corner
foreach clock {core_clk pcs_clk reg_clk} {
    set path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
    if {![llength $path]} {
        puts "report_slack: $clock no path"
        continue
    }
    set path [lindex $path 0]
    puts [format "report_slack: %-8s worst setup slack %7.3f ns, %s to %s" $clock \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst endpoints at the slow corner
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -unique_paths_to_endpoint
report_tns -digits 3
report_worst_slack -min -digits 3
