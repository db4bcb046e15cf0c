# Shared constraints of both modes

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM address and mask pins carry a 0.04 ns limit in Liberty that no cell
# meets at the slow corner. The flow reads a copy without it, and this limit
# holds those pins and every other net instead.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its cell delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

set core_period [get_property [get_clocks core_clk] period]
set pcs_period [get_property [get_clocks pcs_clk] period]
set reg_period [get_property [get_clocks reg_clk] period]

# Resets
# core_rst_n is asserted asynchronously and released through its reset_sync.
# It has no input delay and is bounded by one core_clk period, without hold.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The release is synchronized, so hold at the first stage is not checked.
set_false_path -hold -from [get_ports core_rst_n]

# pcs_rst_n is asserted asynchronously and released through its reset_sync.
# It has no input delay and is bounded by one pcs_clk period, without hold.
set_max_delay -ignore_clock_latency $pcs_period -from [get_ports pcs_rst_n]
# The release is synchronized, so hold at the first stage is not checked.
set_false_path -hold -from [get_ports pcs_rst_n]

# reg_rst_n is asserted asynchronously and released through its reset_sync.
# It has no input delay and is bounded by one reg_clk period, without hold.
set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
# The release is synchronized, so hold at the first stage is not checked.
set_false_path -hold -from [get_ports reg_rst_n]

# Receive words into the core
# The elasticity buffer's Gray write pointer is synchronized and its words are
# read only behind it. Bounding the path by one core_clk period keeps the
# pointer bits within one read cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pcs_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning here.
set_false_path -hold -from [get_clocks pcs_clk] -to [get_clocks core_clk]

# Core into the receive word domain
# The Gray read pointer and the core reset go back through synchronizers.
# One core_clk period, the shorter of the two, bounds their skew.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pcs_clk]
# Hold between asynchronous clocks has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcs_clk]

# Register port into the core
# The request is synchronized and the held address and data are sampled only
# after it. One core_clk period bounds their skew against the request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning here.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Core into the register port
# The acknowledge and status bits are synchronized and the read data is held
# behind the acknowledge. One core_clk period bounds their skew.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Port budgets
source /opt/signoff/sdc.tcl

# Set input and output delays as a share of the clock's period, counted from
# the mean clock arrival at the registers. The delay is rounded up to 1 ps so
# that it never falls below the share.
proc port_budget {clock share ports} {
    set outside [at_mean_arrival $clock]
    set period [get_property [get_clocks $clock] period]
    set delay [expr {ceil($share * $period * 10.0) / 1000.0}]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}
