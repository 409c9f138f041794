`verilator_config
// ============================================================================
// waivers.vlt : Verilator lint waivers of the RTL
// ============================================================================

// the clock gate's latch is intended
lint_off -rule LATCH -file "*rtl/lib/clock_gate.v"

// scan is inserted after synthesis, so the RTL's scan inputs drive nothing
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/tlb_slice.v" -match "*scan_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bannerfish_tlb.v" -match "*scan_*"
