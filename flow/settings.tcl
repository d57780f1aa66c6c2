# kit
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/sky130hd" : "/opt/orfs/flow/platforms/sky130hd"}]
set pdk_dir [expr {[info exists ::env(PDK_ROOT)] ? "$::env(PDK_ROOT)/sky130A" : "/opt/pdk/sky130A"}]
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# the SRAM Liberty is a run-time copy without the 0.04 ns pin limits, made by the Makefile
set kit_build_dir [expr {[info exists ::env(KIT_BUILD_DIR)] ? $::env(KIT_BUILD_DIR) : "build/kit"}]
set sram_libs [lmap master $sram_masters { file join $kit_build_dir ${master}_TT_1p8V_25C.lib }]
# the SRAM LEF is a run-time copy with an antenna gate area on each input pin, also made by the Makefile
set sram_lefs [lmap master $sram_masters { file join $kit_build_dir $master.lef }]

set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}
set scan_prefix s
set power_net VPWR
set ground_net VGND

# floorplan
set core_margin 10.0
# sized so that the final revision places at 58% of the spine
set spine_width 984.0
set column_inset 20.0
set macro_channel 60.0
# Two channels carry both a port 0 data field and a port 1 data field, about 106 nets, and
# overflowed global routing where they meet the spine: each is two gcell rows taller than the rest,
# taken from the spare height at the north end of its column.
set channel_extra {los_0 13.8 ring_1 13.8}
set channel_row_clearance 10.0
# The ring's four macros feed one 128-bit entry to the phase-delta unit, so their read and write
# buses run north and south along the spine's east edge, the only way past the east column. The
# east column stands this much further out than its grid step, so that the corridor has one more
# gcell column that holds no cells.
set east_corridor 6.9
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set west_column {loopst_a loopst_b los_0 los_1 sol_fifo}
set west_orient MY
set east_column {prompt_fifo ring_0 ring_1 ring_2 ring_3}
set east_orient R0
set core_rows 899

set min_signal_layer met1
set max_signal_layer met4
set south_pin_layer met2
set west_pin_layer met3
set pin_pitch 4.14
set pin_group_gap 20.0
set west_pin_channel {loopst_b los_0}
set west_pins {adc_i* adc_q* clk_adc rst_adc_n}
# The pins are frozen: the ADC pins stay centred where the channel between loopst_b and los_0 was
# centred when they were fixed, which the taller channel below los_0 no longer is.
set west_pin_centre 1409.75
set south_pin_groups {
  {dma_valid dma_last dma_data* dma_ready}
  {epoch_mark}
  {clk_core rst_core_n}
  {clk_ahb rst_ahb_n ahb_sel ahb_trans* ahb_write ahb_size* ahb_addr* ahb_ready}
  {ahb_wdata*}
  {ahb_readyout ahb_resp ahb_rdata* irq}
  {scan_en scan_mode scan_in* scan_out*}
}

# power grid
set rail_width 0.48
set strap4_width 1.6
# Every met1 rail meets each met4 strap in a stack of vias whose pads take met2 and met3 tracks,
# so a gcell column with a strap lost a third to a half of its routing both ways. At 27.14 um per
# net most of global routing's overflow lay in such columns, and at 108.56 um the last tracks over
# still sat in or beside them, while static IR drop was at most 0.14% of the 3% allowed. The
# straps stand 427.8 um apart for each net, 62 gcells, so that the two nets' straps, 31 gcells
# apart, each lie inside one gcell column and never straddle two. The offset puts the spine's four
# straps 170 um from its edges, where the channel buses turn.
set strap4_pitch 427.8
set strap4_offset 27.95
set strap5_width 1.6
set strap5_pitch 27.6
set strap5_offset 13.8

# placement
set place_density 0.66
# The gcell edges beside a met4 strap hold 13 to 15 horizontal tracks where others hold about 22,
# since every rail's via stack takes met3 tracks there (section Power grid above), so global
# placement holds the cells within this distance of a strap's centre to a density lower in the same
# proportion: 0.66 x 14 / 22 is 0.42. The band reaches two gcells each side of the strap's own.
set strap_band_half 17.25
set strap_band_density 42
# the mouth of each channel between two SRAMs, and this far round it into the spine, is held to the
# strap bands' density: five gcells
set mouth_band_depth 34.5
# the base revision may reach the final's ceiling, because both share the outline in which the
# final routes
set util_range {base {0.50 0.60} final {0.55 0.60}}

# timing repair and clock tree
set hold_margin 0.15
# Setup repair after global routing and in the ECO aims this far above zero, because sign-off read
# the final revision's worst path 0.11 ns below the flow's final stage (runs layout-posted-final and
# signoff-15ch-final).
set setup_margin 0.2
set clock_max_skew 0.15
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set sram_clock_pins {clk0 clk1}
# An SRAM input's 0.06 um2 of gate area carries at most 24 um2 of met4 side wall at the ratio of
# 400, which is 15 um of the 0.8 um thick layer.
set sram_input_reach 15.0
set sram_input_buffer sky130_fd_sc_hd__buf_2

# routing
set layer_adjustments {met1 0.35 met2 0.25 met3 0.1 met4 0.1}
# moves that layer repair after global routing may try
set layer_repair_tries 60
set net_pull_tries 40
set net_pull_reach 300.0
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set rcx_rules $platform_dir/rcx_patterns.rules

# hand-off views
# each corner's parasitics come from the kit's extraction rules for that corner, with the kit's
# resistance of each cut in ohms, since the technology LEF gives none
set view_rc_rules [dict create \
  ss_100C_1v60 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# scan
set scan_core_chains 14
set scan_domains {clk_core clk_ahb clk_adc}
set scan_sync_first_stage {*.meta* {*.stage\[0\]*}}
