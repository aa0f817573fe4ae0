// Record read and write, move-buffer read-back and the key-minus-bound subtract.
module lookup_record_stage
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  stage_t      access_stage,
  input  record_t     move_record,
  input  stage_t      stage_in,
  input  logic [33:0] bound_in,
  output logic [BUFFER_ENTRIES-1:0] readback_select,
  output logic [33:0] readback_bound,
  output record_t     readback_record,
  output stage_t      stage_out,
  output record_t     record,
  output logic [33:0] difference
);

  logic [RECORD_MACROS-1:0] read_en;
  logic [RECORD_MACROS-1:0] write_en;
  logic [73:0] write_data;
  logic [73:0] read_data [RECORD_MACROS];
  logic [33:0] difference_next;
  logic        no_borrow;

  // ACCESS
  // A request reads both parities of its half of the table, because the
  // parity of the rank is only known at the end of this cycle. The half is
  // the level-1 decision, and at 511 the whole table. A slot touches the
  // macro of its own position only.
  assign write_data = access_stage.kind.clear ? 74'd0 : move_record;

  for (genvar m = 0; m < RECORD_MACROS; m++) begin : g_macro
    assign read_en[m] = access_stage.kind.read & (record_macro(access_stage.path) == m);
    assign write_en[m] = access_stage.kind.write & (record_macro(access_stage.dst) == m);

    sram_256x128 u_sram (
      .clk        (clk),
      .lookup_en  (access_stage.kind.lookup & (record_pair(access_stage.path) == (m & 2))),
      .read_en    (read_en[m]),
      .write_en   (write_en[m]),
      .read_addr  (access_stage.path[8:1]),
      .write_addr (access_stage.dst[8:1]),
      .write_data (write_data),
      .read_data  (read_data[m])
    );
  end

  // PARITY SELECT
  assign readback_record = stage_in.path[0] ? read_data[record_pair(stage_in.path) + 1] : read_data[record_pair(stage_in.path)];
  assign readback_bound = bound_in;

  // The entry select is decoded a cycle early, because it fans out to every
  // data select of its entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      readback_select[i] <= access_stage.kind.read & (access_stage.rtag == i[3:0]);
    end
    if (!reset_n) begin
      readback_select <= '0;
    end
  end

  // SUBTRACT
  cla_add #(
    .WIDTH (34)
  ) u_subtract (
    .a         (stage_in.key),
    .b         (~bound_in),
    .carry_in  (1'b1),
    .sum       (difference_next),
    .carry_out (no_borrow)
  );

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    stage_out <= stage_in;
    record <= readback_record;
    difference <= difference_next;
    if (!reset_n) begin
      stage_out.kind <= '0;
    end
  end

  // CHECKS
  // The checks judge from 500 ns on, after the first reset of every bench has
  // acted, because gate-level runs start from random register values.
  // A request with a nonzero rank never lies below the bound it carries.
  key_above_bound: assert property (@(posedge clk) $time < 500 || (!(stage_in.kind.lookup === 1'b1 && stage_in.path != '0 && no_borrow === 1'b0)));

endmodule
