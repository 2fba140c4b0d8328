// -----------------------------------------------------------------------------
// bench.f : source list of the top-level bench
// -----------------------------------------------------------------------------

rtl/lme_pkg.sv
rtl/lme_slice_pkg.sv
rtl/lme_ahb_regs.sv
rtl/lme_axi_master.sv
rtl/lme_bucket_cache.sv
rtl/lme_cfg_cdc.sv
rtl/lme_clock_gate.sv
rtl/lme_ingress.sv
rtl/lme_insert.sv
rtl/lme_lane.sv
rtl/lme_miss.sv
rtl/lme_overflow.sv
rtl/lme_req_port.sv
rtl/lme_req_xbar.sv
rtl/lme_reset_sync.sv
rtl/lme_rsp_xbar.sv
rtl/lme_slice.sv
rtl/lme_slice_cfg.sv
rtl/lme_slice_hash.sv
rtl/lme_sram_128x64.sv
rtl/lme_sram_256x128.sv
rtl/lme_sram_256x32.sv
rtl/lme_sram_256x64.sv
rtl/lme_sync.sv
rtl/lme_top.sv
tb/models/ICGx2_ASAP7_75t_L.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/lme_tb_pkg.sv
tb/lme_ref_model.sv
tb/lme_axi_dram.sv
tb/lme_ahb_master.sv
tb/lme_tb.sv
