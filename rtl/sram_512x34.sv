// Level-10 bound memory on two 256x34 macros, one for each half of the table.
module sram_512x34 (
  input  logic        clk,
  input  logic        lookup_en,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [8:0]  read_addr,
  input  logic [8:0]  write_addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic        enable;
  logic [8:0]  addr;
  logic [1:0]  bank_enable;
  logic        bank_read;  // bank of the last access
  logic [33:0] macro_read [2];

  assign enable = lookup_en | read_en | write_en;
  assign addr = write_en ? write_addr : read_addr;

  // BANKS
  // The bank bit is the level-1 decision, known long before this level, so
  // only the addressed macro is enabled.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_enable[b] = enable & (addr[8] == b[0]);

    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (bank_enable[b]),
      .we_in   (write_en),
      .addr_in (addr[7:0]),
      .wd_in   (write_data),
      .rd_out  (macro_read[b])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    bank_read <= addr[8];
  end

  assign read_data = bank_read ? macro_read[1] : macro_read[0];

  // CHECKS
  // The checks judge from 500 ns on, after the first reset of every bench has
  // acted, because gate-level runs start from random register values.
  one_access: assert property (@(posedge clk) $time < 500 || ($countones({lookup_en, read_en, write_en}) <= 1));
  known_address: assert property (@(posedge clk) $time < 500 || (enable !== 1'b1 || !$isunknown({write_en, addr})));

endmodule
