// Move buffer of bound-and-record entries for update slots.
module lookup_move_buffer
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_en,
  input  logic [3:0]  load_tag,
  input  logic [1:0]  load_beat,
  input  logic [35:0] load_data,
  input  logic [1:0]  load_permission,  // bit 0 read, bit 1 write
  input  logic [BUFFER_ENTRIES-1:0] readback_select,
  input  logic [33:0] readback_bound,
  input  record_t     readback_record,
  input  logic [3:0]  bound_tag,
  output logic [33:0] bound,
  input  logic [3:0]  record_tag,
  output record_t     record
);

  localparam int ENTRIES = BUFFER_ENTRIES;

  logic [33:0] entry_bound [ENTRIES];
  logic [34:0] entry_length [ENTRIES];
  logic [38:0] entry_upper [ENTRIES];  // valid, write, read, target
  logic [38:0] load_upper;

  // A loaded segment is valid. Beat 3 writes nothing.
  assign load_upper = {1'b1, load_permission[1], load_permission[0], load_data};

  // ENTRIES
  // Each field group has its own clock gate. A load and a read-back may hit
  // different entries in one cycle, so the data select is made per entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        readback_hit;
    logic        load_hit;
    logic [2:0]  field_write;
    logic [2:0]  field_clk;
    logic [33:0] bound_value;
    logic [34:0] length_value;
    logic [38:0] upper_value;

    assign readback_hit = readback_select[i];
    assign load_hit = load_en & (load_tag == i);
    assign field_write[0] = readback_hit | (load_hit & (load_beat == 2'd0));
    assign field_write[1] = readback_hit | (load_hit & (load_beat == 2'd1));
    assign field_write[2] = readback_hit | (load_hit & (load_beat == 2'd2));

    for (genvar f = 0; f < 3; f++) begin : g_field
      clock_gate u_gate (
        .clk       (clk),
        .enable    (field_write[f]),
        .scan_en   (scan_en),
        .gated_clk (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      bound_value <= readback_hit ? readback_bound : load_data[33:0];
    end

    always_ff @(posedge field_clk[1]) begin
      length_value <= readback_hit ? readback_record.length : load_data[34:0];
    end

    always_ff @(posedge field_clk[2]) begin
      upper_value <= readback_hit ? readback_record[73:35] : load_upper;
    end

    assign entry_bound[i] = bound_value;
    assign entry_length[i] = length_value;
    assign entry_upper[i] = upper_value;
  end

  // READ PORTS
  always_comb begin
    bound = '0;
    record = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (bound_tag == i[3:0]) begin
        bound = entry_bound[i];
      end
      if (record_tag == i[3:0]) begin
        record = {entry_upper[i], entry_length[i]};
      end
    end
  end

  // CHECKS
  // The checks judge from 500 ns on, after the first reset of every bench has
  // acted, because gate-level runs start from random register values.
  one_writer: assert property (@(posedge clk) $time < 500 || (!(load_en === 1'b1 && load_tag < 4'(ENTRIES) && readback_select[load_tag] === 1'b1)));

endmodule
