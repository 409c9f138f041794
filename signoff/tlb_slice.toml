# tlb_slice: sign-off configuration of the replicated partition
include = "signoff/tlb_slice.limits.toml"
design  = "designs/tlb_slice.json"

[files]
synth = "build/tlb_slice/results/1_2_yosys.v"
odb   = "build/tlb_slice/results/6_final.odb"
gds   = "build/tlb_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tlb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlb_slice/shift.sdc"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets of the partition, split with the top as the slice's SDC derives
[[timing.port]]
name     = "lk_*"
input_ns = [0.0, 0.540]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "pr_*"
input_ns = [0.0, 0.300]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "cp_ready"
input_ns = [0.0, 0.450]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "wr_grant"
input_ns = [0.0, 0.450]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "fl_*"
input_ns = [0.0, 0.250]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "rs_*"
output_ns = [0.0, 0.500]
load_ff  = 5

[[timing.port]]
name     = "cp_*"
output_ns = [0.0, 0.450]
load_ff  = 5

[[timing.port]]
name     = "wr_*"
output_ns = [0.0, 0.450]
load_ff  = 5

[[timing.port]]
name     = "rp_*"
output_ns = [0.0, 0.300]
load_ff  = 5

[[timing.port]]
name     = "fill_stall"
output_ns = [0.0, 0.300]
load_ff  = 5

[[timing.port]]
name     = "scan_out*"
output_ns = [0.0, 0.300]
load_ff  = 5

[[timing.port]]
name     = "*"
input_ns = [0.0, 0.300]
driver   = "BUFx2_ASAP7_75t_R"
