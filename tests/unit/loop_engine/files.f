rtl/tdcp_pkg.sv
rtl/tdcp_rev_base_pkg.sv
rtl/chan_mux.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl/loop_delay.sv
rtl/loop_arbiter.sv
rtl/loop_cordic.sv
rtl/loop_divider.sv
rtl/loop_pll.sv
rtl/loop_fll.sv
rtl/loop_dll.sv
rtl/loop_lock.sv
rtl/loop_prompt_writer.sv
rtl/loop_engine.sv
tests/unit/loop_engine/tb.sv
