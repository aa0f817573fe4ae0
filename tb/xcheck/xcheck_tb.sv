// Checks that no control output of a netlist is unknown after each reset, from an all-X start.
`timescale 1ns/1ps

module xcheck_tb;

`ifdef ATU_DEPTH
  localparam int POSITIONS         = `ATU_DEPTH;
`else
  localparam int POSITIONS         = 511;
`endif
  localparam int LEVELS            = $clog2(POSITIONS + 1);
  localparam int LATENCY           = 2 * LEVELS - 3;

  localparam realtime CLK_HALF  = 0.5ns;         // clk, 1.0 GHz
  localparam realtime PCLK_HALF = 5ns;           // pclk, 100 MHz
  localparam int CORE_RESET_CYCLES = 9 + LATENCY + 40;            // rst_n low, with 4 pclk periods
  localparam int APB_RESET_PERIODS = 4;                           // presetn low
  localparam int CLEAR_CYCLES      = POSITIONS > 511 ? 1100 : 600; // req_ready rises within this after rst_n rises
  localparam int TRAFFIC_CYCLES    = 200;

`ifdef XCHECK_TOP
  localparam int PORTS = 8;
`else
  localparam int PORTS = 1;
`endif

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  logic              rst_n = 1'b0;
  logic [PORTS-1:0]  req_valid = '0;
  logic [45:0]       req_addr [PORTS];
  logic [PORTS-1:0]  req_write = '0;
  wire  [PORTS-1:0]  req_ready;
  wire  [PORTS-1:0]  rsp_valid;
  logic              scan_en = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      req_addr[port] = '0;
    end
  end

  // DESIGN
`ifdef XCHECK_TOP
  localparam int CONTROLS = 2 * PORTS + 3;

  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq_fault;
  logic [143:0] scan_in = '0;
  wire  [143:0] scan_out;

  `define FABRIC_PORT(n) \
    wire        port``n``_req_valid = req_valid[n]; \
    wire [45:0] port``n``_req_addr = req_addr[n]; \
    wire        port``n``_req_write = req_write[n]; \
    wire        port``n``_req_ready; \
    wire        port``n``_rsp_valid; \
    wire [47:0] port``n``_rsp_addr; \
    wire        port``n``_rsp_fault; \
    wire [1:0]  port``n``_rsp_code; \
    assign req_ready[n] = port``n``_req_ready; \
    assign rsp_valid[n] = port``n``_rsp_valid;

  `FABRIC_PORT(0)
  `FABRIC_PORT(1)
  `FABRIC_PORT(2)
  `FABRIC_PORT(3)
  `FABRIC_PORT(4)
  `FABRIC_PORT(5)
  `FABRIC_PORT(6)
  `FABRIC_PORT(7)

  atu_top u_dut (.*);

  wire [CONTROLS-1:0] controls = {irq_fault, apb_pslverr, apb_pready, rsp_valid, req_ready};

  function automatic string control_name(int index);
    if (index < PORTS) return $sformatf("port%0d_req_ready", index);
    if (index < 2 * PORTS) return $sformatf("port%0d_rsp_valid", index - PORTS);
    case (index - 2 * PORTS)
      0: return "apb_pready";
      1: return "apb_pslverr";
      default: return "irq_fault";
    endcase
  endfunction
