# tlb_slice: sign-off configuration of the replicated partition
include = "signoff/tlb_slice.limits.toml"
design  = "designs/tlb_slice.json"

[files]
synth = "build/tlb_slice/results/1_synth.v"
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
