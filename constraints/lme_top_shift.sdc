# -----------------------------------------------------------------------------
# lme_top_shift.sdc : lme_top scan shift mode, in ps and fF
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# The chip's test-clock muxes put the scan clock on both pins. The SDC names
# stay clk and hclk, as in functional mode.
set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# =============================================================================
# Mode
# =============================================================================

# Shift holds scan enable and test mode high. Test mode bypasses the reset
# synchronizers, so the tester drives every reset directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Core clock ports
# =============================================================================

# Every port is driven and sampled by the tester in this mode. A budget of 40%
# of the shift period each way leaves 2 ns for the paths from rst_n through the
# bypassed synchronizer to the ready and valid outputs.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_budget 4000

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set core_inputs  [get_ports [concat rst_n scan_en test_mode $core_scan_in {
                             req_valid[*] req_data[*] rsp_ready[*]
                             axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid
                             axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*]
                             axi_rlast axi_rvalid}]]
set core_outputs [get_ports [concat $core_scan_out {
                             req_ready[*] rsp_valid[*] rsp_data[*]
                             axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                             axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*]
                             axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*]
                             axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid
                             axi_rready}]]

set_input_delay  {*}$core_clock -max $test_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $test_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# =============================================================================
# Fabric clock ports
# =============================================================================

set fabric_clock [at_mean_arrival hclk]

set fabric_inputs  [get_ports {hresetn scan_in[26] ahb_hsel ahb_haddr[*] ahb_htrans[*]
                               ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {scan_out[26] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

set_input_delay  {*}$fabric_clock -max $test_budget $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0            $fabric_inputs
set_output_delay {*}$fabric_clock -max $test_budget $fabric_outputs
set_output_delay {*}$fabric_clock -min 0            $fabric_outputs

# =============================================================================
# Clock crossing
# =============================================================================

# Shift captures only scan inputs, and every chain stays within one clock, so no
# path between clk and hclk is captured in this mode. It is bounded by the shift
# period only to keep it constrained.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The two trees are not balanced against each other, and no transfer between
# them is captured in shift, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
