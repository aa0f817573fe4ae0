// Input registers, slot decode and the ingress register of the lookup pipeline.
module lookup_ingress
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [45:0] req_addr,
  input  logic        req_write,
  output logic        req_ready,
  input  logic [2:0]  upd_op,
  input  logic        upd_wen,
  input  logic        upd_ren,
  input  position_t   upd_dst,
  input  position_t   upd_src,
  input  logic [3:0]  upd_wtag,
  input  logic [3:0]  upd_rtag,
  input  logic [35:0] upd_data,
  input  logic        upd_open,
  output logic        reset_n,
  output logic        evt_stall,
  output logic        load_en,
  output logic [3:0]  load_tag,
  output logic [1:0]  load_beat,
  output logic [35:0] load_data,
  output logic [1:0]  load_permission,
  output logic [3:0]  bound_tag,
  input  logic [33:0] move_bound,
  output stage_t      stage_out
);

  localparam logic [2:0] OP_SEARCH = 3'd1;
  localparam logic [2:0] OP_MOVE   = 3'd2;
  localparam logic [2:0] OP_CLEAR  = 3'd3;
  localparam logic [2:0] OP_LOAD   = 3'd4;

  logic [2:0]  op_q;
  logic        wen_q;
  logic        ren_q;
  position_t   dst_q;
  position_t   src_q;
  logic [3:0]  wtag_q;
  logic [3:0]  rtag_q;
  logic [35:0] data_q;
  logic        open_q;
  logic        stall_q;
  logic        slot_in;

  logic        slot_pending;
  logic        slot_search;
  logic        slot_write;
  logic        slot_clear;
  logic        slot_read;
  logic [33:0] slot_key;
  position_t   slot_path;
  position_t   slot_dst;
  logic [3:0]  slot_wtag;
  logic [3:0]  slot_rtag;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    wen_q <= upd_wen;
    ren_q <= upd_ren;
    dst_q <= upd_dst;
    src_q <= upd_src;
    wtag_q <= upd_wtag;
    rtag_q <= upd_rtag;
    data_q <= upd_data;
    op_q <= upd_op;
    open_q <= upd_open;
    stall_q <= req_valid & ~req_ready;
    if (!reset_n) begin
      op_q <= 3'd0;
      open_q <= 1'b0;
      stall_q <= 1'b0;
    end
  end

  assign slot_in = (op_q == OP_SEARCH) | (op_q == OP_MOVE) | (op_q == OP_CLEAR);

  // LOAD BEATS
  assign load_en = (op_q == OP_LOAD);
  assign load_tag = wtag_q;
  assign load_beat = dst_q[1:0];
  assign load_data = data_q;
  assign load_permission = src_q[1:0];

  // READY
  // Ready drops for the cycle before the slot takes the ingress register.
  always_ff @(posedge clk) begin
    req_ready <= reset_n & open_q & ~slot_in;
    evt_stall <= stall_q;
    if (!reset_n) begin
      evt_stall <= 1'b0;
    end
  end

  // SLOT DECODE
  // A MOVE writes the bound of its buffer entry, which is read here.
  assign bound_tag = wtag_q;

  always_ff @(posedge clk) begin
    slot_pending <= slot_in;
    slot_search <= (op_q == OP_SEARCH);
    slot_write <= ((op_q == OP_MOVE) & wen_q) | (op_q == OP_CLEAR);
    slot_clear <= (op_q == OP_CLEAR);
    slot_read <= (op_q == OP_MOVE) & ren_q;
    if (!reset_n) begin
      slot_pending <= 1'b0;
      slot_search <= 1'b0;
      slot_write <= 1'b0;
      slot_clear <= 1'b0;
      slot_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_q == OP_SEARCH) begin
      slot_key <= data_q[33:0];
    end else if (op_q == OP_CLEAR) begin
      slot_key <= '1;
    end else begin
      slot_key <= move_bound;
    end
    slot_path <= src_q;
    slot_dst <= dst_q;
    slot_wtag <= wtag_q;
    slot_rtag <= rtag_q;
  end

  // INGRESS REGISTER
  // Path bits of a request are written level by level before they are read,
  // so the slot fields load unconditionally.
  always_ff @(posedge clk) begin
    stage_out.kind.lookup <= req_valid & req_ready;
    stage_out.kind.search <= slot_search;
    stage_out.kind.write <= slot_write;
    stage_out.kind.clear <= slot_clear;
    stage_out.kind.read <= slot_read;
    stage_out.key <= slot_pending ? slot_key : req_addr[45:12];
    stage_out.offset <= req_addr[11:0];
    stage_out.host_write <= req_write;
    stage_out.path <= slot_path;
    stage_out.dst <= slot_dst;
    stage_out.wtag <= slot_wtag;
    stage_out.rtag <= slot_rtag;
    if (!reset_n) begin
      stage_out.kind <= '0;
    end
  end

  // CHECKS
  // The checks judge from 500 ns on, after the first reset of every bench has
  // acted, because gate-level runs start from random register values.
  move_parity: assert property (@(posedge clk) !($time >= 500 && op_q === OP_MOVE && wen_q === 1'b1 && ren_q === 1'b1 && dst_q[0] === src_q[0]));
  slot_spacing: assert property (@(posedge clk) !($time >= 500 && reset_n === 1'b1 && open_q === 1'b1 && slot_in === 1'b1 && slot_pending === 1'b1));

endmodule
