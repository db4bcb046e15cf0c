# fcal_port functional mode

# Core clock
create_clock -name core_clk -period 12.549 [get_ports core_clk]
set_clock_uncertainty -setup 0.377 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Receive word clock
create_clock -name pcs_clk -period 18.823 [get_ports pcs_clk]
set_clock_uncertainty -setup 0.565 [get_clocks pcs_clk]
set_clock_uncertainty -hold 0.050 [get_clocks pcs_clk]

# Register clock
create_clock -name reg_clk -period 15.151 [get_ports reg_clk]
set_clock_uncertainty -setup 0.455 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks reg_clk]

# Test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Scan shift is off in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Each reset_sync drives its synchronized reset in the functional mode.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow leaves the test pins free so that shift paths get hold repair.
    # They change only between shift and capture at the 20 MHz shift rate, so
    # their setup paths are bounded by half the shift period, the shift mode's
    # port budget, and not by the functional period.
    set_max_delay 25.0 -from [get_ports {scan_en test_mode}]
    # Static pins have no hold requirement against another clock.
    set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks {pcs_clk reg_clk}]
}

source flow/sdc/common.sdc

# Receive words from the PCS
port_budget pcs_clk 45 {pcs_data[*] pcs_k[*] pcs_sync}

# Transmit words to the SerDes
port_budget core_clk 45 {ser_data[*] ser_k[*] ser_valid ser_ready}

# Receive payload
port_budget core_clk 40 {rxp_notice_* rxp_req_* rxp_data_valid rxp_data_ready rxp_data[*] rxp_data_last}

# Transmit payload
port_budget core_clk 40 {txp_cmd_* txp_data_valid txp_data_ready txp_data[*] txp_data_last txp_done_*}

# Register port
port_budget reg_clk 50 {reg_req reg_ack reg_write reg_addr[*] reg_wdata[*] reg_rdata[*] reg_irq}

# Test
port_budget core_clk 50 {scan_en test_mode}

# Scan chains
# Chains 0 to 5 shift on core_clk, chain 6 on pcs_clk and chain 7 on reg_clk.
port_budget core_clk 50 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
port_budget core_clk 50 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
port_budget pcs_clk 50 {scan_in[6] scan_out[6]}
port_budget reg_clk 50 {scan_in[7] scan_out[7]}
