# -----------------------------------------------------------------------------
# lme_top_func.sdc : lme_top functional mode, in ps and fF
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

set core_period   909
set fabric_period 2500

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# =============================================================================
# Mode
# =============================================================================

# Functional mode holds both test inputs low, so the reset synchronizers are in
# the path and every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have typical views only. They are instances here only when
# the slices are read flat, so the derate is applied when their cells exist.
set sram_cells [get_lib_cells -quiet {*/fakeram*}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late  1.10 $sram_cells
}

# =============================================================================
# Core clock interfaces
# =============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# request and response ports
set port_inputs  [get_ports {req_valid[*] req_data[*] rsp_ready[*]}]
set port_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_data[*]}]

set_input_delay  {*}$core_clock -max 365 $port_inputs
set_input_delay  {*}$core_clock -min 0   $port_inputs
set_output_delay {*}$core_clock -max 365 $port_outputs
set_output_delay {*}$core_clock -min 0   $port_outputs

# AXI4 memory port
set axi_inputs  [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid
                            axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*]
                            axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                            axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*]
                            axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*]
                            axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid
                            axi_rready}]

set_input_delay  {*}$core_clock -max 455 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 455 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# =============================================================================
# Fabric clock interface
# =============================================================================

set fabric_clock [at_mean_arrival hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                            ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# =============================================================================
# Test ports
# =============================================================================

# Chain 26 runs through the fabric-clock flops, every other chain on the core
# clock. The chip's test controller adjoins the south edge and holds these pins
# still in this mode, so they get a tenth of the period and stay constrained.
set test_budget_core   90
set test_budget_fabric 250

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]

set_input_delay  {*}$core_clock -max $test_budget_core $core_test_inputs
set_input_delay  {*}$core_clock -min 0                 $core_test_inputs
set_output_delay {*}$core_clock -max $test_budget_core [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0                 [get_ports $core_scan_out]

set_input_delay  {*}$fabric_clock -max $test_budget_fabric [get_ports {scan_in[26]}]
set_input_delay  {*}$fabric_clock -min 0                   [get_ports {scan_in[26]}]
set_output_delay {*}$fabric_clock -max $test_budget_fabric [get_ports {scan_out[26]}]
set_output_delay {*}$fabric_clock -min 0                   [get_ports {scan_out[26]}]

# =============================================================================
# Resets
# =============================================================================

# rst_n and hresetn are asynchronous, and each has a synchronizer in both
# clock domains. They reach the ready and valid outputs only through the
# clear arcs of those flops, which the timer does not follow, so no bound is
# set on those outputs. At the synchronizers the assertion is held for at
# least three edges before the synchronized release, so two periods of the
# pin's own clock bound it.
set_max_delay [expr {2 * $core_period}]   -ignore_clock_latency -from [get_ports rst_n]
set_max_delay [expr {2 * $fabric_period}] -ignore_clock_latency -from [get_ports hresetn]

# Assertion is asynchronous, so no removal or hold check applies at the
# synchronizer clear pins.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# =============================================================================
# Clock crossing
# =============================================================================

# clk and hclk are asynchronous. Only lme_cfg_cdc crosses, with level requests
# and acknowledges through two-flop synchronizers and data held stable for at
# least two cycles of the receiving clock. The data must settle within one core
# period so that it is stable before the synchronized level can select it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The crossing is sampled only after synchronization, so hold between the two
# clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
