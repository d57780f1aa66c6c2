source flow/settings.tcl

read_db $::env(STAGE_IN)
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(STAGE_OUT)
