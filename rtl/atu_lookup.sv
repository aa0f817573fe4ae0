// Lookup partition: one port's search pipeline over its replica of the segment table.
module atu_lookup
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [45:0] req_addr,
  input  logic        req_write,
  output logic        rsp_valid,
  output logic [47:0] rsp_addr,
  output logic        rsp_fault,
  output logic [1:0]  rsp_code,
  input  logic [2:0]  upd_op,
  input  logic        upd_wen,
  input  logic        upd_ren,
  input  position_t   upd_dst,
  input  position_t   upd_src,
  input  logic [3:0]  upd_wtag,
  input  logic [3:0]  upd_rtag,
  input  logic [35:0] upd_data,
  input  logic        upd_open,
  output position_t   upd_rank,
  output logic        upd_found,
  output logic        upd_rank_valid,
  output logic        flt_valid,
  output logic [45:0] flt_addr,
  output logic        flt_write,
  output logic [1:0]  flt_code,
  output logic        evt_accept,
  output logic        evt_respond,
  output logic        evt_fault,
  output logic        evt_stall,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic        reset_n;
  stage_t      stage [LATENCY];      // stage k is loaded at edge Ek
  logic [33:0] bound [1:LATENCY-1];  // bound of the last right turn
  logic        decision [1:LEVELS];
  logic [1:0]  select2;
  logic [3:0]  select3;
  logic [7:0]  select4;
  logic [15:0] select5;
  logic [31:0] select_unused;

  logic        load_en;
  logic [3:0]  load_tag;
  logic [1:0]  load_beat;
  logic [35:0] load_data;
  logic [1:0]  load_permission;
  logic [3:0]  bound_tag;
  logic [33:0] move_bound;
  record_t     move_record;
  logic [BUFFER_ENTRIES-1:0] readback_select;
  logic [33:0] readback_bound;
  record_t     readback_record;

  record_t     record;
  logic [33:0] difference;
  logic [45:0] host_addr;
  logic        host_write;

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // INGRESS
  lookup_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_ready       (req_ready),
    .upd_op          (upd_op),
    .upd_wen         (upd_wen),
    .upd_ren         (upd_ren),
    .upd_dst         (upd_dst),
    .upd_src         (upd_src),
    .upd_wtag        (upd_wtag),
    .upd_rtag        (upd_rtag),
    .upd_data        (upd_data),
    .upd_open        (upd_open),
    .reset_n         (reset_n),
    .evt_stall       (evt_stall),
    .load_en         (load_en),
    .load_tag        (load_tag),
    .load_beat       (load_beat),
    .load_data       (load_data),
    .load_permission (load_permission),
    .bound_tag       (bound_tag),
    .move_bound      (move_bound),
    .stage_out       (stage[0])
  );

  // MOVE BUFFER
  lookup_move_buffer u_move_buffer (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_en         (load_en),
    .load_tag        (load_tag),
    .load_beat       (load_beat),
    .load_data       (load_data),
    .load_permission (load_permission),
    .readback_select (readback_select),
    .readback_bound  (readback_bound),
    .readback_record (readback_record),
    .bound_tag       (bound_tag),
    .bound           (move_bound),
    .record_tag      (stage[2*LEVELS-6].wtag),
    .record          (move_record)
  );

  // FLOP LEVELS
  lookup_flop_level #(
    .LEVEL (1)
  ) u_level1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .stage_in   (stage[0]),
    .bound_in   (34'd0),
    .select_in  (1'b1),
    .decision   (decision[1]),
    .stage_out  (stage[1]),
    .bound_out  (bound[1]),
    .select_out (select2)
  );

  lookup_flop_level #(
    .LEVEL (2)
  ) u_level2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .stage_in   (stage[1]),
    .bound_in   (bound[1]),
    .select_in  (select2),
    .decision   (decision[2]),
    .stage_out  (stage[2]),
    .bound_out  (bound[2]),
    .select_out (select3)
  );

  lookup_flop_level #(
    .LEVEL (3)
  ) u_level3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .stage_in   (stage[2]),
    .bound_in   (bound[2]),
    .select_in  (select3),
    .decision   (decision[3]),
    .stage_out  (stage[3]),
    .bound_out  (bound[3]),
    .select_out (select4)
  );

  lookup_flop_level #(
    .LEVEL (4)
  ) u_level4 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .stage_in   (stage[3]),
    .bound_in   (bound[3]),
    .select_in  (select4),
    .decision   (decision[4]),
    .stage_out  (stage[4]),
    .bound_out  (bound[4]),
    .select_out (select5)
  );

  lookup_flop_level #(
    .LEVEL (5)
  ) u_level5 (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .stage_in   (stage[4]),
    .bound_in   (bound[4]),
    .select_in  (select5),
    .decision   (decision[5]),
    .stage_out  (stage[5]),
    .bound_out  (bound[5]),
    .select_out (select_unused)
  );

  assign evt_accept = stage[1].kind.lookup;

  // SRAM LEVELS
  // Level L is addressed from stage 2L-8, read into stage 2L-6 and decided
  // into stage 2L-5.
  for (genvar l = 6; l <= LEVELS; l++) begin : g_sram_level
    lookup_sram_level #(
      .LEVEL (l)
    ) u_level (
      .clk             (clk),
      .reset_n         (reset_n),
      .access_stage    (stage[2*l-8]),
      .access_decision (decision[l-1]),
      .stage_in        (stage[2*l-7]),
      .bound_in        (bound[2*l-7]),
      .data_stage      (stage[2*l-6]),
      .data_bound      (bound[2*l-6]),
      .decision        (decision[l]),
      .stage_out       (stage[2*l-5]),
      .bound_out       (bound[2*l-5])
    );
  end

  // RECORDS
  lookup_record_stage u_record (
    .clk             (clk),
    .reset_n         (reset_n),
    .access_stage    (stage[2*LEVELS-6]),
    .move_record     (move_record),
    .stage_in        (stage[2*LEVELS-5]),
    .bound_in        (bound[2*LEVELS-5]),
    .readback_select (readback_select),
    .readback_bound  (readback_bound),
    .readback_record (readback_record),
    .stage_out       (stage[2*LEVELS-4]),
    .record          (record),
    .difference      (difference)
  );

  // TRANSLATE
  lookup_translate u_translate (
    .clk            (clk),
    .reset_n        (reset_n),
    .stage_in       (stage[2*LEVELS-4]),
    .record         (record),
    .difference     (difference),
    .rsp_valid      (rsp_valid),
    .rsp_addr       (rsp_addr),
    .rsp_fault      (rsp_fault),
    .rsp_code       (rsp_code),
    .upd_rank       (upd_rank),
    .upd_found      (upd_found),
    .upd_rank_valid (upd_rank_valid),
    .host_addr      (host_addr),
    .host_write     (host_write)
  );

  // EVENTS
  lookup_events u_events (
    .clk         (clk),
    .reset_n     (reset_n),
    .rsp_valid   (rsp_valid),
    .rsp_fault   (rsp_fault),
    .rsp_code    (rsp_code),
    .host_addr   (host_addr),
    .host_write  (host_write),
    .flt_valid   (flt_valid),
    .flt_addr    (flt_addr),
    .flt_write   (flt_write),
    .flt_code    (flt_code),
    .evt_respond (evt_respond)
  );

  assign evt_fault = flt_valid;

endmodule
