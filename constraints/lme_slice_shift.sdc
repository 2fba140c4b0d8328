# -----------------------------------------------------------------------------
# lme_slice_shift.sdc : scan-shift constraints of the map slice
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Scan clock
# =============================================================================

# The chip's test-clock mux puts the scan clock on the clk pin, and the limits
# name it clk in this mode too.
set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_max_transition 200 [current_design]
set_max_transition -clock_path 75 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test logic bypasses what the tester must control.
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# The links keep the functional split: the top's share is 60% of the period.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set top_share  [expr {0.6 * $period}]
set hold_share 0

set link_inputs [get_ports {mrsp_valid mrsp_write mrsp_id* mrsp_data* mrsp_err mrsp_last mreq_credit rst_n scan_in*}]
set link_outputs [get_ports {out_valid out_data* in_credit mreq_valid mreq_write mreq_id* mreq_addr* mreq_data* mreq_last mrsp_credit stat_data* drained scan_out*}]

# Memory link, reset and scan data, and every output
set_input_delay  {*}$outside -max $top_share  $link_inputs
set_input_delay  {*}$outside -min $hold_share $link_inputs
set_output_delay {*}$outside -max $top_share  $link_outputs
set_output_delay {*}$outside -min $hold_share $link_outputs

# Request and response links, configuration, statistics address and drain,
# with the functional minimum budgets
set ring_hold_share  20
set cfg_hold_share   5
set stat_hold_share  20
set drain_hold_share 30
set_input_delay  {*}$outside -max $top_share        [get_ports {in_valid in_data* out_credit cfg_* stat_addr* drain}]
set_input_delay  {*}$outside -min $ring_hold_share  [get_ports {in_valid in_data* out_credit}]
set_input_delay  {*}$outside -min $cfg_hold_share   [get_ports cfg_*]
set_input_delay  {*}$outside -min $stat_hold_share  [get_ports stat_addr*]
set_input_delay  {*}$outside -min $drain_hold_share [get_ports drain]
