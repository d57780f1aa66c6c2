create_clock -name clk_core -period 9.259 [get_ports clk_core]
create_clock -name clk_ahb -period 18.518 [get_ports clk_ahb]
create_clock -name clk_adc -period 37.037 [get_ports clk_adc]

set_clock_uncertainty -setup 0.278 [get_clocks clk_core]
set_clock_uncertainty -setup 0.556 [get_clocks clk_ahb]
set_clock_uncertainty -setup 1.112 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_mode is held low in functional operation, so every reset comes through its synchronizer
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held low in functional operation, so flops capture D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# crossings are bounded by one core period of the mode, and rst_ahb_n by one AHB period
set crossing_bound 9.259
set reset_crossing_bound 18.518

source constraints/tdcp_common.sdc

# asynchronous resets
# rst_core_n and rst_adc_n only assert the first stages of their reset_sync instances, so they are
# bounded to one core period and have no hold check
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]
