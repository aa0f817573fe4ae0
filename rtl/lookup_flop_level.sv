// One flop-held level of the search tree with its compare stage.
module lookup_flop_level
  import lookup_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  stage_t                    stage_in,
  input  logic [33:0]               bound_in,
  input  logic [2**(LEVEL-1)-1:0]   select_in,
  output logic                      decision,
  output stage_t                    stage_out,
  output logic [33:0]               bound_out,
  output logic [2**LEVEL-1:0]       select_out
);

  localparam int ENTRIES = 2 ** (LEVEL - 1);

  logic [33:0]        entry [ENTRIES];
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_clk;
  logic [33:0]        bound;
  logic               go_right;
  stage_t             stage_next;

  // TABLE
  // Each entry has its own clock gate, so the write data bus is shared
  // and the entries need no hold mux.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    if (LEVEL == 1) begin : g_root
      assign entry_write[i] = stage_in.kind.write & at_level(stage_in.dst, LEVEL);
    end else begin : g_node
      assign entry_write[i] = stage_in.kind.write & at_level(stage_in.dst, LEVEL) & (stage_in.dst[LEVELS-1 -: LEVEL-1] == i);
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [33:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= stage_in.key;
    end

    assign entry[i] = value;
  end

  // BOUND SELECT
  // The entry is picked by a registered one-hot select, which keeps the
  // index decode out of the compare path.
  always_comb begin
    bound = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bound = bound | ({34{select_in[i]}} & entry[i]);
    end
  end

  // COMPARE
  cla_compare u_compare (
    .key         (stage_in.key),
    .bound       (bound),
    .at_or_above (go_right)
  );

  assign decision = forced(stage_in.kind) ? stage_in.path[LEVELS-LEVEL] : go_right;

  // NEXT STAGE
  always_comb begin
    stage_next = stage_in;
    stage_next.path[LEVELS-LEVEL] = decision;
  end

  always_ff @(posedge clk) begin
    stage_out <= stage_next;
    if (!reset_n) begin
      stage_out.kind <= '0;
    end
  end

  // The last flop level addresses the first SRAM level by path bits alone.
  if (LEVEL < 5) begin : g_select
    always_ff @(posedge clk) begin
      for (int i = 0; i < ENTRIES; i++) begin
        select_out[2*i] <= select_in[i] & ~decision;
        select_out[2*i+1] <= select_in[i] & decision;
      end
    end
  end else begin : g_no_select
    assign select_out = '0;
  end

  // The root bound is taken whatever the decision, because a request that
  // never turns right has rank 0 and its bound is not used.
  if (LEVEL == 1) begin : g_root_carry
    always_ff @(posedge clk) begin
      bound_out <= bound;
    end
  end else begin : g_node_carry
    always_ff @(posedge clk) begin
      bound_out <= decision ? bound : bound_in;
    end
  end

endmodule
