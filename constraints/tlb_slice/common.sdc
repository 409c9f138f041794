# ============================================================================
# common.sdc : tlb_slice clocks, budgets and derates for every mode
# ============================================================================

# Set by the mode file: core_period (ps) and scan_case (0, 1, or empty).
# Units are the ASAP7 libraries': ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$scan_case ne ""} {
    # Sign-off modes hold the scan enable and test mode: 0 in func, 1 in shift.
    set_case_analysis $scan_case [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# The slice's timing view is written without drivers, which would otherwise
# add a driver's delay to every arc of the model (port_drivers 0).
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram7 views are typical-only, so their delays carry 10 %.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Port budgets on clk_core
# ----------------------------------------------------------------------------

# The cycle is split with the top as follows (ps, setup uncertainty 27).
#
#   cycle  path                               top    slice
#   2      crossbar grant to SRAM address     540    321.8 (55 of it SRAM setup)
#   4      comp SRAM read to response buffer  500    361.8 (240 of it SRAM read)
#   any    replay or fill stall to port ready 650    211.8 (a register)
#   any    walk offer to walk grant           600    261.8 (a register's mux)
#
# The replay and walk offer outputs leave registers, and the top forms its
# ready and grant from them in the same cycle (a port's ready from every
# slice's replay, the grant and the link's request word from every slice's
# offer), across up to 300 um of spine. The slice therefore keeps those
# registers at its pins and drives them early.
#
# The comp SRAM stands on the far edge, 74 um below the pins, which takes
# about 100 ps of the slice's share in cycle 4. The top's view of the slice
# must keep the same split: its crossbar reaches the lk_ pins by 540 ps and
# its join needs the rs_ pins by 388.8 ps.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# lookup, combinational from the crossbar
# The crossbar drives the lk_ pins from the port registers through its
# grant mux, so they change no sooner than 20 ps after the clock at FF.
# The lookup valid reaches the SRAMs' enables through a few gates that
# share the address's setup-critical path, where a hold buffer costs the
# slow corner twice what it gains at the fast one.
set_input_delay  {*}$core -max 540 [get_ports lk_*]
set_input_delay  {*}$core -min 20  [get_ports lk_*]

# allocation, registered in the top
set_input_delay  {*}$core -max 300 [get_ports pr_*]
set_input_delay  {*}$core -min 0   [get_ports pr_*]

# grants from the join and the walk arbiter
set_input_delay  {*}$core -max 450 [get_ports {cp_ready wr_grant}]
set_input_delay  {*}$core -min 0   [get_ports {cp_ready wr_grant}]

# fill bus, from the fill FIFO's output register over the spine to all slices
set_input_delay  {*}$core -max 250 [get_ports fl_*]
set_input_delay  {*}$core -min 0   [get_ports fl_*]

# control and test, registered in the top
set control_inputs [get_ports {rst_core_n link_up inv_* test_mode scan_en scan_in*}]
set_input_delay  {*}$core -max 300 $control_inputs
set_input_delay  {*}$core -min 0   $control_inputs

# results into the join
set_output_delay {*}$core -max 500 [get_ports rs_*]
set_output_delay {*}$core -min 0   [get_ports rs_*]

# completions into the join
set completions [get_ports -filter "direction == output" cp_*]
set_output_delay {*}$core -max 450 $completions
set_output_delay {*}$core -min 0   $completions

# walks into the arbiter and the link's request word
set walks [get_ports -filter "direction == output" wr_*]
set_output_delay {*}$core -max 600 $walks
set_output_delay {*}$core -min 0   $walks

# replays and fill stall into the ports' ready
set_output_delay {*}$core -max 650 [get_ports {rp_* fill_stall}]
set_output_delay {*}$core -min 0   [get_ports {rp_* fill_stall}]

# scan, registered in the top
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
