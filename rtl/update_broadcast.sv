// Two register stages from the update engine to the eight partitions, one copy of the second stage each.
module update_broadcast
  import lookup_pkg::*;
(
  input  logic             clk,
  input  logic             lookup_rst_n,
  input  logic [2:0]       op,
  input  logic             wen,
  input  logic             ren,
  input  position_t        dst,
  input  position_t        src,
  input  logic [3:0]       wtag,
  input  logic [3:0]       rtag,
  input  logic [35:0]      data,
  input  logic             open,
  output logic [7:0]       part_rst_n,
  output logic [7:0][2:0]  part_op,
  output logic [7:0]       part_wen,
  output logic [7:0]       part_ren,
  output position_t [7:0]  part_dst,
  output position_t [7:0]  part_src,
  output logic [7:0][3:0]  part_wtag,
  output logic [7:0][3:0]  part_rtag,
  output logic [7:0][35:0] part_data,
  output logic [7:0]       part_open
);

  localparam int WIDTH = 51 + 2 * LEVELS;  // the fields of bundle, two of them positions

  logic [WIDTH-1:0]      bundle;
  logic [WIDTH-1:0]      stage1;
  logic [7:0][WIDTH-1:0] stage2;   // one copy a partition, placed by its pins

  assign bundle = {lookup_rst_n, open, data, rtag, wtag, src, dst, ren, wen, op};

  // STAGES
  // Both stages are plain pipeline registers. The engine's own reset empties
  // them within two cycles, and every partition sees the same depth.
  always_ff @(posedge clk) begin
    stage1 <= bundle;
    for (int p = 0; p < 8; p++) begin
      stage2[p] <= stage1;
    end
  end

  // FIELDS
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      {part_rst_n[p], part_open[p], part_data[p], part_rtag[p], part_wtag[p], part_src[p], part_dst[p], part_ren[p], part_wen[p], part_op[p]} = stage2[p];
    end
  end

endmodule
