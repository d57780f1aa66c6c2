include = "signoff/tdcp.limits.toml"
name = "tdcp-$rev"
design = "designs/tdcp_$rev.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/synth/tdcp.v"
def = "build/$rev/final/tdcp.def"
gds = "build/$rev/final/tdcp.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdcp_shift.sdc"]

# the layout reads a copy of each SRAM LEF with an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = [
  "*.u_sram/addr0*",
  "*.u_sram/addr1*",
  "*.u_sram/wmask0*",
]
reason = "the SRAM view limits its address and mask pins to 0.04 ns of transition, which no kit cell meets at the slow corner; the SDC's 1.5 ns limit holds there instead"

# rst_ahb_n is released on clk_ahb by the SoC, so it keeps the AHB inputs' budget
[[timing.port]]
name = "rst_ahb_n"
input_ns = [0.0, 9.3]

# in shift the tester drives the other two resets on the shift clock
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_adc_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

# the tester's scan ports, in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 14.8]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "epoch_*"
modes = ["shift"]
input_ns = [0.0, 4.6]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_if.u_fifo.write_gray", "u_sample_if.u_fifo.write_run"]
reason = "the sample FIFO's Gray write pointer and its run flag enter clk_core through the read side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_ahb_slave.req"]
reason = "the AHB side's request level enters clk_core through the register file's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_host_regs.ack"]
reason = "the core side's acknowledge level returns to clk_ahb through the AHB slave's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_host_regs.ready"]
reason = "the register file's ready level returns to clk_ahb through the AHB slave's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_ahb_slave.post_gray"]
reason = "the Gray write pointer of the posted-write queue enters clk_core through the register file's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_host_regs.post_read_gray"]
reason = "the Gray read pointer of the posted-write queue returns to clk_ahb through the AHB slave's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.u_host_regs.irq_line"]
reason = "the interrupt level is registered on clk_ahb behind a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_if.u_fifo.entry"]
to = ["u_sample_if.u_fifo.out_i", "u_sample_if.u_fifo.out_q"]
reason = "FIFO words are read on clk_core only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_ahb_slave.req_addr", "u_host_if.u_ahb_slave.req_write", "u_host_if.u_ahb_slave.req_wdata"]
to = ["u_host_if.u_host_regs.addr_q", "u_host_if.u_host_regs.write_q", "u_host_if.u_host_regs.wdata_q"]
reason = "address, direction and write data are held from the request until the acknowledge, and clk_core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_ahb_slave.post_entry"]
to = ["u_host_if.u_host_regs.addr_q", "u_host_if.u_host_regs.wdata_q"]
reason = "a queued posted write is read on clk_core only once the synchronized Gray write pointer shows it written, and is not rewritten until the synchronized read pointer shows it taken"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_host_regs.ack_rdata", "u_host_if.u_host_regs.ack_error"]
to = ["u_host_if.u_ahb_slave.ahb_rdata", "u_host_if.u_ahb_slave.ahb_readyout", "u_host_if.u_ahb_slave.ahb_resp", "u_host_if.u_ahb_slave.state"]
reason = "read data and the error flag are held with the acknowledge, and clk_ahb takes them only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage", "u_core_reset_adc.stage", "u_core_reset_ahb.stage"]
modes = ["func"]
reason = "rst_core_n asserts asynchronously and is released through a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_ahb_n"]
to = ["u_ahb_reset_core.stage"]
modes = ["func"]
reason = "rst_ahb_n is synchronous to clk_ahb and reaches the core side of the handshake through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_adc_reset.stage", "u_adc_reset_core.stage"]
modes = ["func"]
reason = "rst_adc_n asserts asynchronously and is released through a two-flop synchronizer in clk_adc and in clk_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ahb_n", "rst_adc_n"]
modes = ["shift"]
reason = "scan_mode bypasses every reset synchronizer, so each reset pin drives its domain's flops directly and is held inactive while the chains shift"

# NONSEQ and SEQ transfers are served alike, so only the upper bit of the transfer type is read
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave serves NONSEQ and SEQ transfers alike, so only ahb_trans[1] tells a transfer from IDLE or BUSY"
