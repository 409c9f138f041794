# bannerfish_tlb: sign-off configuration of the top level
include = "signoff/bannerfish_tlb.limits.toml"
design  = "designs/bannerfish_tlb.json"

[files]
synth = "build/bannerfish_tlb/results/1_2_yosys.v"
odb   = "build/bannerfish_tlb/results/6_final.odb"
gds   = "build/bannerfish_tlb/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/bannerfish_tlb/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bannerfish_tlb/shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name   = "tlb_slice"
lef    = "build/tlb_slice/abstract/tlb_slice.lef"
gds    = "build/tlb_slice/results/6_final.gds"
lib    = { slow = "build/tlb_slice/abstract/tlb_slice_ss.lib", typical = "build/tlb_slice/abstract/tlb_slice_tt.lib", fast = "build/tlb_slice/abstract/tlb_slice_ff.lib" }
report = "build/signoff/tlb_slice/report.json"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_walk_n"]
reason = "asynchronous resets, released through reset_sync"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Drivers and loads of the plan, and the same budgets in shift mode
[[timing.port]]
name      = "client*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "walk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# The scan ports carry the slices' chains from the RTL on
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.300]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.300]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5
