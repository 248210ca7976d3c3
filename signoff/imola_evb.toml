# imola_evb sign-off configuration
include = "signoff/imola_evb.limits.toml"
design = "designs/imola_evb.json"

[files]
synth = "build/imola_evb/synth/synth.v"
def = "build/imola_evb/final/final.def"
gds = "build/imola_evb/final/final.gds"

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