`else
  localparam int CONTROLS = 8;

  logic [2:0]  upd_op = '0;
  logic        upd_wen = 1'b0;
  logic        upd_ren = 1'b0;
  logic [LEVELS-1:0] upd_dst = '0;
  logic [LEVELS-1:0] upd_src = '0;
  logic [3:0]  upd_wtag = '0;
  logic [3:0]  upd_rtag = '0;
  logic [35:0] upd_data = '0;
  logic        upd_open = 1'b0;
  wire  [LEVELS-1:0] upd_rank;
  wire         upd_found;
  wire         upd_rank_valid;
  wire         flt_valid;
  wire  [45:0] flt_addr;
  wire         flt_write;
  wire  [1:0]  flt_code;
  wire         evt_accept;
  wire         evt_respond;
  wire         evt_fault;
  wire         evt_stall;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [47:0] rsp_addr;
  wire         rsp_fault;
  wire  [1:0]  rsp_code;

  atu_lookup u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_addr       (req_addr[0]),
    .req_write      (req_write[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_addr       (rsp_addr),
    .rsp_fault      (rsp_fault),
    .rsp_code       (rsp_code),
    .upd_op         (upd_op),
    .upd_wen        (upd_wen),
    .upd_ren        (upd_ren),
    .upd_dst        (upd_dst),
    .upd_src        (upd_src),
    .upd_wtag       (upd_wtag),
    .upd_rtag       (upd_rtag),
    .upd_data       (upd_data),
    .upd_open       (upd_open),
    .upd_rank       (upd_rank),
    .upd_found      (upd_found),
    .upd_rank_valid (upd_rank_valid),
    .flt_valid      (flt_valid),
    .flt_addr       (flt_addr),
    .flt_write      (flt_write),
    .flt_code       (flt_code),
    .evt_accept     (evt_accept),
    .evt_respond    (evt_respond),
    .evt_fault      (evt_fault),
    .evt_stall      (evt_stall),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire [CONTROLS-1:0] controls = {evt_stall, evt_fault, evt_respond, evt_accept, flt_valid,
                                  upd_rank_valid, rsp_valid[0], req_ready[0]};

  function automatic string control_name(int index);
    string names [CONTROLS] = '{"req_ready", "rsp_valid", "upd_rank_valid", "flt_valid",
                                "evt_accept", "evt_respond", "evt_fault", "evt_stall"};
    return names[index];
  endfunction
`endif

  // UNKNOWN CONTROLS
  // Sampled at every falling clk edge once the first reset has ended. Each output is
  // reported at its first unknown value only.
  logic                checking = 1'b0;
  logic [CONTROLS-1:0] reported = '0;
  int                  sampled;
  int                  unknown;
  int                  closed;
  int                  responses;

  initial $timeformat(-9, 1, " ns", 0);

  always @(negedge clk) begin
    if (checking) begin
      sampled++;
      responses += $countones(rsp_valid);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && !reported[index]) begin
          reported[index] = 1'b1;
          unknown++;
          $error("%s is %b at %0t", control_name(index), controls[index], $time);
        end
      end
    end
  end

  // STIMULUS
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] next_random(logic [31:0] value);
    return value * 32'd1664525 + 32'd1013904223;
  endfunction

  task automatic offer_requests(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        seed = next_random(seed);
        req_valid[port] = seed[31];
        req_write[port] = seed[30];
        req_addr[port] = {seed[29:0], seed[15:0]};
      end
    end
    @(negedge clk);
    req_valid = '0;
  endtask

  // The ports must open and answer, or the check of the response outputs says nothing.
  task automatic wait_for_ready();
    int cycles = 0;
    while (req_ready !== {PORTS{1'b1}} && cycles < CLEAR_CYCLES + 8) begin
      @(negedge clk);
      cycles++;
    end
    if (req_ready !== {PORTS{1'b1}}) begin
      $error("req_ready is %b %0d cycles after the reset", req_ready, cycles);
      closed++;
    end else begin
      $display("ports open %0d cycles after the reset", cycles);
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

`ifdef XCHECK_TOP
  task automatic apb_access(logic write, logic [7:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_PERIODS) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // The empty table makes every lookup fault, so the log holds records before the interrupt
  // is enabled, and an enable left unknown by a reset shows at irq_fault.
  task automatic settle();
    wait_for_ready();
    offer_requests(TRAFFIC_CYCLES);
    repeat (40) @(negedge clk);
    apb_access(1'b0, 8'h08, 32'h0);
    apb_access(1'b1, 8'h04, 32'h1);
    repeat (40) @(negedge clk);
  endtask

  initial begin
    fork
      core_reset();
      apb_reset();
    join
    checking = 1'b1;
    settle();

    apb_reset();
    apb_access(1'b0, 8'h08, 32'h0);
    repeat (40) @(negedge clk);

    fork
      core_reset();
      offer_requests(CORE_RESET_CYCLES);
    join
    settle();
    finish();
  end
`else
  // The top clears every position with back-to-back clear slots before it opens the ports.
  task automatic clear_table();
    for (int position = 1; position <= POSITIONS; position++) begin
      @(negedge clk);
      upd_op = 3'd3;
      upd_dst = LEVELS'(position);
    end
    @(negedge clk);
    upd_op = 3'd0;
    repeat (LATENCY + 5) @(negedge clk);
    upd_open = 1'b1;
  endtask

  task automatic search(logic [33:0] key);
    @(negedge clk);
    upd_op = 3'd1;
    upd_data = {2'b00, key};
    @(negedge clk);
    upd_op = 3'd0;
    repeat (2) @(negedge clk);
  endtask

  task automatic settle();
    clear_table();
    wait_for_ready();
    fork
      offer_requests(TRAFFIC_CYCLES);
      search(34'h1_2345_6789);
    join
    repeat (40) @(negedge clk);
  endtask

  initial begin
    core_reset();
    checking = 1'b1;
    settle();

    fork
      begin
        @(negedge clk);
        upd_open = 1'b0;
        core_reset();
      end
      offer_requests(CORE_RESET_CYCLES);
    join
    settle();
    finish();
  end
`endif

  task automatic finish();
    $display("responses seen: %0d", responses);
    if (unknown == 0 && closed == 0 && responses > 0) begin
      $display("XCHECK PASS: %0d control outputs known over %0d cycles", CONTROLS, sampled);
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown, ports closed %0d times", unknown, closed);
    end
    $finish;
  endtask

endmodule
