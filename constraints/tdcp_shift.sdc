create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ahb -period 40.0 [get_ports clk_ahb]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_mode is high during test, so each reset pin drives its domain's flops directly
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high during shift, so flops capture SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# crossings are bounded by one core period of the mode, and rst_ahb_n by one AHB period
set crossing_bound 40.0
set reset_crossing_bound 40.0

source constraints/tdcp_common.sdc

# resets during test
set_input_delay {*}$core_clock -max 2.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$adc_clock -max 2.0 [get_ports rst_adc_n]
set_input_delay {*}$adc_clock -min 0.0 [get_ports rst_adc_n]

# in shift the ADC pins are timed like the other ports, from the mean clock arrival, because the
# tester drives them on the shift clock and no ADC clock comes with the data
set_input_delay {*}$adc_clock -max 14.8 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$adc_clock -min 0.0 [get_ports {adc_i[*] adc_q[*]}]
