lassign $argv threads out_dir
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

set_thread_count $threads

read_lef -tech $tech_lef
read_lef $cell_lef
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
set_dont_use $dont_use

# registers stay as written, so sign-off's checks can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# every module stays as a group of cells, but logic is optimized across the borders as in the flat run
set_keep_hierarchy -all -across
read_rtl -top tdcp {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/tdcp_func.sdc
# synthesis alone times clk_core 1.0 ns tighter, because its own layout estimate called the clock met
# while the placed netlist with scan flops missed it by 0.4 to 1.5 ns on ripple-carry adders
set_clock_uncertainty -setup 1.278 [get_clocks clk_core]

synthesize
write_netlist $out_dir/units.v
