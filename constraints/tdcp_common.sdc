set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so their own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ahb_clock [at_mean_arrival clk_ahb]

# adc, counted at the pins because the ADC launches its data with the clock that it sends
set_input_delay -clock clk_adc -max 14.8 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock clk_adc -min 0.0 [get_ports {adc_i[*] adc_q[*]}]

# ahb-lite and interrupt
set ahb_inputs [get_ports {rst_ahb_n ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq}]
set_input_delay {*}$ahb_clock -max 9.3 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 8.3 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# record stream
set_input_delay {*}$core_clock -max 3.7 [get_ports dma_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dma_ready]
set_output_delay {*}$core_clock -max 4.2 [get_ports {dma_valid dma_data[*] dma_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dma_valid dma_data[*] dma_last}]

# timebase
set_input_delay {*}$core_clock -max 4.6 [get_ports epoch_mark]
set_input_delay {*}$core_clock -min 0.0 [get_ports epoch_mark]

# scan chains, 0 to 13 on clk_core, 14 on clk_ahb and 15 on clk_adc
set adc_clock [at_mean_arrival clk_adc]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_clock -max 2.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ahb_clock -max 2.0 [get_ports {scan_in[14]}]
set_input_delay {*}$ahb_clock -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$ahb_clock -max 2.0 [get_ports {scan_out[14]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[14]}]
set_input_delay {*}$adc_clock -max 2.0 [get_ports {scan_in[15]}]
set_input_delay {*}$adc_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$adc_clock -max 2.0 [get_ports {scan_out[15]}]
set_output_delay {*}$adc_clock -min 0.0 [get_ports {scan_out[15]}]

# clock crossings
# clk_adc and clk_core are asynchronous. The sample FIFO's Gray write pointer and run flag enter the
# read side's synchronizer, and its entries are read once that pointer shows them written. Each path
# is bounded to one core period of the mode, so that the pointer bits reach one capture edge, and
# has no hold check. No clk_core register feeds a clk_adc register, so that direction has no exception.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# clk_ahb and clk_core are asynchronous. The request level and the posted-write queue's Gray write
# pointer enter the register file's synchronizers, and the request's address and data and the queued
# entries are held until the core side has taken them, so these paths are bounded alike, with no
# hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
# rst_ahb_n already arrives 9.3 ns after clk_ahb and only asserts the core side's reset_sync, so its
# crossing is bounded to one AHB period instead
set_max_delay $reset_crossing_bound -ignore_clock_latency -from [get_ports rst_ahb_n] -to [get_clocks clk_core]
# the acknowledge and ready levels, the queue's Gray read pointer and the interrupt level enter the
# AHB slave's synchronizers, and the read data and error flag are held with the acknowledge, so they
# are bounded alike
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
