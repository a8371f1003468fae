# Run-time copies of the kit's LEFs with an antenna gate area on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The kit's SRAM views limit these pins to 0.04 ns, which no cell meets at the slow corner; they are held to the design's limit in the constraints"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.creq_toggle", "u_apb.domain_reset", "u_out_fifo.rptr_gray", "u_out_fifo.wptr_gray", "u_rec_fifo.rptr_gray", "u_rec_fifo.wptr_gray", "u_tables.cack_toggle", "u_time.stale"]
reason = "Gray FIFO pointers, the APB request and answer toggles, the domain reset requests and the acquisition status bits, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_stop.stopped"]
to = ["u_apb.u_sync_acq_status.meta_q", "u_tables.u_sync_stopped.meta_q"]
reason = "STATUS bit 3, acquisition stopped, into a two-stage synchronizer on apb_clk, and the start of a stop for IRQ_STATUS bit 3 into a two-stage synchronizer on the ungated core branch, whose first stage is bounded by one core period in constraints/func.sdc"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_chan_mask"]
reason = "CHANNEL_MASK, one two-stage synchronizer a bit on acq_clk; each hit reads a single bit, so the bits need not agree"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_clk_rst.u_acq_rst.sync_q", "u_clk_rst.u_core_rst.sync_q", "u_clk_rst.u_link_rst.sync_q"]
reason = "The chip reset enters only the reset synchronizers; each domain's reset state is read by the other domains through status synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.creq_write", "u_apb.creq_wdata", "u_apb.creq_addr"]
to = ["u_tables.req_write", "u_tables.req_wdata", "u_tables.req_addr"]
reason = "APB request words, held until the core takes them after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tables.cack_rdata", "u_tables.cack_err"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "Core answer words, held until the APB side takes them after the synchronized answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_rec_fifo.entries"]
to = ["u_dispatch.entry"]
reason = "Record FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.entries"]
to = ["u_link.data_q"]
reason = "Output FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["u_apb.cfg_window", "u_apb.cfg_level", "u_apb.cfg_shape", "u_apb.cfg_fit_lead"]
reason = "WINDOW, LEVEL, SHAPE_SELECT and FIT_LEAD may be changed only while no event is open and every lane is idle (interface specification, Registers)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32-bit words at byte addresses; the byte offset within a word is ignored"

# LAYOUT DECKS
# The block is filled, so the kit's density rules are judged here as well as at the top
[decks]
density = true
