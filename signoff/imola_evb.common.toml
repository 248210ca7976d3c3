# imola_evb sign-off settings shared by the released top and its ECO

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "evb_slice"
lef = "build/evb_slice/views/evb_slice.lef"
gds = "build/evb_slice/final/final.gds"
lib = { slow = "build/evb_slice/views/evb_slice_slow.lib", typical = "build/evb_slice/views/evb_slice_typ.lib", fast = "build/evb_slice/views/evb_slice_fast.lib" }
report = "build/signoff/evb_slice/report.json"

[[mode]]
name = "func"
sdc = ["constraints/imola_evb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imola_evb.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the top's own scan outputs low"

# The forwarded AXI clock is a generated clock on its output port, and the
# AXI port budgets count from it.
[[timing.clock]]
name = "axi_clk_out"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

# The AXI responses are always OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register file answers every access with OKAY, as the interface states"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_crossing.write_gray", "u_link_crossing.read_gray", "u_link_crossing.ack_gray", "u_link_crossing.core_echo", "u_link_crossing.core_fresh", "u_link_crossing.flush_token"]
reason = "Gray pointers of the link FIFO, the Gray count of sent trailers, the core's fresh flag, and the flush token and its echo of the link crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "axi_rst_n"]
reason = "outside pins: each reset is released through a two-flop synchronizer in its own domain, and the power-on clears through their own synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_link_crossing.storage"]
reason = "link FIFO words, read on the link clock only where the synchronized write pointer shows them written"
