// One SRAM-held level of the search tree: access, read register and compare.
module lookup_sram_level
  import lookup_pkg::*;
#(
  parameter int LEVEL = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  stage_t      access_stage,
  input  logic        access_decision,
  input  stage_t      stage_in,
  input  logic [33:0] bound_in,
  output stage_t      data_stage,
  output logic [33:0] data_bound,
  output logic        decision,
  output stage_t      stage_out,
  output logic [33:0] bound_out
);

  logic             lookup_en;
  logic             read_en;
  logic             write_en;
  logic [LEVEL-2:0] read_addr;
  logic [LEVEL-2:0] write_addr;
  logic [33:0]      read_data;
  logic [33:0]      level_bound;
  logic             go_right;
  stage_t           stage_next;

  // ACCESS
  lookup_access #(
    .LEVEL (LEVEL)
  ) u_access (
    .stage      (access_stage),
    .decision   (access_decision),
    .lookup_en  (lookup_en),
    .read_en    (read_en),
    .write_en   (write_en),
    .read_addr  (read_addr),
    .write_addr (write_addr)
  );

  // MEMORY
  if (LEVEL == 6) begin : g_level6
    sram_32x46 u_sram (
      .clk        (clk),
      .lookup_en  (lookup_en),
      .read_en    (read_en),
      .write_en   (write_en),
      .read_addr  (read_addr),
      .write_addr (write_addr),
      .write_data (access_stage.key),
      .read_data  (read_data)
    );
  end else if (LEVEL == 7) begin : g_level7
    sram_64x42 u_sram (
      .clk        (clk),
      .lookup_en  (lookup_en),
      .read_en    (read_en),
      .write_en   (write_en),
      .read_addr  (read_addr),
      .write_addr (write_addr),
      .write_data (access_stage.key),
      .read_data  (read_data)
    );
  end else if (LEVEL == 8) begin : g_level8
    sram_128x64 u_sram (
      .clk        (clk),
      .lookup_en  (lookup_en),
      .read_en    (read_en),
      .write_en   (write_en),
      .read_addr  (read_addr),
      .write_addr (write_addr),
      .write_data (access_stage.key),
      .read_data  (read_data)
    );
  end else if (LEVEL == 9) begin : g_level9
    sram_256x34 u_sram (
      .clk        (clk),
      .lookup_en  (lookup_en),
      .read_en    (read_en),
      .write_en   (write_en),
      .read_addr  (read_addr),
      .write_addr (write_addr),
      .write_data (access_stage.key),
      .read_data  (read_data)
    );
  end else begin : g_level10
    sram_512x34 u_sram (
      .clk        (clk),
      .lookup_en  (lookup_en),
      .read_en    (read_en),
      .write_en   (write_en),
      .read_addr  (read_addr),
      .write_addr (write_addr),
      .write_data (access_stage.key),
      .read_data  (read_data)
    );
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    data_stage <= stage_in;
    data_bound <= bound_in;
    level_bound <= read_data;
    if (!reset_n) begin
      data_stage.kind <= '0;
    end
  end

  // COMPARE
  cla_compare u_compare (
    .key         (data_stage.key),
    .bound       (level_bound),
    .at_or_above (go_right)
  );

  assign decision = forced(data_stage.kind) ? data_stage.path[LEVELS-LEVEL] : go_right;

  // NEXT STAGE
  always_comb begin
    stage_next = data_stage;
    stage_next.path[LEVELS-LEVEL] = decision;
  end

  always_ff @(posedge clk) begin
    stage_out <= stage_next;
    bound_out <= decision ? level_bound : data_bound;
    if (!reset_n) begin
      stage_out.kind <= '0;
    end
  end

endmodule
