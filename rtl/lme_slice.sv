// -----------------------------------------------------------------------------
// lme_slice.sv : slice of the logical map engine
// -----------------------------------------------------------------------------

module lme_slice
  import lme_pkg::*;
  import lme_slice_pkg::*;
#(
  parameter int LANES = SLICE_LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // request link
  input  logic                        in_valid,
  input  logic [PORT_W+REQ_W-1:0]     in_data,
  output logic                        in_credit,

  // response link
  output logic                        out_valid,
  output logic [PORT_W+RSP_W-1:0]     out_data,
  input  logic                        out_credit,

  // memory link
  output logic                        mreq_valid,
  output logic                        mreq_write,
  output logic [ML_ID_W-1:0]          mreq_id,
  output logic [ADDR_W-1:0]           mreq_addr,
  output logic [LINK_W-1:0]           mreq_data,
  output logic                        mreq_last,
  input  logic                        mreq_credit,
  input  logic                        mrsp_valid,
  input  logic                        mrsp_write,
  input  logic [ML_ID_W-1:0]          mrsp_id,
  input  logic [LINK_W-1:0]           mrsp_data,
  input  logic                        mrsp_err,
  input  logic                        mrsp_last,
  output logic                        mrsp_credit,

  // configuration and statistics
  input  logic                        cfg_valid,
  input  logic [2:0]                  cfg_addr,
  input  logic [31:0]                 cfg_data,
  input  logic                        drain,
  output logic                        drained,
  input  logic [2:0]                  stat_addr,
  output logic [31:0]                 stat_data,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out
);

  // chains are stitched by the flow after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [4:0]         table_bits;
  logic [3:0]         limit;
  logic [ADDR_W-1:0]  t1_base;
  logic [ADDR_W-1:0]  t2_base;
  logic [ADDR_W-1:0]  ovf_base;
  logic [19:0]        ovf_records;
  logic               ovf_reload;
  logic               stat_lookup;
  logic               stat_hit;
  logic               stat_write;
  logic               stat_delete;
  logic               stat_displacement;
  logic               stat_overflow;
  logic               stat_miss_error;
  logic               stat_ovf_error;
  logic               stat_fill;

  lme_slice_cfg u_cfg (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .table_bits         (table_bits),
    .limit              (limit),
    .t1_base            (t1_base),
    .t2_base            (t2_base),
    .ovf_base           (ovf_base),
    .ovf_records        (ovf_records),
    .ovf_reload         (ovf_reload),
    .event_lookup       (stat_lookup),
    .event_hit          (stat_hit),
    .event_write        (stat_write),
    .event_delete       (stat_delete),
    .event_displacement (stat_displacement),
    .event_overflow     (stat_overflow),
    .event_mem_error    (stat_miss_error),
    .event_fill         (stat_fill),
    .stat_addr          (stat_addr),
    .stat_data          (stat_data)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  logic                              issue_enable;
  logic                              bubble_req;
  logic                              iss_valid;
  logic                              iss_lane;
  issue_t                            iss;
  logic                              bank1_rd_en;
  logic [SET_W-1:0]                  bank1_rd_set;

  logic [LANES-1:0]                  early_valid;
  logic [LANES-1:0][ENTRY_W-1:0]     early_entry;
  logic [LANES-1:0]                  dec_valid;
  action_t                           dec_action [LANES];
  logic [LANES-1:0][ENTRY_W-1:0]     dec_entry;
  logic [LANES-1:0]                  dec_lookup;
  logic [LANES-1:0][1:0][SET_W-1:0]  dec_set;
  fill_req_t                         dec_fill [LANES];
  logic [LANES-1:0][1:0][BUCKET_W-1:0] dec_victim;
  ovf_req_t                          dec_work [LANES];
  ins_report_t                       dec_report [LANES];
  logic [LANES-1:0]                  dec_wr_valid;
  bank_write_t                       dec_wr [LANES];
  logic [LANES-1:0]                  lane_rsp_valid;
  rsp_entry_t                        lane_rsp [LANES];

  logic                              wr_free_valid;
  logic [ENTRY_W-1:0]                wr_free_entry;

  logic                              fill_valid;
  fill_req_t                         fill_req;
  logic                              victim_offer;
  logic                              victim_keep;
  logic [1:0]                        victim_dirty;
  logic [1:0][BUCKET_W-1:0]          victim_data;
  logic                              fill_accept;
  logic [ENTRIES-1:0]                replay_mask;
  logic [ENTRIES-1:0]                error_mask;
  logic                              resource_free;

  logic                              walk_work_valid;
  ovf_req_t                          walk_work;
  logic                              walk_work_ready;
  logic                              work_valid;
  ovf_req_t                          work;
  logic                              work_ready;
  logic                              done_valid;
  logic [ENTRY_W-1:0]                done_entry;
  logic                              done_free;
  logic                              done_replay;
  logic                              done_append;
  logic                              done_error;
  logic                              ovf_rsp_valid;
  rsp_t                              ovf_rsp;
  logic                              ovf_rsp_ready;

  logic                              step_valid;
  req_t                              step_req;
  logic                              step_src_bank;
  logic                              step_taken;
  logic                              step_issued;
  logic                              step_reject;
  logic [ENTRY_W-1:0]                step_entry;
  logic                              step_error;
  logic                              ins_replay_valid;
  logic [ENTRY_W-1:0]                ins_replay_entry;
  logic [ENTRIES-1:0]                ins_free_mask;
  logic                              ins_wake;
  logic                              ins_rsp_valid;
  rsp_t                              ins_rsp;
  logic                              ins_rsp_ready;
  logic                              ins_idle;
  logic                              ins_reserved;
  logic [ENTRY_W-1:0]                ins_reserved_entry;

  logic                              ingress_quiet;

  lme_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_credit        (in_credit),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_credit       (out_credit),
    .table_bits       (table_bits),
    .issue_enable     (issue_enable),
    .bubble_req       (bubble_req),
    .iss_valid        (iss_valid),
    .iss_lane         (iss_lane),
    .iss              (iss),
    .bank1_rd_en      (bank1_rd_en),
    .bank1_rd_set     (bank1_rd_set),
    .early_valid      (early_valid),
    .early_entry      (early_entry),
    .dec_valid        (dec_valid),
    .dec_action       (dec_action),
    .dec_entry        (dec_entry),
    .dec_lookup       (dec_lookup),
    .dec_set          (dec_set),
    .dec_fill         (dec_fill),
    .dec_victim       (dec_victim),
    .dec_work         (dec_work),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp         (lane_rsp),
    .wr_free_valid    (wr_free_valid),
    .wr_free_entry    (wr_free_entry),
    .fill_valid       (fill_valid),
    .fill_req         (fill_req),
    .fill_accept      (fill_accept),
    .victim_offer     (victim_offer),
    .victim_keep      (victim_keep),
    .victim_dirty     (victim_dirty),
    .victim_data      (victim_data),
    .replay_mask      (replay_mask),
    .error_mask       (error_mask),
    .resource_free    (resource_free),
    .work_valid       (walk_work_valid),
    .work             (walk_work),
    .work_ready       (walk_work_ready),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_free        (done_free),
    .done_replay      (done_replay),
    .ovf_rsp_valid    (ovf_rsp_valid),
    .ovf_rsp          (ovf_rsp),
    .ovf_rsp_ready    (ovf_rsp_ready),
    .step_valid       (step_valid),
    .step_req         (step_req),
    .step_src_bank    (step_src_bank),
    .step_taken       (step_taken),
    .step_issued      (step_issued),
    .step_reject      (step_reject),
    .step_entry       (step_entry),
    .step_error       (step_error),
    .ins_replay_valid (ins_replay_valid),
    .ins_replay_entry (ins_replay_entry),
    .ins_free_mask    (ins_free_mask),
    .ins_wake         (ins_wake),
    .ins_rsp_valid    (ins_rsp_valid),
    .ins_rsp          (ins_rsp),
    .ins_rsp_ready    (ins_rsp_ready),
    .quiet            (ingress_quiet),
    .stat_lookup      (stat_lookup),
    .stat_hit         (stat_hit),
    .stat_write       (stat_write),
    .stat_delete      (stat_delete)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [1:0][BUCKET_W-1:0] rd_data;
  logic [1:0][31:0]         rd_tag;
  logic [63:0]              head_rd_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lme_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .iss_valid          (iss_valid && (iss_lane == l[0])),
      .iss                (iss),
      .rd_data            (rd_data),
      .rd_tag             (rd_tag),
      .head_rd_data       (head_rd_data),
      .ins_idle           (ins_idle),
      .ins_reserved       (ins_reserved),
      .ins_reserved_entry (ins_reserved_entry),
      .early_valid        (early_valid[l]),
      .early_entry        (early_entry[l]),
      .dec_valid          (dec_valid[l]),
      .dec_action         (dec_action[l]),
      .dec_entry          (dec_entry[l]),
      .dec_lookup         (dec_lookup[l]),
      .dec_set            (dec_set[l]),
      .dec_fill           (dec_fill[l]),
      .dec_victim         (dec_victim[l]),
      .dec_work           (dec_work[l]),
      .dec_report         (dec_report[l]),
      .dec_wr_valid       (dec_wr_valid[l]),
      .dec_wr             (dec_wr[l]),
      .rsp_valid          (lane_rsp_valid[l]),
      .rsp                (lane_rsp[l])
    );
  end

  // at most one lane decides in a cycle
  logic          lane_wr_valid;
  bank_write_t   lane_wr;
  logic          report_valid;
  logic          report_step;
  ins_report_t   report;

  always_comb begin
    lane_wr_valid = 1'b0;
    lane_wr       = dec_wr[0];
    report_valid  = 1'b0;
    report_step   = 1'b0;
    report        = dec_report[0];
    for (int l = 0; l < LANES; l++) begin
      if (dec_wr_valid[l]) begin
        lane_wr_valid = 1'b1;
        lane_wr       = dec_wr[l];
      end
      if (dec_valid[l] && (dec_action[l] == ACT_INSERT || dec_action[l] == ACT_STEP)) begin
        report_valid = 1'b1;
        report_step  = (dec_action[l] == ACT_STEP);
        report       = dec_report[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket cache
  // ---------------------------------------------------------------------------
  logic               ins_wr_valid;
  bank_write_t        ins_wr;
  logic               ins_wr_ready;
  logic               land_valid;
  bank_write_t        land_write;
  logic               land_ready;
  logic               cache_bubble;
  logic               init_done;
  logic               queue_empty;
  logic               walk_start;
  logic               walk_done;
  logic               wb_valid;
  logic [ADDR_W-1:0]  wb_addr;
  logic [BUCKET_W-1:0] wb_data;
  logic               wb_accept;

  lme_bucket_cache u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .t1_base       (t1_base),
    .t2_base       (t2_base),
    .bank0_rd_en   (iss_valid),
    .bank0_rd_set  (iss.index[0][SET_W-1:0]),
    .bank1_rd_en   (bank1_rd_en),
    .bank1_rd_set  (bank1_rd_set),
    .rd_data       (rd_data),
    .rd_tag        (rd_tag),
    .lane_wr_valid (lane_wr_valid),
    .lane_wr       (lane_wr),
    .ins_wr_valid  (ins_wr_valid),
    .ins_wr        (ins_wr),
    .ins_wr_ready  (ins_wr_ready),
    .land_valid    (land_valid),
    .land_write    (land_write),
    .land_ready    (land_ready),
    .free_valid    (wr_free_valid),
    .free_entry    (wr_free_entry),
    .bubble_req    (cache_bubble),
    .init_done     (init_done),
    .queue_empty   (queue_empty),
    .walk_start    (walk_start),
    .walk_enable   (drain),
    .walk_done     (walk_done),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_accept     (wb_accept)
  );

  // ---------------------------------------------------------------------------
  // Insert unit
  // ---------------------------------------------------------------------------
  logic      ins_work_valid;
  ovf_req_t  ins_work;
  logic      ins_work_ready;

  lme_insert u_insert (
    .clk               (clk),
    .rst_n             (rst_n),
    .limit             (limit),
    .report_valid      (report_valid),
    .report_step       (report_step),
    .report            (report),
    .idle              (ins_idle),
    .reserved          (ins_reserved),
    .reserved_entry    (ins_reserved_entry),
    .step_valid        (step_valid),
    .step_req          (step_req),
    .step_src_bank     (step_src_bank),
    .step_taken        (step_taken),
    .step_issued       (step_issued),
    .step_reject       (step_reject),
    .step_entry        (step_entry),
    .step_error        (step_error),
    .replay_valid      (ins_replay_valid),
    .replay_entry      (ins_replay_entry),
    .free_mask         (ins_free_mask),
    .wake              (ins_wake),
    .wr_valid          (ins_wr_valid),
    .wr                (ins_wr),
    .wr_ready          (ins_wr_ready),
    .wr_free_valid     (wr_free_valid),
    .wr_free_entry     (wr_free_entry),
    .work_valid        (ins_work_valid),
    .work              (ins_work),
    .work_ready        (ins_work_ready),
    .done_valid        (done_valid),
    .done_append       (done_append),
    .done_error        (done_error),
    .rsp_valid         (ins_rsp_valid),
    .rsp               (ins_rsp),
    .rsp_ready         (ins_rsp_ready),
    .stat_displacement (stat_displacement)
  );

  // ---------------------------------------------------------------------------
  // Overflow unit
  // ---------------------------------------------------------------------------
  logic                 orec_valid;
  logic                 orec_write;
  logic [ADDR_W-1:0]    orec_addr;
  logic [BUCKET_W-1:0]  orec_wdata;
  logic                 orec_ready;
  logic                 orec_done;
  logic                 orec_err;
  logic [BUCKET_W-1:0]  orec_rdata;
  logic                 ovf_bubble;
  logic                 ovf_idle;
  logic                 heads_valid;

  // appends go first, a refused walk retries when the unit ends a job
  assign work_valid      = ins_work_valid || walk_work_valid;
  assign work            = ins_work_valid ? ins_work : walk_work;
  assign ins_work_ready  = work_ready;
  assign walk_work_ready = work_ready && !ins_work_valid;

  lme_overflow u_overflow (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ovf_base      (ovf_base),
    .ovf_records   (ovf_records),
    .reload        (ovf_reload),
    .head_rd_en    (iss_valid),
    .head_rd_set   (iss.index[0][SET_W-1:0]),
    .head_rd_data  (head_rd_data),
    .bank0_free    (!iss_valid),
    .bubble_req    (ovf_bubble),
    .work_valid    (work_valid),
    .work          (work),
    .work_ready    (work_ready),
    .rsp_valid     (ovf_rsp_valid),
    .rsp           (ovf_rsp),
    .rsp_ready     (ovf_rsp_ready),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .done_free     (done_free),
    .done_replay   (done_replay),
    .done_append   (done_append),
    .done_error    (done_error),
    .orec_valid    (orec_valid),
    .orec_write    (orec_write),
    .orec_addr     (orec_addr),
    .orec_wdata    (orec_wdata),
    .orec_ready    (orec_ready),
    .orec_done     (orec_done),
    .orec_err      (orec_err),
    .orec_rdata    (orec_rdata),
    .idle          (ovf_idle),
    .heads_valid   (heads_valid),
    .stat_overflow (stat_overflow),
    .stat_error    (stat_ovf_error)
  );

  // ---------------------------------------------------------------------------
  // Miss unit
  // ---------------------------------------------------------------------------
  logic miss_idle;

  lme_miss u_miss (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .t1_base       (t1_base),
    .t2_base       (t2_base),
    .fill_valid    (fill_valid),
    .fill_req      (fill_req),
    .fill_accept   (fill_accept),
    .victim_offer  (victim_offer),
    .victim_keep   (victim_keep),
    .victim_dirty  (victim_dirty),
    .victim_data   (victim_data),
    .wb_valid      (wb_valid),
    .wb_addr       (wb_addr),
    .wb_data       (wb_data),
    .wb_accept     (wb_accept),
    .land_valid    (land_valid),
    .land_write    (land_write),
    .land_ready    (land_ready),
    .replay_mask   (replay_mask),
    .error_mask    (error_mask),
    .resource_free (resource_free),
    .orec_valid    (orec_valid),
    .orec_write    (orec_write),
    .orec_addr     (orec_addr),
    .orec_wdata    (orec_wdata),
    .orec_ready    (orec_ready),
    .orec_done     (orec_done),
    .orec_err      (orec_err),
    .orec_rdata    (orec_rdata),
    .mreq_valid    (mreq_valid),
    .mreq_write    (mreq_write),
    .mreq_id       (mreq_id),
    .mreq_addr     (mreq_addr),
    .mreq_data     (mreq_data),
    .mreq_last     (mreq_last),
    .mreq_credit   (mreq_credit),
    .mrsp_valid    (mrsp_valid),
    .mrsp_write    (mrsp_write),
    .mrsp_id       (mrsp_id),
    .mrsp_data     (mrsp_data),
    .mrsp_err      (mrsp_err),
    .mrsp_last     (mrsp_last),
    .mrsp_credit   (mrsp_credit),
    .idle          (miss_idle),
    .stat_fill     (stat_fill),
    .stat_error    (stat_miss_error)
  );

  // ---------------------------------------------------------------------------
  // Start-up, bubbles and drain
  // ---------------------------------------------------------------------------
  logic slice_quiet;

  assign bubble_req = cache_bubble || ovf_bubble;

  // nothing issues until the tags are cleared and the chain heads are
  // cleared or loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_enable <= 1'b0;
    end else begin
      issue_enable <= init_done && heads_valid;
    end
  end

  assign slice_quiet = ingress_quiet && ins_idle && !ins_reserved && queue_empty
                       && !land_valid && miss_idle && ovf_idle;
  assign walk_start  = drain && slice_quiet && issue_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= drain && walk_done && slice_quiet;
    end
  end

endmodule
