# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the scan-out muxes on add_data exist in the RTL with tied inputs"

# MEMORIES
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PADS
# The pads are timed with the view of each corner's own supplies. Listed as extra views of the corners, they
# were read before the flow platform's 1.35 V pad view, which then set every pad delay.
[[macro]]
name = "sg13g2_io"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# DECKS
# The kit's extra rules run on one core and take hours at this size; the standard deck and density run in full.
# The project's own deck holds the kit's recommended TopMetal2 rule TM2.bR, since sign-off's run of the kit's
# deck passes layouts of this chip that break it; its cases are make check-wide-space-case.
[decks]
extra_rules = false
own = ["signoff/rules/tm2_wide_space.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# OUTPUT PADS
# The board load of 10 pF lies beyond the output pads' Liberty capacitance limit (about 2 pF), though their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_add_data0.u_io/pad", "u_pad_add_data1.u_io/pad", "u_pad_add_data2.u_io/pad", "u_pad_add_data3.u_io/pad",
        "u_pad_add_data4.u_io/pad", "u_pad_add_data5.u_io/pad", "u_pad_add_data6.u_io/pad", "u_pad_add_data7.u_io/pad",
        "u_pad_add_par.u_io/pad", "u_pad_add_pl.u_io/pad", "u_pad_add_v1.u_io/pad", "u_pad_spi_miso.u_io/pad",
        "u_pad_irq_n.u_io/pad"]
reason = "the 10 pF board load of the specification exceeds the pad's Liberty limit of about 2 pF; the pad's tables cover it"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["cnt_strobe"]
reason = "the counter strobe is an asynchronous pin, taken into clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["ds3_los0", "ds3_los1", "ds3_los2"]
to = ["u_core.g_port[*].u_rx.u_los_sync.meta"]
reason = "loss of signal is asynchronous because the line unit may stop RCLK; it is taken into clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_rx.read_gray", "u_core.g_port[*].u_rx.write_gray",
        "u_core.u_add_if.u_byte_fifo.rd_gray", "u_core.u_add_if.u_byte_fifo.wr_gray",
        "u_core.u_add_if.u_request_fifo.rd_gray", "u_core.u_add_if.u_request_fifo.wr_gray"]
reason = "Gray pointers of the DS3 input FIFOs and the two bus FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_add_if.mark_err_toggle", "u_core.u_add_if.running", "u_core.u_spi.req_toggle"]
reason = "toggles and levels that change at most once in several cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_rx.fifo_bits", "u_core.u_add_if.u_request_fifo.entries",
        "u_core.u_add_if.u_byte_fifo.entries"]
reason = "FIFO words, read only behind the synchronised Gray pointer of their writer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_read", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "SPI command, address and data held in the SCK domain from the request toggle until the next frame's request, taken by clk when the synchronised toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.rd_data"]
to = ["u_core.u_spi.miso_shift"]
reason = "read data is held in clk; SCK loads it at the end of the 8-cycle turnaround, at least 400 ns after the request, while an access completes within 16 clk cycles (114 ns)"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.bus_soft", "u_core.u_clk_rst.port_soft"]
reason = "soft resets from registers in clk assert the RCLK and ACLK domains and are released there through reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is released through a reset synchroniser in each free-running domain; in the SCK domain it clears the request toggle and held fields directly, since SCK runs only inside frames and spi_csn is high while rst_n is released"

[[crossing]]
scheme = "other"
from = ["spi_csn"]
reason = "spi_csn is the frame select and clears the SPI bit counter, shift and MISO registers asynchronously; it falls at least half an SCK period before the first rising edge and rises after the last"

[[crossing]]
scheme = "other"
from = ["spi_mosi", "ds3_rdata0", "ds3_rdata1", "ds3_rdata2"]
reason = "these inputs are timed to SCK and to their RCLK by the board budgets; they count as asynchronous only because their scan-data paths to the chain heads carry a maximum delay"
