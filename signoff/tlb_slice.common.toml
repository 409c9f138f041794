# tlb_slice.common: settings shared by the A0 and B0 revisions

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

# The top feeds the slice through its M7 straps, which land on every M6
# supply strap that they cross. Each crossing is a feed point. The list is
# the output of scripts/slice_sources.tcl on the slice's database.
[power]
sources.VDD = [
    ["M6", 5.400, 2.883], ["M6", 16.200, 2.883], ["M6", 27.000, 2.883], ["M6", 37.800, 2.883], ["M6", 48.600, 2.883], ["M6", 59.400, 2.883],
    ["M6", 70.200, 2.883], ["M6", 81.000, 2.883], ["M6", 91.800, 2.883], ["M6", 102.600, 2.883], ["M6", 113.400, 2.883], ["M6", 124.200, 2.883],
    ["M6", 135.000, 2.883], ["M6", 5.400, 8.283], ["M6", 16.200, 8.283], ["M6", 27.000, 8.283], ["M6", 37.800, 8.283], ["M6", 48.600, 8.283],
    ["M6", 59.400, 8.283], ["M6", 70.200, 8.283], ["M6", 81.000, 8.283], ["M6", 91.800, 8.283], ["M6", 102.600, 8.283], ["M6", 113.400, 8.283],
    ["M6", 124.200, 8.283], ["M6", 135.000, 8.283], ["M6", 5.400, 13.683], ["M6", 16.200, 13.683], ["M6", 27.000, 13.683], ["M6", 37.800, 13.683],
    ["M6", 48.600, 13.683], ["M6", 59.400, 13.683], ["M6", 70.200, 13.683], ["M6", 81.000, 13.683], ["M6", 91.800, 13.683], ["M6", 102.600, 13.683],
    ["M6", 113.400, 13.683], ["M6", 124.200, 13.683], ["M6", 135.000, 13.683], ["M6", 5.400, 19.083], ["M6", 16.200, 19.083], ["M6", 27.000, 19.083],
    ["M6", 37.800, 19.083], ["M6", 48.600, 19.083], ["M6", 59.400, 19.083], ["M6", 70.200, 19.083], ["M6", 81.000, 19.083], ["M6", 91.800, 19.083],
    ["M6", 102.600, 19.083], ["M6", 113.400, 19.083], ["M6", 124.200, 19.083], ["M6", 135.000, 19.083], ["M6", 5.400, 24.483], ["M6", 16.200, 24.483],
    ["M6", 27.000, 24.483], ["M6", 37.800, 24.483], ["M6", 48.600, 24.483], ["M6", 59.400, 24.483], ["M6", 70.200, 24.483], ["M6", 81.000, 24.483],
    ["M6", 91.800, 24.483], ["M6", 102.600, 24.483], ["M6", 113.400, 24.483], ["M6", 124.200, 24.483], ["M6", 135.000, 24.483], ["M6", 5.400, 29.883],
    ["M6", 16.200, 29.883], ["M6", 27.000, 29.883], ["M6", 37.800, 29.883], ["M6", 48.600, 29.883], ["M6", 59.400, 29.883], ["M6", 70.200, 29.883],
    ["M6", 81.000, 29.883], ["M6", 91.800, 29.883], ["M6", 102.600, 29.883], ["M6", 113.400, 29.883], ["M6", 124.200, 29.883], ["M6", 135.000, 29.883],
    ["M6", 5.400, 35.283], ["M6", 16.200, 35.283], ["M6", 27.000, 35.283], ["M6", 37.800, 35.283], ["M6", 48.600, 35.283], ["M6", 59.400, 35.283],
    ["M6", 70.200, 35.283], ["M6", 81.000, 35.283], ["M6", 91.800, 35.283], ["M6", 102.600, 35.283], ["M6", 113.400, 35.283], ["M6", 124.200, 35.283],
    ["M6", 135.000, 35.283], ["M6", 5.400, 40.683], ["M6", 16.200, 40.683], ["M6", 27.000, 40.683], ["M6", 37.800, 40.683], ["M6", 48.600, 40.683],
    ["M6", 59.400, 40.683], ["M6", 70.200, 40.683], ["M6", 81.000, 40.683], ["M6", 91.800, 40.683], ["M6", 102.600, 40.683], ["M6", 113.400, 40.683],
    ["M6", 124.200, 40.683], ["M6", 135.000, 40.683], ["M6", 5.400, 46.083], ["M6", 16.200, 46.083], ["M6", 27.000, 46.083], ["M6", 37.800, 46.083],
    ["M6", 48.600, 46.083], ["M6", 59.400, 46.083], ["M6", 70.200, 46.083], ["M6", 81.000, 46.083], ["M6", 91.800, 46.083], ["M6", 102.600, 46.083],
    ["M6", 113.400, 46.083], ["M6", 124.200, 46.083], ["M6", 135.000, 46.083], ["M6", 5.400, 51.483], ["M6", 16.200, 51.483], ["M6", 27.000, 51.483],
    ["M6", 37.800, 51.483], ["M6", 48.600, 51.483], ["M6", 59.400, 51.483], ["M6", 70.200, 51.483], ["M6", 81.000, 51.483], ["M6", 91.800, 51.483],
    ["M6", 102.600, 51.483], ["M6", 113.400, 51.483], ["M6", 124.200, 51.483], ["M6", 135.000, 51.483], ["M6", 5.400, 56.883], ["M6", 16.200, 56.883],
    ["M6", 27.000, 56.883], ["M6", 37.800, 56.883], ["M6", 48.600, 56.883], ["M6", 59.400, 56.883], ["M6", 70.200, 56.883], ["M6", 81.000, 56.883],
    ["M6", 91.800, 56.883], ["M6", 102.600, 56.883], ["M6", 113.400, 56.883], ["M6", 124.200, 56.883], ["M6", 135.000, 56.883], ["M6", 5.400, 62.283],
    ["M6", 16.200, 62.283], ["M6", 27.000, 62.283], ["M6", 37.800, 62.283], ["M6", 48.600, 62.283], ["M6", 59.400, 62.283], ["M6", 70.200, 62.283],
    ["M6", 81.000, 62.283], ["M6", 91.800, 62.283], ["M6", 102.600, 62.283], ["M6", 113.400, 62.283], ["M6", 124.200, 62.283], ["M6", 135.000, 62.283],
    ["M6", 5.400, 67.683], ["M6", 16.200, 67.683], ["M6", 27.000, 67.683], ["M6", 37.800, 67.683], ["M6", 48.600, 67.683], ["M6", 59.400, 67.683],
    ["M6", 70.200, 67.683], ["M6", 81.000, 67.683], ["M6", 91.800, 67.683], ["M6", 102.600, 67.683], ["M6", 113.400, 67.683], ["M6", 124.200, 67.683],
    ["M6", 135.000, 67.683], ["M6", 5.400, 73.083], ["M6", 16.200, 73.083], ["M6", 27.000, 73.083], ["M6", 37.800, 73.083], ["M6", 48.600, 73.083],
    ["M6", 59.400, 73.083], ["M6", 70.200, 73.083], ["M6", 81.000, 73.083], ["M6", 91.800, 73.083], ["M6", 102.600, 73.083], ["M6", 113.400, 73.083],
    ["M6", 124.200, 73.083], ["M6", 135.000, 73.083], ["M6", 5.400, 78.483], ["M6", 16.200, 78.483], ["M6", 27.000, 78.483], ["M6", 37.800, 78.483],
    ["M6", 48.600, 78.483], ["M6", 59.400, 78.483], ["M6", 70.200, 78.483], ["M6", 81.000, 78.483], ["M6", 91.800, 78.483], ["M6", 102.600, 78.483],
    ["M6", 113.400, 78.483], ["M6", 124.200, 78.483], ["M6", 135.000, 78.483], ["M6", 5.400, 83.883], ["M6", 16.200, 83.883], ["M6", 27.000, 83.883],
    ["M6", 37.800, 83.883], ["M6", 48.600, 83.883], ["M6", 59.400, 83.883], ["M6", 70.200, 83.883], ["M6", 81.000, 83.883], ["M6", 91.800, 83.883],
    ["M6", 102.600, 83.883], ["M6", 113.400, 83.883], ["M6", 124.200, 83.883], ["M6", 135.000, 83.883], ["M6", 5.400, 89.283], ["M6", 16.200, 89.283],
    ["M6", 27.000, 89.283], ["M6", 37.800, 89.283], ["M6", 48.600, 89.283], ["M6", 59.400, 89.283], ["M6", 70.200, 89.283], ["M6", 81.000, 89.283],
    ["M6", 91.800, 89.283], ["M6", 102.600, 89.283], ["M6", 113.400, 89.283], ["M6", 124.200, 89.283], ["M6", 135.000, 89.283], ["M6", 5.400, 94.683],
    ["M6", 16.200, 94.683], ["M6", 27.000, 94.683], ["M6", 37.800, 94.683], ["M6", 48.600, 94.683], ["M6", 59.400, 94.683], ["M6", 70.200, 94.683],
    ["M6", 81.000, 94.683], ["M6", 91.800, 94.683], ["M6", 102.600, 94.683], ["M6", 113.400, 94.683], ["M6", 124.200, 94.683], ["M6", 135.000, 94.683],
]
sources.VSS = [
    ["M6", 4.376, 2.499], ["M6", 15.176, 2.499], ["M6", 25.976, 2.499], ["M6", 36.776, 2.499], ["M6", 47.576, 2.499], ["M6", 58.376, 2.499],
    ["M6", 69.176, 2.499], ["M6", 79.976, 2.499], ["M6", 90.776, 2.499], ["M6", 101.576, 2.499], ["M6", 112.376, 2.499], ["M6", 123.176, 2.499],
    ["M6", 133.976, 2.499], ["M6", 4.376, 7.899], ["M6", 15.176, 7.899], ["M6", 25.976, 7.899], ["M6", 36.776, 7.899], ["M6", 47.576, 7.899],
    ["M6", 58.376, 7.899], ["M6", 69.176, 7.899], ["M6", 79.976, 7.899], ["M6", 90.776, 7.899], ["M6", 101.576, 7.899], ["M6", 112.376, 7.899],
    ["M6", 123.176, 7.899], ["M6", 133.976, 7.899], ["M6", 4.376, 13.299], ["M6", 15.176, 13.299], ["M6", 25.976, 13.299], ["M6", 36.776, 13.299],
    ["M6", 47.576, 13.299], ["M6", 58.376, 13.299], ["M6", 69.176, 13.299], ["M6", 79.976, 13.299], ["M6", 90.776, 13.299], ["M6", 101.576, 13.299],
    ["M6", 112.376, 13.299], ["M6", 123.176, 13.299], ["M6", 133.976, 13.299], ["M6", 4.376, 18.699], ["M6", 15.176, 18.699], ["M6", 25.976, 18.699],
    ["M6", 36.776, 18.699], ["M6", 47.576, 18.699], ["M6", 58.376, 18.699], ["M6", 69.176, 18.699], ["M6", 79.976, 18.699], ["M6", 90.776, 18.699],
    ["M6", 101.576, 18.699], ["M6", 112.376, 18.699], ["M6", 123.176, 18.699], ["M6", 133.976, 18.699], ["M6", 4.376, 24.099], ["M6", 15.176, 24.099],
    ["M6", 25.976, 24.099], ["M6", 36.776, 24.099], ["M6", 47.576, 24.099], ["M6", 58.376, 24.099], ["M6", 69.176, 24.099], ["M6", 79.976, 24.099],
    ["M6", 90.776, 24.099], ["M6", 101.576, 24.099], ["M6", 112.376, 24.099], ["M6", 123.176, 24.099], ["M6", 133.976, 24.099], ["M6", 4.376, 29.499],
    ["M6", 15.176, 29.499], ["M6", 25.976, 29.499], ["M6", 36.776, 29.499], ["M6", 47.576, 29.499], ["M6", 58.376, 29.499], ["M6", 69.176, 29.499],
    ["M6", 79.976, 29.499], ["M6", 90.776, 29.499], ["M6", 101.576, 29.499], ["M6", 112.376, 29.499], ["M6", 123.176, 29.499], ["M6", 133.976, 29.499],
    ["M6", 4.376, 34.899], ["M6", 15.176, 34.899], ["M6", 25.976, 34.899], ["M6", 36.776, 34.899], ["M6", 47.576, 34.899], ["M6", 58.376, 34.899],
    ["M6", 69.176, 34.899], ["M6", 79.976, 34.899], ["M6", 90.776, 34.899], ["M6", 101.576, 34.899], ["M6", 112.376, 34.899], ["M6", 123.176, 34.899],
    ["M6", 133.976, 34.899], ["M6", 4.376, 40.299], ["M6", 15.176, 40.299], ["M6", 25.976, 40.299], ["M6", 36.776, 40.299], ["M6", 47.576, 40.299],
    ["M6", 58.376, 40.299], ["M6", 69.176, 40.299], ["M6", 79.976, 40.299], ["M6", 90.776, 40.299], ["M6", 101.576, 40.299], ["M6", 112.376, 40.299],
    ["M6", 123.176, 40.299], ["M6", 133.976, 40.299], ["M6", 4.376, 45.699], ["M6", 15.176, 45.699], ["M6", 25.976, 45.699], ["M6", 36.776, 45.699],
    ["M6", 47.576, 45.699], ["M6", 58.376, 45.699], ["M6", 69.176, 45.699], ["M6", 79.976, 45.699], ["M6", 90.776, 45.699], ["M6", 101.576, 45.699],
    ["M6", 112.376, 45.699], ["M6", 123.176, 45.699], ["M6", 133.976, 45.699], ["M6", 4.376, 51.099], ["M6", 15.176, 51.099], ["M6", 25.976, 51.099],
    ["M6", 36.776, 51.099], ["M6", 47.576, 51.099], ["M6", 58.376, 51.099], ["M6", 69.176, 51.099], ["M6", 79.976, 51.099], ["M6", 90.776, 51.099],
    ["M6", 101.576, 51.099], ["M6", 112.376, 51.099], ["M6", 123.176, 51.099], ["M6", 133.976, 51.099], ["M6", 4.376, 56.499], ["M6", 15.176, 56.499],
    ["M6", 25.976, 56.499], ["M6", 36.776, 56.499], ["M6", 47.576, 56.499], ["M6", 58.376, 56.499], ["M6", 69.176, 56.499], ["M6", 79.976, 56.499],
    ["M6", 90.776, 56.499], ["M6", 101.576, 56.499], ["M6", 112.376, 56.499], ["M6", 123.176, 56.499], ["M6", 133.976, 56.499], ["M6", 4.376, 61.899],
    ["M6", 15.176, 61.899], ["M6", 25.976, 61.899], ["M6", 36.776, 61.899], ["M6", 47.576, 61.899], ["M6", 58.376, 61.899], ["M6", 69.176, 61.899],
    ["M6", 79.976, 61.899], ["M6", 90.776, 61.899], ["M6", 101.576, 61.899], ["M6", 112.376, 61.899], ["M6", 123.176, 61.899], ["M6", 133.976, 61.899],
    ["M6", 4.376, 67.299], ["M6", 15.176, 67.299], ["M6", 25.976, 67.299], ["M6", 36.776, 67.299], ["M6", 47.576, 67.299], ["M6", 58.376, 67.299],
    ["M6", 69.176, 67.299], ["M6", 79.976, 67.299], ["M6", 90.776, 67.299], ["M6", 101.576, 67.299], ["M6", 112.376, 67.299], ["M6", 123.176, 67.299],
    ["M6", 133.976, 67.299], ["M6", 4.376, 72.699], ["M6", 15.176, 72.699], ["M6", 25.976, 72.699], ["M6", 36.776, 72.699], ["M6", 47.576, 72.699],
    ["M6", 58.376, 72.699], ["M6", 69.176, 72.699], ["M6", 79.976, 72.699], ["M6", 90.776, 72.699], ["M6", 101.576, 72.699], ["M6", 112.376, 72.699],
    ["M6", 123.176, 72.699], ["M6", 133.976, 72.699], ["M6", 4.376, 78.099], ["M6", 15.176, 78.099], ["M6", 25.976, 78.099], ["M6", 36.776, 78.099],
    ["M6", 47.576, 78.099], ["M6", 58.376, 78.099], ["M6", 69.176, 78.099], ["M6", 79.976, 78.099], ["M6", 90.776, 78.099], ["M6", 101.576, 78.099],
    ["M6", 112.376, 78.099], ["M6", 123.176, 78.099], ["M6", 133.976, 78.099], ["M6", 4.376, 83.499], ["M6", 15.176, 83.499], ["M6", 25.976, 83.499],
    ["M6", 36.776, 83.499], ["M6", 47.576, 83.499], ["M6", 58.376, 83.499], ["M6", 69.176, 83.499], ["M6", 79.976, 83.499], ["M6", 90.776, 83.499],
    ["M6", 101.576, 83.499], ["M6", 112.376, 83.499], ["M6", 123.176, 83.499], ["M6", 133.976, 83.499], ["M6", 4.376, 88.899], ["M6", 15.176, 88.899],
    ["M6", 25.976, 88.899], ["M6", 36.776, 88.899], ["M6", 47.576, 88.899], ["M6", 58.376, 88.899], ["M6", 69.176, 88.899], ["M6", 79.976, 88.899],
    ["M6", 90.776, 88.899], ["M6", 101.576, 88.899], ["M6", 112.376, 88.899], ["M6", 123.176, 88.899], ["M6", 133.976, 88.899], ["M6", 4.376, 94.299],
    ["M6", 15.176, 94.299], ["M6", 25.976, 94.299], ["M6", 36.776, 94.299], ["M6", 47.576, 94.299], ["M6", 58.376, 94.299], ["M6", 69.176, 94.299],
    ["M6", 79.976, 94.299], ["M6", 90.776, 94.299], ["M6", 101.576, 94.299], ["M6", 112.376, 94.299], ["M6", 123.176, 94.299], ["M6", 133.976, 94.299],
]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port budgets of the partition, split with the top as the slice's SDC derives
[[timing.port]]
name     = "lk_*"
input_ns = [0.020, 0.540]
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
output_ns = [0.0, 0.600]
load_ff  = 5

[[timing.port]]
name     = "rp_*"
output_ns = [0.0, 0.650]
load_ff  = 5

[[timing.port]]
name     = "fill_stall"
output_ns = [0.0, 0.650]
load_ff  = 5

[[timing.port]]
name     = "scan_out*"
output_ns = [0.0, 0.300]
load_ff  = 5

[[timing.port]]
name     = "*"
input_ns = [0.0, 0.300]
driver   = "BUFx2_ASAP7_75t_R"
