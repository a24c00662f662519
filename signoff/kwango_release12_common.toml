# Release 1.2: every setting but the run length and the decks
include = "signoff/kwango.limits.toml"
design = "build/release12/src/design.json"

# Release 1.2, laid out from the patched copy of the sources under
# build/release12 (flow/release.mk)
[files]
synth = "build/release12/kwango/synth.v"
def = "build/release12/kwango/final.def"
gds = "build/release12/kwango/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kwango_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kwango_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in and stitched by the floorplan and placement scripts; the RTL holds only the shared scan pins"

# Pads and bond pads come from the flow's platform views. The pads' timing
# views are the kit's at the core supply of each corner: by name alone the
# platform's 1.35 V and 1.65 V views were read at the slow and fast corners.
[[macro]]
name = "sg13g2_io"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "bondpad_70x70"
lib = "views/bondpad_70x70.lib"
model = ["views/bondpad_70x70.v"]

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI command register and request toggle are reset by rst_n alone, with no synchronizer, because spi_sclk runs only during a transfer; the interface specification requires rst_n to be released while spi_cs_n is high, so spi_sclk is idle at the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n enters only the asynchronous inputs of the four reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cell_fifo.rd_ack", "u_core.u_cell_fifo.rd_alive", "u_core.u_cell_fifo.rd_gray", "u_core.u_cell_fifo.wr_ack", "u_core.u_cell_fifo.wr_alive", "u_core.u_cell_fifo.wr_gray", "u_core.u_pkt_fifo.rd_ack", "u_core.u_pkt_fifo.rd_alive", "u_core.u_pkt_fifo.rd_gray", "u_core.u_pkt_fifo.wr_ack", "u_core.u_pkt_fifo.wr_alive", "u_core.u_pkt_fifo.wr_gray", "u_core.u_regs.init_done", "u_core.u_regs.soft_active", "u_core.u_regs.spi_ack_toggle", "u_core.u_spi.req_toggle"]
reason = "Gray-coded FIFO pointers, the FIFO alive and acknowledge levels, the initialisation-done level, the cell bus and packet bus soft-reset levels and the SPI request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cell_fifo.g_word[*].word_data", "u_core.u_pkt_fifo.g_word[*].word_data", "u_core.u_spi.cmd", "u_core.u_regs.spi_rdata"]
reason = "FIFO words are read only behind the synchronized write pointer; the SPI command and read data are held stable until the synchronized request or acknowledge toggle lets the other side take them"

[[crossing]]
scheme = "other"
from = ["u_core.u_dp_reset.stage2", "u_core.u_pb_reset.stage2"]
to = ["u_core.u_cell_fifo.g_word[*].word_data", "u_core.u_pkt_fifo.g_word[*].word_data"]
reason = "the FIFO storage is cleared by the read side's reset; a word that this reset changes is never read, because the read side stays closed until the alive and acknowledge handshake has reopened both sides"

[[allow]]
what = "latch"
names = ["scan_lockup_pb_clk_fb"]
reason = "lockup latch of the packet bus scan chain, open while pb_clk is low, ahead of the pb_pa capture flop that runs on the clock fed back through the pb_clk_out pad; it carries only scan data"

[[crossing]]
scheme = "other"
from = ["cb_data[6]"]
to = ["scan_lockup_pb_clk_fb"]
modes = ["func"]
reason = "cb_data[6] is also the packet bus chain's scan input, and the lockup latch passes it only to the scan input of the pb_pa capture flop, which takes its functional input while scan_en is low; in function nothing the latch holds is ever captured"

# Timing
# pb_clk_fb is pb_clk after the pb_clk_out pad, where the pb_pa capture register is clocked
[[timing.clock]]
name = ["pb_clk_fb"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.28]

[[timing.macro_pin]]
name = ["u_pad_cb_clav/pad", "u_pad_pb_data_*/pad", "u_pad_pb_enb_n/pad", "u_pad_pb_sop/pad", "u_pad_pb_eop/pad", "u_pad_pb_mod/pad", "u_pad_pb_clk_out/pad", "u_pad_spi_miso/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit, inside their delay tables"

[[timing.offset]]
name = ["u_core.u_ingress.cb_clav*"]
reason = "the cb_clav register is clocked straight from the cb_clk pad, ahead of the cell bus clock tree, so that the 5.0 ns output budget at the pin has the shortest clock path"

[[timing.offset]]
name = ["scan_lockup_pb_clk_fb"]
reason = "the lockup latch of the packet bus chain takes only scan data from cb_data[6], which is asynchronous to pb_clk in function and has no pin budget against it; in shift its hold is met with the tree's own latency"

# Own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/reset_x_enable.patch"
command = "make release-reset-x"
says = "RESET-X FAIL"
