# evb_slice sign-off settings shared by the whole run and the extra-rule DRC run
design = "designs/evb_slice.json"

[files]
synth = "build/evb_slice/synth/synth.v"
def = "build/evb_slice/final/final.def"
gds = "build/evb_slice/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's event SRAMs, in the testbench that tests the slice where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/evb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_slice.shift.sdc"]

# Port budgets from the top's floorplan: every slice port is registered at
# both ends, and the top's register reaches a slice pin within 4.0 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"
