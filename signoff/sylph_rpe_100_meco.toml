include = "signoff/sylph_rpe_100.limits.toml"
design = "designs/sylph_rpe_100_meco.json"

[files]
synth = "build/sylph_rpe_100_meco/synth/sylph_rpe.v"
def = "build/sylph_rpe_100_meco/flow/15_finish.def"
gds = "build/sylph_rpe_100_meco/views/sylph_rpe.gds"

# The grade's routed layout is the start
# The revision is laid out anew from its own RTL, and the chip takes it in the
# grade's slot, so its ports, pin shapes, pin order and outline stay the grade's.
[frozen]
start = "build/sylph_rpe_100/flow/15_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the revision's RTL in the grade's slot: the chip's abstract, pins and outline must stay the grade's"

# Modes, each with the grade's constraints
[[mode]]
name = "func"
sdc = ["constraints/sylph_rpe_100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sylph_rpe_100_shift.sdc"]

# SRAM abstract with antenna gate areas on its inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sylph_rpe_100_meco/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits address and mask pins to 0.04 ns, which no cell meets; the SDC's 1.0 ns holds there"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after the floorplan, and the chains are stitched after the first placement"

# Clock domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.u_request_fifo.wr_gray", "u_ring_cdc.u_request_fifo.rd_gray", "u_ring_cdc.u_reply_fifo.wr_gray", "u_ring_cdc.u_reply_fifo.rd_gray"]
reason = "Gray pointers of the two ring FIFOs, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.error_toggle"]
reason = "the ring side's error reply toggles once a request, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.u_request_fifo.storage", "u_ring_cdc.u_reply_fifo.storage"]
reason = "a FIFO word is read only behind the synchronized write pointer, so it stands still while the other clock reads it"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input releases through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in the shift mode each reset input clears its own domain directly and also reaches the D input of the other domain's two-flop synchronizer, which the timed scan_en leaves live; the tester holds both resets released while it shifts, and the shift constraints time them as tester inputs with recovery and removal checks"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_ring_reset_sync.stage[1]"]
reason = "each domain's synchronized reset clears the other side of the ring crossing through a two-flop synchronizer"
