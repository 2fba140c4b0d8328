# -----------------------------------------------------------------------------
# lme_slice_func.sdc : functional-mode constraints of the map slice
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Core clock
# =============================================================================

set period 909

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_max_transition 200 [current_design]
set_max_transition -clock_path 75 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Functional mode: scan shift is off, so the scan enables of the flops and
# clock gates hold still and are timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]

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

# Every link into or out of the slice is a one-cycle register-to-register
# transport. The top's share covers its launch or capture register and the
# spine, and the slice keeps the rest.
source /opt/signoff/sdc.tcl
set outside    [at_mean_arrival clk]
set top_share  545
set hold_share 0

# Request and response links. Their registers at the top stand in the
# crossbars, whose wires along the spine arrive after the slice's mean clock,
# so the inputs take the minimum budget of the specification, section 6.2.
set ring_hold_share 20
set_input_delay  {*}$outside -max $top_share       [get_ports {in_valid in_data* out_credit}]
set_input_delay  {*}$outside -min $ring_hold_share [get_ports {in_valid in_data* out_credit}]
set_output_delay {*}$outside -max $top_share  [get_ports {out_valid out_data* in_credit}]
set_output_delay {*}$outside -min $hold_share [get_ports {out_valid out_data* in_credit}]

# Memory link
set_input_delay  {*}$outside -max $top_share  [get_ports {mrsp_valid mrsp_write mrsp_id* mrsp_data* mrsp_err mrsp_last mreq_credit}]
set_input_delay  {*}$outside -min $hold_share [get_ports {mrsp_valid mrsp_write mrsp_id* mrsp_data* mrsp_err mrsp_last mreq_credit}]
set_output_delay {*}$outside -max $top_share  [get_ports {mreq_valid mreq_write mreq_id* mreq_addr* mreq_data* mreq_last mrsp_credit}]
set_output_delay {*}$outside -min $hold_share [get_ports {mreq_valid mreq_write mreq_id* mreq_addr* mreq_data* mreq_last mrsp_credit}]

# Configuration, statistics and drain. The configuration and statistics
# address registers stand at the top's clock crossing, whose wires arrive
# after the slice's mean clock as well. The flat timing check reads the
# budgets below by name.
set cfg_hold_share   5
set stat_hold_share  20
set drain_hold_share 30
set_input_delay  {*}$outside -max $top_share        [get_ports {cfg_* stat_addr* drain}]
set_input_delay  {*}$outside -min $cfg_hold_share   [get_ports cfg_*]
set_input_delay  {*}$outside -min $stat_hold_share  [get_ports stat_addr*]
set_input_delay  {*}$outside -min $drain_hold_share [get_ports drain]
set_output_delay {*}$outside -max $top_share  [get_ports {stat_data* drained}]
set_output_delay {*}$outside -min $hold_share [get_ports {stat_data* drained}]

# Reset. Its register at the top stands by the clock root at the spine's
# centre, and the slice needs the larger share for its reset tree.
set reset_share 364
set_input_delay  {*}$outside -max $reset_share [get_ports rst_n]
set_input_delay  {*}$outside -min $hold_share  [get_ports rst_n]

# Test
set_input_delay  {*}$outside -max $top_share  [get_ports {test_mode scan_in*}]
set_input_delay  {*}$outside -min $hold_share [get_ports {test_mode scan_in*}]
set_output_delay {*}$outside -max $top_share  [get_ports {scan_out*}]
set_output_delay {*}$outside -min $hold_share [get_ports {scan_out*}]
