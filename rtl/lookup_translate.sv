// Limit, permission and range checks with the target add, and the search result.
module lookup_translate
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  stage_t      stage_in,
  input  record_t     record,
  input  logic [33:0] difference,
  output logic        rsp_valid,
  output logic [47:0] rsp_addr,
  output logic        rsp_fault,
  output logic [1:0]  rsp_code,
  output position_t   upd_rank,
  output logic        upd_found,
  output logic        upd_rank_valid,
  output logic [45:0] host_addr,
  output logic        host_write
);

  localparam logic [1:0] CODE_MISS  = 2'd1;
  localparam logic [1:0] CODE_PERM  = 2'd2;
  localparam logic [1:0] CODE_RANGE = 2'd3;

  logic        rank_zero;
  logic        beyond;
  logic        denied;
  logic [35:0] page;
  logic        overflow;
  logic        miss;
  logic        fault;
  logic [1:0]  code;

  // CHECKS
  assign rank_zero = (stage_in.path == '0);

  cla_compare #(
    .WIDTH      (35),
    .EMPTY_LEFT (1'b0)
  ) u_limit (
    .key         ({1'b0, difference}),
    .bound       (record.length),
    .at_or_above (beyond)
  );

  assign denied = stage_in.host_write ? ~record.write : ~record.read;
  assign miss = rank_zero | ~record.valid | beyond;

  // TRANSLATE
  cla_add #(
    .WIDTH (36)
  ) u_translate (
    .a         (record.target),
    .b         ({2'd0, difference}),
    .carry_in  (1'b0),
    .sum       (page),
    .carry_out (overflow)
  );

  assign fault = miss | denied | overflow;

  always_comb begin
    if (miss) begin
      code = CODE_MISS;
    end else if (denied) begin
      code = CODE_PERM;
    end else if (overflow) begin
      code = CODE_RANGE;
    end else begin
      code = 2'd0;
    end
  end

  // RESPONSE
  // Address, fault and code are zero in every cycle without a response.
  always_ff @(posedge clk) begin
    rsp_valid <= stage_in.kind.lookup;
    rsp_fault <= stage_in.kind.lookup & fault;
    rsp_code <= stage_in.kind.lookup ? code : 2'd0;
    rsp_addr <= (stage_in.kind.lookup & ~fault) ? {page, stage_in.offset} : 48'd0;
    host_addr <= {stage_in.key, stage_in.offset};
    host_write <= stage_in.host_write;
    if (!reset_n) begin
      rsp_valid <= 1'b0;
      rsp_fault <= 1'b0;
      rsp_code <= 2'd0;
    end
  end

  // SEARCH RESULT
  always_ff @(posedge clk) begin
    upd_rank_valid <= stage_in.kind.search;
    if (stage_in.kind.search) begin
      upd_rank <= stage_in.path;
      upd_found <= ~rank_zero & (difference == 34'd0);
    end
    if (!reset_n) begin
      upd_rank_valid <= 1'b0;
      upd_rank <= '0;
      upd_found <= 1'b0;
    end
  end

endmodule
