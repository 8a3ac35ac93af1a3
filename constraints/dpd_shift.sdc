# Scan shift mode of dpd, in ps and fF

# Clocks
# The tester drives both clock ports with the same 200 MHz shift clock. The
# reset bound below still follows the functional core period.
if {![info exists clk_period]} {
    set clk_period 904.224
}
set shift_period 5000
create_clock -name clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name axi_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]
set port_delay [expr {0.4 * $shift_period}]

# Core clock ports
# scan_en carries no case analysis here. It is timed as an input like the other
# scan ports, to the scan enables and the clock gates' test enables, because a
# case analysis would start no path from it in any mode.
set core_inputs [get_ports {tx_in_data[*] tx_in_valid obs_in_data[*] obs_in_valid slot_strobe
    slot_set[*] slot_tx scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set core_outputs [get_ports {tx_out_data[*] tx_out_valid scan_out[0] scan_out[1] scan_out[2]
    scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI clock ports
# Chain 15 holds the AXI-domain flops, so its ends are timed on axi_clk.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq scan_out[15]}]
set_input_delay {*}$axi_outside -max $port_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $port_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# Both reset pins are asynchronous and enter two-flop synchronizers. The zero
# input delays only tie each pin to its own clock. The paths are bounded to one
# core period instead of a clocked check, and hold is not checked because the
# synchronizer absorbs any arrival time.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay [expr {floor($clk_period)}] -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
