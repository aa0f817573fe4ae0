`timescale 1ns/1ps

module atu_top_tb;

  `include "atu_tb_model.svh"

  localparam int PORTS = 8;
  int port_count = PORTS;                // a variable bound keeps rarely used loops rolled

  // REGISTER MAP
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_CMD         = 8'h0C;
  localparam logic [7:0] REG_BOUND_LO    = 8'h10;
  localparam logic [7:0] REG_PERM        = 8'h28;
  localparam logic [7:0] REG_FLT_ADDR_LO = 8'h30;
  localparam logic [7:0] REG_FLT_ADDR_HI = 8'h34;
  localparam logic [7:0] REG_FLT_INFO    = 8'h38;
  localparam logic [7:0] REG_CNT_LOOKUPS = 8'h40;
  localparam logic [7:0] REG_CNT_FAULTS  = 8'h44;
  localparam logic [7:0] REG_CNT_STALLS  = 8'h48;
  localparam logic [7:0] REG_CNT_DROPPED = 8'h4C;
  localparam logic [31:0] ID_VALUE       = 32'h4154_5501;

  localparam int OP_INSERT   = 1;
  localparam int OP_DELETE   = 2;
  localparam int OP_POP      = 3;
  localparam int OP_SNAPSHOT = 4;

  localparam int RESULT_OK          = 0;
  localparam int RESULT_DUPLICATE   = 1;
  localparam int RESULT_FULL        = 2;
  localparam int RESULT_ABSENT      = 3;
  localparam int RESULT_BAD_SEGMENT = 4;
  localparam int RESULT_ABORTED     = 5;

  localparam int LOG_DEPTH       = 16;
  localparam int CLOSE_CYCLES    = 8;     // req_ready closes this many clk edges after rst_n falls
  localparam int OPEN_CYCLES     = DEPTH > 511 ? 1100 : 600;   // ports open this many clk edges after rst_n rises
  localparam int UPDATE_LIMIT    = 2500;

  localparam int MODE_IDLE   = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_UNIQUE = 2;

  // CLOCKS AND RESETS
  logic    clk;
  logic    pclk;
  logic    rst_n;
  logic    presetn;
  real     clk_period;
  real     pclk_period;
  realtime last_clk_edge;
  realtime last_pclk_edge;

  // FABRIC PORTS
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [45:0]      req_addr [PORTS];
  logic [PORTS-1:0] req_write;
  logic [PORTS-1:0] rsp_valid;
  logic [47:0]      rsp_addr [PORTS];
  logic [PORTS-1:0] rsp_fault;
  logic [1:0]       rsp_code [PORTS];

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [7:0]   apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_fault;
  logic         scan_en;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  `define ATU_PORT(n) \
    .port``n``_req_valid (req_valid[n]), \
    .port``n``_req_ready (req_ready[n]), \
    .port``n``_req_addr  (req_addr[n]), \
    .port``n``_req_write (req_write[n]), \
    .port``n``_rsp_valid (rsp_valid[n]), \
    .port``n``_rsp_addr  (rsp_addr[n]), \
    .port``n``_rsp_fault (rsp_fault[n]), \
    .port``n``_rsp_code  (rsp_code[n]),

  atu_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    `ATU_PORT(0)
    `ATU_PORT(1)
    `ATU_PORT(2)
    `ATU_PORT(3)
    `ATU_PORT(4)
    `ATU_PORT(5)
    `ATU_PORT(6)
    `ATU_PORT(7)
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq_fault   (irq_fault),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `undef ATU_PORT

  // RESULTS
  int    error_count = 0;
  string first_error;
  string test_name;
  int    seed;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    if (error_count >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first: %s", error_count, first_error);
    $finish;
  endfunction

  // CLOCK GENERATION
  // pclk runs 0.14% slow against 10 ns, so its edges walk across every clk phase.
  initial begin
    clk = 1'b0;
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    #(clk_period / 2.0);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_period = 10.014;
    if ($value$plusargs("pclk_ns=%f", pclk_period)) begin
    end
    #(0.37);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // PORT STATE
  typedef struct {
    longint      accepted;
    logic [45:0] addr;
    logic        write;
    response_t   old_rsp;
    response_t   new_rsp;
    longint      command;                // the command in flight when it was accepted
  } pending_t;

  typedef struct {
    longint      cycle;
    int          port;
    logic [45:0] addr;
    logic        write;
    logic [1:0]  code;
  } fault_event_t;

  int           port_mode [PORTS];
  int           port_budget [PORTS];
  int           port_shots [PORTS];
  logic [63:0]  port_random [PORTS];
  longint       port_serial [PORTS];
  bit           port_taken [PORTS];
  bit           port_seen_after [PORTS];
  longint       command_serial = 0;
  pending_t     pending [PORTS][$];
  logic [45:0]  probe_addr [$];
  logic         probe_write [$];
  fault_event_t fault_events [$];
  bit           record_faults = 1'b0;

  longint edge_count;
  longint pclk_edge_count;
  bit     judge_ports = 1'b0;
  bit     judge_resets = 1'b0;
  bit     judge_edges = 1'b0;
  int     worst_latency;

  // counts since the last core reset
  longint count_lookups [PORTS];
  longint count_faults [PORTS];
  longint count_stalls [PORTS];
  bit     stalls_known;

  // reset tracking
  int     core_reset_edges;
  int     apb_reset_edges;
  bit     ports_opening = 1'b0;
  int     open_edges;
  bit     port_open [PORTS];
  int     core_resets;
  int     apb_resets;

  // rate windows
  bit     rate_window = 1'b0;
  longint rate_offered;
  longint rate_accepted;
  bit     update_window = 1'b0;
  longint update_first_stall [PORTS];
  longint update_last_stall [PORTS];
  longint update_stalls [PORTS];
  longint update_idle [PORTS];
  int     worst_update_rate;
  int     worst_update_cycles;
  longint stalls_in_window;

  // EDGE SAMPLING
  // Every port output is sampled at the clk edge, before the edge's own updates land.
  always @(posedge clk) begin
    edge_count++;
    last_clk_edge = $realtime;
    if (rst_n !== 1'b1)
      core_reset_edges++;
    for (int n = 0; n < PORTS; n++)
      sample_port(n);
    if (ports_opening)
      check_opening();
  end

  always @(posedge pclk) begin
    pclk_edge_count++;
    last_pclk_edge = $realtime;
    if (presetn !== 1'b1)
      apb_reset_edges++;
    if (judge_resets && presetn !== 1'b1 && apb_reset_edges >= 4 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b at the pclk edge %0d after presetn fell", apb_pready, apb_reset_edges));
  end

  function automatic void sample_port(int n);
    pending_t  entry;
    response_t got;
    bit        offered;
    bit        ready;
    int        latency;

    // response
    if (judge_ports) begin
      if (rsp_valid[n] === 1'b1) begin
        if (pending[n].size() == 0) begin
          fail($sformatf("port %0d response with no request outstanding", n));
        end else begin
          entry = pending[n][0];
          pending[n].delete(0);
          latency = int'(edge_count - 1 - entry.accepted);
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency != LATENCY)
            fail($sformatf("port %0d response after %0d cycles", n, latency));
          got.fault = rsp_fault[n];
          got.code = rsp_code[n];
          got.addr = rsp_addr[n];
          if (got !== entry.old_rsp && got !== entry.new_rsp) begin
            fail($sformatf("port %0d addr %h write %0d: got fault %0d code %0d addr %h, expected %0d/%0d/%h or %0d/%0d/%h",
                           n, entry.addr, entry.write, got.fault, got.code, got.addr,
                           entry.old_rsp.fault, entry.old_rsp.code, entry.old_rsp.addr,
                           entry.new_rsp.fault, entry.new_rsp.code, entry.new_rsp.addr));
          end else if (entry.old_rsp !== entry.new_rsp && entry.command == command_serial) begin
            // A request of the last command answered after the next has begun
            // says nothing about the order of the next one.
            if (got === entry.new_rsp)
              port_seen_after[n] = 1'b1;
            else if (port_seen_after[n])
              fail($sformatf("port %0d addr %h answered from the old table after the new one", n, entry.addr));
          end
          if (got.fault === 1'b1) begin
            count_faults[n]++;
            if (record_faults)
              fault_events.push_back('{edge_count - 1, n, entry.addr, entry.write, got.code});
          end
        end
      end else if (rsp_valid[n] !== 1'b0) begin
        fail($sformatf("port %0d rsp_valid unknown", n));
      end else if (rsp_fault[n] !== 1'b0 || rsp_code[n] !== CODE_NONE) begin
        fail($sformatf("port %0d rsp_fault %b rsp_code %b without a response", n, rsp_fault[n], rsp_code[n]));
      end
      if (pending[n].size() > 0 && pending[n][0].accepted + LATENCY < edge_count - 1) begin
        fail($sformatf("port %0d request accepted at edge %0d never answered", n, pending[n][0].accepted));
        pending[n].delete(0);
      end
    end

    // request
    offered = req_valid[n];
    ready = req_ready[n] === 1'b1;
    if (judge_resets && rst_n !== 1'b1 && core_reset_edges > CLOSE_CYCLES && req_ready[n] !== 1'b0)
      fail($sformatf("port %0d req_ready not closed %0d edges into core reset", n, core_reset_edges));
    if (offered && ready) begin
      port_taken[n] = 1'b1;
      entry.accepted = edge_count;
      entry.addr = req_addr[n];
      entry.write = req_write[n];
      entry.command = command_serial;
      entry.old_rsp = table_lookup(table_now, entry.addr, entry.write);
      entry.new_rsp = update_open && {1'b0, entry.addr[45:12]} >= update_floor
                    ? table_lookup(1 - table_now, entry.addr, entry.write) : entry.old_rsp;
      if (judge_ports)
        pending[n].push_back(entry);
      count_lookups[n]++;
    end else if (offered) begin
      count_stalls[n]++;
      if (ports_opening)
        stalls_known = 1'b0;
    end

    // rates
    if (rate_window && offered) begin
      rate_offered++;
      if (ready)
        rate_accepted++;
      else
        stalls_in_window++;
    end
    if (update_window) begin
      if (!offered) begin
        update_idle[n]++;
      end else if (!ready) begin
        if (update_first_stall[n] < 0)
          update_first_stall[n] = edge_count;
        update_last_stall[n] = edge_count;
        update_stalls[n]++;
      end
    end
  endfunction

  function automatic void check_opening();
    open_edges++;
    for (int n = 0; n < PORTS; n++)
      if (req_ready[n] === 1'b1)
        port_open[n] = 1'b1;
    if (open_edges > OPEN_CYCLES + 1) begin
      for (int n = 0; n < PORTS; n++)
        if (!port_open[n])
          fail($sformatf("port %0d not open %0d cycles after rst_n rose", n, OPEN_CYCLES));
      ports_opening = 1'b0;
    end else if (port_open.and() == 1'b1) begin
      ports_opening = 1'b0;
    end
  endfunction

  // Outputs that leave registers change only in the time step of their own clock edge
  always @(req_ready or rsp_valid)
    if (judge_edges && $realtime != last_clk_edge)
      fail("port output changed between clk edges");

  always @(apb_pready or irq_fault)
    if (judge_edges && $realtime != last_pclk_edge)
      fail("APB output changed between pclk edges");

  // PORT DRIVE
  function automatic logic [45:0] unique_address(int n);
    port_serial[n]++;
    return {3'(n), 31'(port_serial[n]), 12'(port_serial[n] * 7)};
  endfunction

  function automatic void drive_port(int n);
    logic [63:0] draw;
    int          copy;
    if (req_valid[n] && !port_taken[n])
      return;
    port_taken[n] = 1'b0;
    req_valid[n] = 1'b0;
    if (port_shots[n] > 0) begin
      port_shots[n]--;
      req_valid[n] = 1'b1;
      req_addr[n] = unique_address(n);
      req_write[n] = port_serial[n][0];
      return;
    end
    case (port_mode[n])
      MODE_RANDOM: begin
        req_valid[n] = 1'b1;
        if (probe_addr.size() > 0) begin
          req_addr[n] = probe_addr[0];
          probe_addr.delete(0);
          req_write[n] = probe_write[0];
          probe_write.delete(0);
        end else begin
          draw = next_random(port_random[n]);
          copy = draw[8] && update_open ? 1 - table_now : table_now;
          req_addr[n] = pick_address(port_random[n], copy);
          req_write[n] = draw[0];
        end
      end
      MODE_UNIQUE: begin
        if (port_budget[n] != 0) begin
          if (port_budget[n] > 0)
            port_budget[n]--;
          req_valid[n] = 1'b1;
          req_addr[n] = unique_address(n);
          req_write[n] = port_serial[n][0];
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge clk)
    for (int n = 0; n < PORTS; n++)
      drive_port(n);

  function automatic void set_traffic(int mode);
    for (int n = 0; n < PORTS; n++)
      port_mode[n] = mode;
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until every request has been taken and answered
  task automatic drain_ports();
    int waited;
    waited = 0;
    while (probe_addr.size() > 0 || req_valid != 0 || pending_total() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 4000) begin
        fail("ports did not drain");
        break;
      end
    end
    wait_clk(4);
  endtask

  function automatic int pending_total();
    int total;
    total = 0;
    for (int n = 0; n < PORTS; n++)
      total += pending[n].size();
    return total;
  endfunction

  // Look up every bound and the page below it, as probes spread over the ports
  task automatic probe_table();
    logic [63:0] state;
    segment_t    segment;
    state = seed_state(seed, 77);
    for (int i = 1; i <= table_count[table_now]; i++) begin
      segment = table_copy[table_now][i];
      probe_addr.push_back({segment.bound, 12'(next_random(state))});
      probe_write.push_back(state[20]);
      if (segment.bound != 0) begin
        probe_addr.push_back({segment.bound - 34'd1, 12'(next_random(state))});
        probe_write.push_back(state[21]);
      end
    end
    while (probe_addr.size() > 0)
      @(negedge clk);
    wait_clk(LATENCY + 4);
  endtask

  task automatic probe(logic [33:0] page, logic [11:0] offset, logic write);
    probe_addr.push_back({page, offset});
    probe_write.push_back(write);
  endtask

  // With every port taking a request each cycle, eight probes in a row reach eight different ports
  task automatic probe_ports(logic [33:0] page, logic [11:0] offset);
    for (int n = 0; n < PORTS; n++)
      probe(page, offset, n[0]);
  endtask

  // APB MASTER
  realtime apb_end_time;
  realtime apb_free_time = -1.0;        // falling pclk edge at which the last transfer ended
  longint  apb_events = 0;              // CMD writes and reset pulses so far

  // Transfers run in one process, which keeps the bench small once the simulator
  // inlines its tasks.
  bit          apb_go;
  bit          apb_go_write;
  logic [7:0]  apb_go_addr;
  logic [31:0] apb_go_wdata;
  bit          apb_go_at_once;
  logic [31:0] apb_done_rdata;
  bit          apb_done_slverr;
  bit          apb_done_ended;

  task automatic apb_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            input bit at_once, output logic [31:0] rdata, output bit slverr,
                            output bit ended);
    apb_go_write = write;
    apb_go_addr = addr;
    apb_go_wdata = wdata;
    apb_go_at_once = at_once;
    apb_go = 1'b1;
    wait (apb_go == 1'b0);
    rdata = apb_done_rdata;
    slverr = apb_done_slverr;
    ended = apb_done_ended;
  endtask

  initial begin
    apb_go = 1'b0;
    forever begin
      wait (apb_go == 1'b1);
      apb_transfer(apb_go_write, apb_go_addr, apb_go_wdata, apb_go_at_once, apb_done_rdata, apb_done_slverr,
                   apb_done_ended);
      apb_go = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              input bit at_once, output logic [31:0] rdata, output bit slverr,
                              output bit ended);
    int waits;
    bit reset_seen;
    // A transfer that follows another in the same time step starts at once, back to back
    if (!at_once && $realtime != apb_free_time)
      @(negedge pclk);
    if (write && addr == REG_CMD)
      apb_events++;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    reset_seen = presetn !== 1'b1;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    ended = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    waits = 0;
    forever begin
      @(negedge pclk);
      waits++;
      if (presetn !== 1'b1)
        reset_seen = 1'b1;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        ended = 1'b1;
        if ($isunknown(apb_prdata) || $isunknown(apb_pslverr))
          fail($sformatf("APB %0s of %h: unknown read data or error", write ? "write" : "read", addr));
        if (write && apb_prdata !== 32'h0)
          fail($sformatf("APB write of %h ended with read data %h", addr, apb_prdata));
        @(posedge pclk);
        apb_end_time = $realtime;
        @(negedge pclk);
        apb_free_time = $realtime;
        break;
      end
      if (reset_seen && presetn !== 1'b1 && waits >= 3)
        break;
      if (waits > 24) begin
        if (!reset_seen)
          fail($sformatf("APB transfer to %h did not end", addr));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    apb_access(1'b1, addr, data, 1'b0, rdata, slverr, ended);
    if (ended && slverr)
      fail($sformatf("write of %h to %h ended with an error", data, addr));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    bit slverr;
    bit ended;
    apb_access(1'b0, addr, 32'h0, 1'b0, data, slverr, ended);
    if (ended && slverr)
      fail($sformatf("read of %h ended with an error", addr));
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // STATUS AND COMMANDS
  typedef struct {
    bit valid;
    bit busy;
    bit ready;
    bit core_reset;
    bit cleared;
    int result;
    bit seq;
    int count;
  } status_t;

  realtime status_time;
  realtime command_time;
  int      last_command_cycles;
  status_t ready_status;                // last STATUS read that showed the command port ready
  longint  ready_events = -1;           // apb_events before that read began

  task automatic read_status(output status_t status);
    logic [31:0] data;
    bit          slverr;
    bit          ended;
    longint      events;
    events = apb_events;
    apb_access(1'b0, REG_STATUS, 32'h0, 1'b0, data, slverr, ended);
    status.valid = ended && !slverr;
    status.busy = data[0];
    status.ready = data[1];
    status.core_reset = data[2];
    status.cleared = data[3];
    status.result = int'(data[6:4]);
    status.seq = data[7];
    status.count = int'(data[16+:LEVELS]);
    status_time = apb_end_time;
    ready_events = -1;
    if (status.valid && status.ready && !status.busy && !status.core_reset) begin
      ready_status = status;
      ready_events = events;
    end
  endtask

  // A STATUS read that showed the port ready stands until the next CMD write or reset pulse
  task automatic wait_command_port(output status_t status);
    int reads;
    reads = 0;
    if (ready_events == apb_events && rst_n === 1'b1 && presetn === 1'b1) begin
      status = ready_status;
      return;
    end
    forever begin
      read_status(status);
      if (status.valid && status.ready && !status.busy && !status.core_reset)
        break;
      reads++;
      if (reads > 400) begin
        fail("STATUS never showed the command port ready");
        break;
      end
    end
  endtask

  // Write CMD once the port is ready; the command carries the complement of STATUS.seq
  task automatic issue_command(input logic [31:0] value, output bit accepted, output bit seq);
    status_t     status;
    logic [31:0] rdata;
    bit          slverr;
    bit          ended;
    wait_command_port(status);
    seq = !status.seq;
    apb_access(1'b1, REG_CMD, value, 1'b0, rdata, slverr, ended);
    accepted = ended && !slverr;
    command_time = apb_end_time;
  endtask

  task automatic wait_command_end(input bit seq, output status_t status);
    int reads;
    reads = 0;
    forever begin
      read_status(status);
      // A core reset ends the command as ABORTED, whatever sequence bit the core then reports
      if (status.valid && !status.busy && (status.seq == seq || status.result == RESULT_ABORTED))
        break;
      reads++;
      if (reads > 150) begin
        fail($sformatf("command with seq %0d never ended: STATUS busy %0d ready %0d core_reset %0d seq %0d result %0d",
                       seq, status.busy, status.ready, status.core_reset, status.seq, status.result));
        break;
      end
    end
    last_command_cycles = int'((status_time - command_time) / clk_period + 0.5);
  endtask

  // New-segment registers, written only where they change
  logic [31:0] field_shadow [7];

  task automatic write_segment(segment_t segment);
    logic [31:0] value [7];
    value[0] = segment.bound[31:0];
    value[1] = {30'b0, segment.bound[33:32]};
    value[2] = segment.length[31:0];
    value[3] = {29'b0, segment.length[34:32]};
    value[4] = segment.target[31:0];
    value[5] = {28'b0, segment.target[35:32]};
    value[6] = {30'b0, segment.write, segment.read};
    for (int i = 0; i < 7; i++) begin
      if (value[i] !== field_shadow[i]) begin
        reg_write(REG_BOUND_LO + 8'(4 * i), value[i]);
        field_shadow[i] = value[i];
      end
    end
  endtask

  function automatic int insert_result(segment_t segment);
    if (segment_bad(segment))
      return RESULT_BAD_SEGMENT;
    if (table_holds(table_now, segment.bound))
      return RESULT_DUPLICATE;
    if (table_count[table_now] == DEPTH)
      return RESULT_FULL;
    return RESULT_OK;
  endfunction

  function automatic void begin_command();
    table_begin();
    command_serial++;
    for (int n = 0; n < PORTS; n++)
      port_seen_after[n] = 1'b0;
  endfunction

  function automatic void open_update_window();
    for (int n = 0; n < PORTS; n++) begin
      port_seen_after[n] = 1'b0;
      update_first_stall[n] = -1;
      update_last_stall[n] = -1;
      update_stalls[n] = 0;
      update_idle[n] = 0;
    end
    update_window = 1'b1;
  endfunction

  // Rate over the span from the first to one past the last stall of the update
  function automatic void close_update_window();
    longint span;
    int     rate;
    update_window = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      if (update_first_stall[n] < 0 || update_idle[n] != 0)
        continue;
      span = update_last_stall[n] - update_first_stall[n] + 2;
      rate = int'((span - update_stalls[n]) * 100 / span);
      if (rate < worst_update_rate)
        worst_update_rate = rate;
    end
  endfunction

  // Run one insert or delete against the model
  bit       prefetch_valid = 1'b0;      // fields of the next insert, written while this command runs
  segment_t prefetch_segment;
  int       update_go_op;
  segment_t update_go_segment;
  bit       update_go_measure;
  int       update_done_result;
  bit       update_go;

  task automatic run_update(input int op, input segment_t segment, input bit measure, output int result);
    update_go_op = op;
    update_go_segment = segment;
    update_go_measure = measure;
    update_go = 1'b1;
    wait (update_go == 1'b0);
    result = update_done_result;
  endtask

  initial begin
    update_go = 1'b0;
    forever begin
      wait (update_go == 1'b1);
      update_body(update_go_op, update_go_segment, update_go_measure, update_done_result);
      update_go = 1'b0;
    end
  end

  task automatic update_body(input int op, input segment_t segment, input bit measure, output int result);
    status_t status;
    bit      accepted;
    bit      seq;
    int      expected;
    int      resets;

    expected = op == OP_INSERT ? insert_result(segment)
             : table_holds(table_now, segment.bound) ? RESULT_OK : RESULT_ABSENT;
    if (op == OP_INSERT)
      write_segment(segment);
    else
      write_segment('{bound: segment.bound, length: field_shadow_length(), target: field_shadow_target(),
                      read: field_shadow[6][0], write: field_shadow[6][1]});
    begin_command();
    if (expected == RESULT_OK && op == OP_INSERT)
      table_insert(segment);
    if (expected == RESULT_OK && op == OP_DELETE)
      table_delete(segment.bound);
    resets = core_resets;
    if (measure)
      open_update_window();
    issue_command(32'(op), accepted, seq);
    // The crossing holds the fields of a command from its CMD write, so the next ones may follow now
    if (prefetch_valid) begin
      write_segment(prefetch_segment);
      prefetch_valid = 1'b0;
    end
    if (!accepted) begin
      fail($sformatf("%0s of bound %h refused at CMD", op == OP_INSERT ? "insert" : "delete", segment.bound));
      update_window = 1'b0;
      table_abandon();
      result = -1;
      return;
    end
    wait_command_end(seq, status);
    result = status.result;
    if (measure)
      close_update_window();
    if (core_resets != resets)
      return;
    if (status.result != expected)
      fail($sformatf("%0s of bound %h ended with result %0d, expected %0d",
                     op == OP_INSERT ? "insert" : "delete", segment.bound, status.result, expected));
    table_commit();
    if (status.count != table_count[table_now])
      fail($sformatf("STATUS.count %0d after command, table holds %0d", status.count, table_count[table_now]));
    if (expected == RESULT_OK && status.cleared)
      fail("STATUS.cleared still set after an insert or delete ended");
    if (expected == RESULT_OK) begin
      if (last_command_cycles > worst_update_cycles)
        worst_update_cycles = last_command_cycles;
      if (last_command_cycles > UPDATE_LIMIT)
        fail($sformatf("update took %0d clk cycles", last_command_cycles));
    end
  endtask

  function automatic logic [34:0] field_shadow_length();
    return {field_shadow[3][2:0], field_shadow[2]};
  endfunction

  function automatic logic [35:0] field_shadow_target();
    return {field_shadow[5][3:0], field_shadow[4]};
  endfunction

  task automatic insert(segment_t segment, int expected);
    int result;
    if (insert_result(segment) != expected)
      fail($sformatf("bench error: insert of %h expects %0d, model gives %0d",
                     segment.bound, expected, insert_result(segment)));
    run_update(OP_INSERT, segment, 1'b0, result);
  endtask

  task automatic delete(logic [33:0] bound, int expected);
    int       result;
    segment_t segment;
    segment = '0;
    segment.bound = bound;
    run_update(OP_DELETE, segment, 1'b0, result);
    if (result >= 0 && result != expected)
      fail($sformatf("delete of %h: result %0d, test expects %0d", bound, result, expected));
  endtask

  function automatic segment_t make_segment(logic [33:0] bound, logic [34:0] length, logic [35:0] target,
                                            logic read, logic write);
    segment_t segment;
    segment.bound = bound;
    segment.length = length;
    segment.target = target;
    segment.read = read;
    segment.write = write;
    return segment;
  endfunction

  // Entry of a fill; fifteen in sixteen keep the fields of the entry before, so only the bound is written
  function automatic segment_t fill_entry(inout logic [63:0] state, input int index, input int count,
                                          input segment_t previous);
    segment_t segment;
    segment = fill_segment(state, index, count);
    if (index % 16 != 0) begin
      segment.length = previous.length == 0 ? segment.length : previous.length;
      segment.target = previous.target;
      segment.read = previous.read;
      segment.write = previous.write;
      if (segment_bad(segment))
        segment = fill_segment(state, index, count);
    end
    return segment;
  endfunction

  // Append count segments spread over the host space. Each insert follows the
  // STATUS read that ends the one before, and its fields are written while that
  // one runs.
  task automatic fill_table(int count, bit measure);
    logic [63:0] state;
    segment_t    segment;
    segment_t    next;
    int          result;
    state = seed_state(seed, 11);
    next = '{bound: '0, length: field_shadow_length(), target: field_shadow_target(),
             read: field_shadow[6][0], write: field_shadow[6][1]};
    next = fill_entry(state, table_count[table_now], count, next);
    for (int i = table_count[table_now]; i < count; i++) begin
      segment = next;
      if (i + 1 < count) begin
        next = fill_entry(state, i + 1, count, segment);
        prefetch_segment = next;
        prefetch_valid = 1'b1;
      end
      run_update(OP_INSERT, segment, measure, result);
      if (error_count > 0)
        break;
    end
    prefetch_valid = 1'b0;
  endtask

  // FAULT LOG AND COUNTERS
  typedef struct {
    bit          valid;
    bit          write;
    logic [1:0]  code;
    int          port;
    int          level;
    logic [45:0] addr;
  } record_t;

  int logged [PORTS];

  task automatic read_record(output record_t record);
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_FLT_ADDR_LO, low);
    reg_read(REG_FLT_ADDR_HI, high);
    reg_read(REG_FLT_INFO, info);
    record.valid = info[0];
    record.write = info[1];
    record.code = info[3:2];
    record.port = int'(info[6:4]);
    record.level = int'(info[12:8]);
    record.addr = {high[13:0], low};
  endtask

  task automatic pop_record(output record_t record);
    status_t     status;
    bit          accepted;
    bit          seq;
    issue_command(32'(OP_POP), accepted, seq);
    if (!accepted) begin
      fail("fault log pop refused");
      record = '{default: 0};
      return;
    end
    wait_command_end(seq, status);
    read_record(record);
    if (record.valid)
      logged[record.port]++;
  endtask

  task automatic drain_log(output record_t records [$]);
    record_t record;
    records = {};
    for (int i = 0; i < LOG_DEPTH + 2; i++) begin
      pop_record(record);
      if (!record.valid)
        break;
      records.push_back(record);
    end
    if (record.valid)
      fail("fault log still holds records after 18 pops");
    for (int i = 0; i < records.size(); i++)
      if (records[i].level != records.size() - 1 - i)
        fail($sformatf("pop %0d reports level %0d, expected %0d", i, records[i].level, records.size() - 1 - i));
  endtask

  task automatic snapshot(input int port, output longint counters [4]);
    status_t status;
    bit      accepted;
    bit      seq;
    logic [31:0] data;
    issue_command({25'b0, 3'(port), 1'b0, 3'(OP_SNAPSHOT)}, accepted, seq);
    if (!accepted) begin
      fail("counter snapshot refused");
      return;
    end
    wait_command_end(seq, status);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
      counters[i] = data;
    end
  endtask

  // Counters against the bench's own counts; the ports must be idle
  task automatic check_counters(bit check_log);
    longint counters [4];
    for (int n = 0; n < PORTS; n++) begin
      snapshot(n, counters);
      if (counters[0] != (count_lookups[n] & 32'hFFFF_FFFF))
        fail($sformatf("port %0d CNT_LOOKUPS %0d, expected %0d", n, counters[0], count_lookups[n]));
      if (counters[1] != (count_faults[n] & 32'hFFFF_FFFF))
        fail($sformatf("port %0d CNT_FAULTS %0d, expected %0d", n, counters[1], count_faults[n]));
      if (stalls_known && counters[2] != (count_stalls[n] & 32'hFFFF_FFFF))
        fail($sformatf("port %0d CNT_STALLS %0d, expected %0d", n, counters[2], count_stalls[n]));
      if (check_log && logged[n] + counters[3] != counters[1])
        fail($sformatf("port %0d logged %0d plus dropped %0d is not faults %0d", n, logged[n], counters[3], counters[1]));
      if (counters[3] > counters[1])
        fail($sformatf("port %0d drops %0d exceed faults %0d", n, counters[3], counters[1]));
    end
  endtask

  // RESETS
  real core_reset_ns;
  real apb_reset_ns;

  function automatic void core_reset_rose();
    table_clear();
    for (int n = 0; n < PORTS; n++) begin
      count_lookups[n] = 0;
      count_faults[n] = 0;
      count_stalls[n] = 0;
      logged[n] = 0;
      port_open[n] = 1'b0;
    end
    fault_events = {};
    stalls_known = 1'b1;
    open_edges = 0;
    ports_opening = 1'b1;
  endfunction

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    apb_events++;
    core_reset_edges = 0;
    core_resets++;
    #(core_reset_ns);
    rst_n = 1'b1;
    core_reset_rose();
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    apb_events++;
    apb_reset_edges = 0;
    apb_resets++;
    #(apb_reset_ns);
    presetn = 1'b1;
    for (int i = 0; i < 7; i++)
      field_shadow[i] = '0;
  endtask

  // The core reset runs as a background thread with a done flag, because a
  // fork-join inside a task breaks the bench build that the sign-off command makes.
  bit core_pulse_done;
  bit apb_pulse_done;

  task automatic both_reset_pulse();
    core_pulse_done = 1'b0;
    fork
      begin
        core_reset_pulse();
        core_pulse_done = 1'b1;
      end
    join_none
    apb_reset_pulse();
    wait (core_pulse_done);
  endtask

  task automatic wait_ports_open();
    while (ports_opening)
      @(negedge clk);
  endtask

  // After a core reset: the core reports itself in reset, then an empty, cleared table
  task automatic check_after_core_reset();
    status_t status;
    int      reads;
    wait (rst_n === 1'b1);
    wait_ports_open();
    reads = 0;
    forever begin
      read_status(status);
      if (status.valid && status.ready && !status.core_reset)
        break;
      reads++;
      if (reads > 200) begin
        fail("STATUS never left core reset");
        return;
      end
    end
    if (status.count != 0)
      fail($sformatf("STATUS.count %0d after core reset", status.count));
    if (!status.cleared)
      fail("STATUS.cleared not set after core reset");
    if (status.busy)
      fail("STATUS.busy set after core reset");
  endtask

  task automatic start_run();
    judge_resets = 1'b1;
    fork
      both_reset_pulse();
    join_none
    #(1.0);
    wait (rst_n === 1'b1 && presetn === 1'b1);
    judge_ports = 1'b1;
    judge_edges = 1'b1;
    expect_read(REG_ID, ID_VALUE, "ID after reset");
    check_after_core_reset();
    expect_read(REG_CTRL, 32'h0, "CTRL after reset");
  endtask

  // Offset of a pulse against the last command write, in ns
  task automatic wait_after_command(real offset);
    realtime at;
    at = command_time + offset;
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // RESETS DURING LONG COMMANDS
  // Both run at the end of the workload, whose table is nearly full already,
  // which saves the core and APB reset runs a long fill each.

  // R4: APB reset during a long insert, then a second insert at once
  task automatic apb_reset_in_long_insert();
    segment_t    segment;
    segment_t    second;
    status_t     status;
    bit          accepted;
    bit          seq_first;
    logic [31:0] data;
    bit          slverr;
    bit          ended;
    int          tries;
    int          count_before;

    count_before = table_count[table_now];
    segment = make_segment(34'h10, 35'h8, 36'h99, 1'b1, 1'b0);
    write_segment(segment);
    begin_command();
    table_insert(segment);
    issue_command(32'(OP_INSERT), accepted, seq_first);
    if (!accepted)
      fail("long insert refused");
    wait_after_command(150.0 + 0.61);
    apb_reset_pulse();
    apb_access(1'b1, REG_CMD, 32'(OP_INSERT), 1'b1, data, slverr, ended);
    if (ended && !slverr)
      fail("CMD written in the first cycle after APB reset was taken while the core was busy");
    second = make_segment(34'h18, 35'h1, 36'h0, 1'b0, 1'b0);
    write_segment(second);
    tries = 0;
    forever begin
      apb_access(1'b1, REG_CMD, 32'(OP_INSERT), 1'b0, data, slverr, ended);
      if (ended && !slverr)
        break;
      tries++;
      if (tries > 300) begin
        fail("second insert refused for good after APB reset");
        break;
      end
    end
    command_time = apb_end_time;
    table_commit();
    begin_command();
    table_insert(second);
    wait_command_end(!seq_first, status);
    if (status.result != RESULT_OK || status.count != count_before + 2)
      fail($sformatf("second insert read done with result %0d count %0d, expected 0 and %0d",
                     status.result, status.count, count_before + 2));
    table_commit();
    probe(34'h18, 12'h0, 1'b0);
    probe(34'h10, 12'h0, 1'b0);
    probe(34'h17, 12'h0, 1'b0);
    drain_probes();
  endtask

  // Core reset during a long insert: the pending command ends as ABORTED
  task automatic core_reset_in_long_insert();
    segment_t segment;
    status_t  status;
    bit       accepted;
    bit       seq;

    segment = make_segment(34'h8, 35'h8, 36'h99, 1'b1, 1'b0);
    write_segment(segment);
    begin_command();
    table_insert(segment);
    issue_command(32'(OP_INSERT), accepted, seq);
    if (!accepted)
      fail("long insert refused");
    wait_after_command(160.0 + 0.43);
    fork
      core_reset_pulse();
    join_none
    wait (rst_n === 1'b0);
    wait_command_end(seq, status);
    if (status.result != RESULT_ABORTED)
      fail($sformatf("insert pending through a core reset ended with result %0d", status.result));
    check_after_core_reset();
    insert(make_segment(34'h6000, 35'h10, 36'h55, 1'b0, 1'b1), RESULT_OK);
    probe(34'h6001, 12'h2, 1'b1);
    drain_probes();
  endtask

  // TESTS
  task automatic test_workload();
    segment_t first;
    segment_t segment;
    int       result;
    logic [63:0] state;

    start_run();
    set_traffic(MODE_RANDOM);
    fill_table(DEPTH - 1, 1'b1);

    // full rate without updates
    wait_clk(20);
    rate_offered = 0;
    rate_accepted = 0;
    rate_window = 1'b1;
    wait_clk(2000);
    rate_window = 1'b0;

    // insert at 1 into a table one short of full
    first = make_segment(34'h20, 35'h40, 36'h8_0000_0000, 1'b1, 1'b0);
    run_update(OP_INSERT, first, 1'b1, result);
    $display("UPDATE insert at 1 into %0d: %0d clk cycles", DEPTH - 1, last_command_cycles);
    if (table_count[table_now] != DEPTH || table_copy[table_now][1].bound != first.bound)
      fail($sformatf("insert at 1 into %0d did not land at position 1", DEPTH - 1));
    probe_table();

    // the full table refuses inserts and an absent delete, and takes a delete and an insert at its end
    insert(make_segment(34'h30, 35'h4, 36'h4, 1'b1, 1'b1), RESULT_FULL);
    insert(make_segment(34'h10, 35'h1, 36'h1, 1'b1, 1'b1), RESULT_FULL);
    delete(34'h11, RESULT_ABSENT);
    segment = table_copy[table_now][DEPTH];
    delete(segment.bound, RESULT_OK);
    insert(segment, RESULT_OK);

    // delete at 1 from the full table
    run_update(OP_DELETE, first, 1'b1, result);
    $display("UPDATE delete at 1 from %0d: %0d clk cycles", DEPTH, last_command_cycles);
    probe_table();

    // deletes and inserts inside the table
    state = seed_state(seed, 5);
    for (int i = 0; i < 4; i++) begin
      segment = table_copy[table_now][int'(next_random(state) % 64'(table_count[table_now])) + 1];
      run_update(OP_DELETE, segment, 1'b1, result);
      run_update(OP_INSERT, segment, 1'b1, result);
    end
    probe_table();

    // resets during long commands, with room for the two inserts of R4 and one more
    delete(table_copy[table_now][table_count[table_now]].bound, RESULT_OK);
    apb_reset_in_long_insert();
    delete(34'h18, RESULT_OK);
    core_reset_in_long_insert();

    set_traffic(MODE_IDLE);
    drain_ports();
    check_counters(1'b0);

    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE lookup_rate_pct %0d", rate_offered == 0 ? 0 : int'(rate_accepted * 100 / rate_offered));
    $display("FIGURE update_lookup_rate_pct %0d", worst_update_rate);
    $display("FIGURE update_cycles %0d", worst_update_cycles);
    if (rate_offered == 0 || rate_accepted != rate_offered)
      fail($sformatf("%0d of %0d requests stalled with no update running", rate_offered - rate_accepted, rate_offered));
    if (worst_update_rate < 50)
      fail($sformatf("lookup rate %0d%% while an update runs", worst_update_rate));
  endtask

  task automatic test_limits();
    segment_t    segment;
    logic [63:0] state;
    logic [31:0] data;
    bit          accepted;
    bit          seq;
    bit          slverr;
    bit          ended;
    status_t     status;

    start_run();
    set_traffic(MODE_RANDOM);

    // registers
    expect_read(8'h2C, 32'h0, "unused address");
    expect_read(8'h50, 32'h0, "unused address");
    expect_read(8'hFC, 32'h0, "unused address");
    reg_write(REG_ID, 32'h1234_5678);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 7; i++) begin
      reg_write(REG_BOUND_LO + 8'(4 * i), 32'hFFFF_FFFF);
      field_shadow[i] = 32'hFFFF_FFFF;
    end
    expect_read(8'h10, 32'hFFFF_FFFF, "BOUND_LO");
    expect_read(8'h14, 32'h3, "BOUND_HI");
    expect_read(8'h18, 32'hFFFF_FFFF, "LENGTH_LO");
    expect_read(8'h1C, 32'h7, "LENGTH_HI");
    expect_read(8'h20, 32'hFFFF_FFFF, "TARGET_LO");
    expect_read(8'h24, 32'hF, "TARGET_HI");
    expect_read(8'h28, 32'h3, "PERM");
    field_shadow[1] = 32'h3;
    field_shadow[3] = 32'h7;
    field_shadow[5] = 32'hF;
    field_shadow[6] = 32'h3;
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_read(REG_CTRL, 32'h1, "CTRL");
    reg_write(REG_CTRL, 32'h0);

    // unknown ops are refused and start nothing
    for (int op = 0; op < 8; op++) begin
      if (op >= OP_INSERT && op <= OP_SNAPSHOT)
        continue;
      wait_command_port(status);
      apb_access(1'b1, REG_CMD, 32'(op), 1'b0, data, slverr, ended);
      if (!slverr)
        fail($sformatf("CMD op %0d not refused", op));
    end
    wait_command_port(status);
    if (status.count != 0)
      fail("unknown op changed the table");

    // empty table
    probe(34'h0, 12'h0, 1'b0);
    probe(34'h3_FFFF_FFFF, 12'hFFF, 1'b1);
    probe(34'h1008, 12'h5, 1'b0);
    delete(34'h1000, RESULT_ABSENT);

    // refused segments
    insert(make_segment(34'h3_FFFF_FFFF, 35'h1, 36'h0, 1'b1, 1'b1), RESULT_BAD_SEGMENT);
    insert(make_segment(34'h1000, 35'h0, 36'h0, 1'b1, 1'b1), RESULT_BAD_SEGMENT);
    insert(make_segment(34'h0, 35'h4_0000_0001, 36'h0, 1'b1, 1'b1), RESULT_BAD_SEGMENT);
    insert(make_segment(34'h1000, 35'h10, 36'hF_FFFF_FFF8, 1'b1, 1'b1), RESULT_BAD_SEGMENT);
    insert(make_segment(34'h1000, 35'h7_FFFF_FFFF, 36'h0, 1'b1, 1'b1), RESULT_BAD_SEGMENT);
    probe(34'h1008, 12'h123, 1'b0);
    probe(34'h1000, 12'h0, 1'b1);

    // boundary bounds and the top of the fabric space
    insert(make_segment(34'h0, 35'h1, 36'h5, 1'b1, 1'b1), RESULT_OK);
    insert(make_segment(34'h0, 35'h2, 36'h7, 1'b1, 1'b1), RESULT_DUPLICATE);
    insert(make_segment(34'h3_FFFF_FFFE, 35'h1, 36'hF_FFFF_FFFF, 1'b1, 1'b1), RESULT_OK);
    insert(make_segment(34'h1000, 35'h8, 36'hF_FFFF_FFF8, 1'b1, 1'b1), RESULT_OK);
    for (int i = 0; i < 2; i++) begin
      probe(34'h0, 12'h0, i[0]);
      probe(34'h1, 12'hFFF, i[0]);
      probe(34'h3_FFFF_FFFE, 12'hFFF, i[0]);
      probe(34'h3_FFFF_FFFF, 12'hFFF, i[0]);
      probe(34'h3_FFFF_FFFD, 12'h0, i[0]);
      probe(34'h0FFF, 12'h0, i[0]);
      probe(34'h1007, 12'hFFF, i[0]);
      probe(34'h1008, 12'h0, i[0]);
    end
    delete(34'h3_FFFF_FFFE, RESULT_OK);
    delete(34'h3_FFFF_FFFE, RESULT_ABSENT);
    delete(34'h1000, RESULT_OK);
    delete(34'h0, RESULT_OK);

    // a segment of 2^34 pages covers the whole host space
    insert(make_segment(34'h0, 35'h4_0000_0000, 36'hC_0000_0000, 1'b1, 1'b1), RESULT_OK);
    probe(34'h3_FFFF_FFFF, 12'hABC, 1'b0);
    probe_ports(34'h3_FFFF_FFFF, 12'hFFF);
    probe(34'h0, 12'h0, 1'b0);
    probe(34'h2_0000_0000, 12'h1, 1'b1);
    drain_probes();
    delete(34'h0, RESULT_OK);

    // permissions
    for (int perm = 0; perm < 4; perm++)
      insert(make_segment(34'h10_0000 * 34'(perm + 1), 35'h100, 36'h1000 * 36'(perm + 1), perm[0], perm[1]), RESULT_OK);
    for (int perm = 0; perm < 4; perm++) begin
      probe(34'h10_0000 * 34'(perm + 1) + 34'h80, 12'h44, 1'b0);
      probe(34'h10_0000 * 34'(perm + 1) + 34'hFF, 12'h45, 1'b1);
    end
    drain_probes();
    for (int perm = 0; perm < 4; perm++)
      delete(34'h10_0000 * 34'(perm + 1), RESULT_OK);

    single_bit_lengths();

    set_traffic(MODE_IDLE);
    drain_ports();
    check_counters(1'b0);
  endtask

  // Segments of every single-bit length below 2^34, each looked up on every
  // port at its last page and at the first page past it, so that the limit
  // compare of each partition decides at every bit. 2^33 goes alone, and 1 to
  // 2^32 stand together, each bound past the first page after the one below.
  task automatic single_bit_lengths();
    logic [33:0] bound;
    logic [33:0] next_bound;
    segment_t    segment;

    segment = make_segment(34'h1_0000_0000, 35'h2_0000_0000, 36'h0, 1'b1, 1'b1);
    insert(segment, RESULT_OK);
    probe_ports(segment.bound + 34'h1_FFFF_FFFF, 12'h9);
    probe_ports(segment.bound + 34'h2_0000_0000, 12'h9);
    drain_probes();
    delete(segment.bound, RESULT_OK);

    bound = '0;
    for (int bit_index = 0; bit_index <= 32; bit_index++) begin
      segment = make_segment(bound, 35'h1 << bit_index, 36'h1000 * 36'(bit_index), 1'b1, 1'b1);
      next_bound = bound + (34'h1 << bit_index) + 34'h1;
      if (bit_index < 32) begin
        prefetch_segment = make_segment(next_bound, 35'h1 << (bit_index + 1), 36'h1000 * 36'(bit_index + 1),
                                        1'b1, 1'b1);
        prefetch_valid = 1'b1;
      end
      insert(segment, RESULT_OK);
      probe_ports(bound + (34'h1 << bit_index) - 34'h1, 12'h7);
      probe_ports(bound + (34'h1 << bit_index), 12'h8);
      bound = next_bound;
    end
    drain_probes();
  endtask

  task automatic drain_probes();
    while (probe_addr.size() > 0)
      @(negedge clk);
    wait_clk(LATENCY + 4);
  endtask

  // Replay the log's arbitration over the recorded faults from a given last winner
  function automatic bit replay_log(int last, record_t records [$], output int winner, output int dropped [PORTS]);
    fault_event_t stored [$];
    int           first;
    int           next;
    int           chosen;
    longint       cycle;
    for (int n = 0; n < PORTS; n++)
      dropped[n] = 0;
    winner = last;
    first = 0;
    while (first < fault_events.size()) begin
      cycle = fault_events[first].cycle;
      next = first;
      while (next < fault_events.size() && fault_events[next].cycle == cycle)
        next++;
      chosen = -1;
      if (stored.size() < LOG_DEPTH) begin
        for (int step = 1; step <= PORTS && chosen < 0; step++)
          for (int k = first; k < next; k++)
            if (fault_events[k].port == (winner + step) % PORTS)
              chosen = k;
      end
      for (int k = first; k < next; k++)
        if (k != chosen)
          dropped[fault_events[k].port]++;
      if (chosen >= 0) begin
        stored.push_back(fault_events[chosen]);
        winner = fault_events[chosen].port;
      end
      first = next;
    end
    if (stored.size() != records.size())
      return 1'b0;
    for (int k = 0; k < stored.size(); k++)
      if (stored[k].port != records[k].port || stored[k].addr != records[k].addr
          || stored[k].write != records[k].write || stored[k].code != records[k].code)
        return 1'b0;
    return 1'b1;
  endfunction

  // Find the last winner that explains the records; -1 tries all eight
  task automatic check_log_phase(input string phase, input int last, input record_t records [$],
                                 output int winner, inout longint dropped_total [PORTS]);
    int dropped [PORTS];
    int explained;
    int choice;
    int chosen_winner;
    int chosen_dropped [PORTS];
    explained = 0;
    for (int start = 0; start < port_count; start++) begin
      if (last >= 0 && start != last)
        continue;
      if (replay_log(start, records, choice, dropped)) begin
        explained++;
        chosen_winner = choice;
        chosen_dropped = dropped;
      end
    end
    if (explained == 0) begin
      fail($sformatf("%s: %0d popped records do not follow round robin over %0d faults",
                     phase, records.size(), fault_events.size()));
      winner = -1;
      return;
    end
    winner = chosen_winner;
    for (int n = 0; n < PORTS; n++)
      dropped_total[n] += chosen_dropped[n];
    fault_events = {};
  endtask

  task automatic wait_irq(logic value, string what);
    int waited;
    waited = 0;
    while (irq_fault !== value) begin
      @(negedge pclk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("irq_fault not %0d %s", value, what));
        return;
      end
    end
  endtask

  task automatic hold_irq(logic value, string what);
    repeat (16) begin
      @(negedge pclk);
      if (irq_fault !== value) begin
        fail($sformatf("irq_fault not %0d %s", value, what));
        return;
      end
    end
  endtask

  task automatic fault_burst(int mask, int cycles);
    for (int n = 0; n < PORTS; n++) begin
      port_budget[n] = mask[n] ? cycles : 0;
      port_mode[n] = MODE_UNIQUE;
    end
    wait_clk(cycles + LATENCY + 8);
    set_traffic(MODE_IDLE);
  endtask

  task automatic test_fault_log();
    record_t records [$];
    record_t record;
    longint  dropped_total [PORTS];
    longint  counters [4];
    int      winner;
    int      first_winner;
    longint  serial [PORTS];

    start_run();
    record_faults = 1'b1;
    for (int n = 0; n < PORTS; n++)
      dropped_total[n] = 0;
    hold_irq(1'b0, "with an empty log");
    reg_write(REG_CTRL, 32'h1);

    // eight ports fault in one cycle
    fault_events = {};
    fault_burst(8'hFF, 1);
    wait_irq(1'b1, "after a fault with irq_enable set");
    drain_log(records);
    if (records.size() != 1)
      fail($sformatf("eight faults in one cycle left %0d records, expected 1", records.size()));
    check_log_phase("eight ports, one cycle", -1, records, first_winner, dropped_total);
    wait_irq(1'b0, "after the log emptied");

    reg_write(REG_CTRL, 32'h0);
    fault_burst(8'hFF, 1);
    hold_irq(1'b0, "with irq_enable clear");
    reg_write(REG_CTRL, 32'h1);
    wait_irq(1'b1, "once irq_enable was set");
    drain_log(records);
    check_log_phase("eight ports again", first_winner, records, winner, dropped_total);
    if (winner >= 0 && winner != (first_winner + 1) % PORTS)
      fail($sformatf("second burst won by port %0d after port %0d", winner, first_winner));
    wait_irq(1'b0, "after the log emptied");

    // two ports, then eight ports, fault for 40 cycles
    fault_burst(8'b0010_0100, 40);
    drain_log(records);
    if (records.size() != LOG_DEPTH)
      fail($sformatf("log holds %0d records after 80 faults", records.size()));
    check_log_phase("two ports for 40 cycles", winner, records, winner, dropped_total);
    fault_burst(8'hFF, 40);
    drain_log(records);
    check_log_phase("eight ports for 40 cycles", winner, records, winner, dropped_total);

    // permission faults, so every port logs code 2 as well as code 1
    insert(make_segment(34'h0, MAX_LENGTH, 36'h0, 1'b0, 1'b0), RESULT_OK);
    fault_burst(8'hFF, 10);
    drain_log(records);
    if (records.size() != 10)
      fail($sformatf("log holds %0d records after 10 cycles of permission faults", records.size()));
    foreach (records[i])
      if (records[i].code != CODE_PERM)
        fail($sformatf("permission fault of port %0d logged with code %0d", records[i].port, records[i].code));
    check_log_phase("permission faults", winner, records, winner, dropped_total);
    delete(34'h0, RESULT_OK);

    for (int n = 0; n < PORTS; n++) begin
      snapshot(n, counters);
      if (counters[1] != count_faults[n])
        fail($sformatf("port %0d CNT_FAULTS %0d, expected %0d", n, counters[1], count_faults[n]));
      if (counters[3] != dropped_total[n])
        fail($sformatf("port %0d CNT_DROPPED %0d, expected %0d", n, counters[3], dropped_total[n]));
      if (counters[0] != count_lookups[n])
        fail($sformatf("port %0d CNT_LOOKUPS %0d, expected %0d", n, counters[0], count_lookups[n]));
      if (counters[2] != count_stalls[n])
        fail($sformatf("port %0d CNT_STALLS %0d, expected %0d", n, counters[2], count_stalls[n]));
    end

    // pops against a push in every cycle, with the log full
    port_budget[3] = -1;
    port_mode[3] = MODE_UNIQUE;
    wait_clk(60);
    for (int i = 0; i < 8; i++) begin
      pop_record(record);
      if (!record.valid || record.port != 3)
        fail("pop while port 3 faults found no record of port 3");
      records.push_back(record);
    end
    set_traffic(MODE_IDLE);
    wait_clk(LATENCY + 8);
    fault_events = {};
    drain_log(records);
    if (records.size() != LOG_DEPTH)
      fail($sformatf("log holds %0d records after pops against pushes, expected 16", records.size()));
    for (int i = 1; i < records.size(); i++)
      if (records[i].addr[42:12] <= records[i - 1].addr[42:12])
        fail("records of one port popped out of order");
    wait_irq(1'b0, "after the log emptied");
    check_counters(1'b1);
  endtask

  // Core reset alone: mid-traffic, then across a command transfer (mid-update is in the workload)
  task automatic test_reset_core();
    status_t  status;
    int       core_reset_reads;

    start_run();
    set_traffic(MODE_RANDOM);
    fill_table(6, 1'b0);

    // mid-traffic, no command
    wait_clk(37);
    #(0.31);
    fork
      core_reset_pulse();
    join_none
    wait (rst_n === 1'b0);
    core_reset_reads = 0;
    while (rst_n !== 1'b1 || ports_opening) begin
      read_status(status);
      if (status.valid && status.core_reset)
        core_reset_reads++;
    end
    if (core_reset_reads == 0)
      fail("STATUS.core_reset never seen during core reset");
    check_after_core_reset();
    insert(make_segment(34'h5000, 35'h10, 36'h77, 1'b1, 1'b1), RESULT_OK);
    probe(34'h5008, 12'h1, 1'b0);
    drain_probes();

    sweep_resets(1'b1, 1'b0, 12);
    sweep_cycles(1'b1, 1'b0, 12);
    set_traffic(MODE_IDLE);
    drain_ports();
  endtask

  // Pulse the chosen resets at successive offsets from the start of a CMD write
  bit pulse_done;

  task automatic sweep_resets(bit core, bit apb, int steps);
    for (int step = 0; step < steps; step++)
      insert_across_reset(core, apb, step, -1, 1'b1);
  endtask

  // Start a CMD write with a reset pulse after the delay, then access in the first cycle after it
  longint capture_at_fall_ps;

  task automatic write_across_reset(input bit core, input bit apb, input real delay, input logic [31:0] value,
                                    output bit accepted);
    logic [31:0] data;
    bit          slverr;
    bit          ended;

    pulse_done = 1'b0;
    fork
      begin
        #(delay);
        capture_at_fall_ps = loop_capture_ps;
        if (core && apb)
          both_reset_pulse();
        else if (core)
          core_reset_pulse();
        else
          apb_reset_pulse();
        pulse_done = 1'b1;
      end
    join_none
    apb_access(1'b1, REG_CMD, value, 1'b0, data, slverr, ended);
    accepted = ended && !slverr;
    command_time = apb_end_time;
    wait (pulse_done);

    // first cycle after the reset ends
    apb_access(1'b0, REG_ID, 32'h0, 1'b1, data, slverr, ended);
    if (!ended || slverr || data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after reset: ended %0d error %0d data %h", ended, slverr, data));
  endtask

  function automatic segment_t across_segment(int step);
    return make_segment(34'h4_0000 + 34'(step) * 34'h100, 35'h20, 36'h1000 + 36'(step), 1'b1, 1'b1);
  endfunction

  // One insert across a reset, at an offset drawn from the step or aimed at a cycle of the command transfer
  task automatic insert_across_reset(bit core, bit apb, int step, int index, bit more);
    segment_t segment;
    status_t  status;
    bit       accepted;
    bit       seq;
    bit       finished;
    int       count_before;

    count_before = table_count[table_now];
    segment = across_segment(step);
    write_segment(segment);
    wait_command_port(status);
    seq = !status.seq;
    begin_command();
    table_insert(segment);
    if (index < 0)
      write_across_reset(core, apb, real'(step) * 0.83 * pclk_period + 0.13 * real'(step % 7), 32'(OP_INSERT),
                         accepted);
    else
      write_in_cycle(core, apb, index, 1'b0, 32'(OP_INSERT), accepted, finished);

    if (core && !apb && accepted) begin
      wait_command_end(seq, status);
      if (status.result != RESULT_OK && status.result != RESULT_ABORTED)
        fail($sformatf("insert pending through a core reset ended with result %0d", status.result));
    end

    // After a core reset the next insert's fields go in while the table clears.
    // After presetn alone STATUS is read at once, as a stale count must show.
    segment.bound = segment.bound + 34'h10;
    if (core) begin
      write_segment(segment);
      check_after_core_reset();
    end else begin
      wait_command_port(status);
      if (status.count == count_before + 1) begin
        table_commit();
      end else begin
        table_abandon();
        if (status.count != count_before)
          fail($sformatf("count %0d after an APB reset during an insert into %0d", status.count, count_before));
      end
    end

    // the next command is not confused with the last one, and the next step's fields follow it
    if (more) begin
      prefetch_segment = across_segment(step + 1);
      prefetch_valid = 1'b1;
    end
    insert(segment, insert_result(segment));
    probe(segment.bound, 12'h3, 1'b0);
    drain_probes();
  endtask

  // STATUS LOOP
  // The bench runs the status handshake from the two reset pins exactly as the
  // crossing does, so that a reset can be aimed at a cycle of a status return.
  logic [1:0]  loop_rst_n;
  logic [47:0] loop_history;
  logic        loop_core_reset;
  logic [1:0]  loop_taken_seen;
  logic        loop_offer;
  logic [1:0]  loop_presetn;
  logic        loop_apb_reset;
  logic [1:0]  loop_offer_seen;
  logic        loop_taken;
  longint      loop_capture_ps;         // last pclk edge that took the bundle
  longint      loop_period_ps;          // from the capture before it
  realtime     loop_now;

  always @(posedge clk) begin
    loop_rst_n <= {loop_rst_n[0], rst_n};
    loop_history <= {loop_history[46:0], loop_rst_n[1]};
    loop_core_reset <= !(&loop_history[47:32]);
    loop_taken_seen <= {loop_taken_seen[0], loop_taken};
    loop_offer <= !loop_core_reset && !loop_taken_seen[1];
  end

  always @(posedge pclk) begin
    loop_presetn <= {loop_presetn[0], presetn};
    loop_apb_reset <= !loop_presetn[1];
    loop_offer_seen <= {loop_offer_seen[0], loop_offer};
    loop_taken <= !loop_apb_reset && loop_offer_seen[1];
    if (loop_offer_seen[1] === 1'b1 && loop_taken === 1'b0) begin
      loop_now = $realtime;
      loop_period_ps = longint'(loop_now * 1000.0) - loop_capture_ps;
      loop_capture_ps = longint'(loop_now * 1000.0);
    end
  end

  // TRANSFER CYCLES
  // Edges are counted from the RTL: the request through two clk flops and the
  // accepting edge, start and settling, the acknowledge through two pclk flops,
  // then the same for the release, and for a pop or a snapshot the status
  // bundle that carries its end (load, two pclk flops and the capture, the
  // taken level back through two clk flops, and the release of both levels).
  localparam int CYCLES_COMMAND = 15;
  localparam int CYCLES_RETURN  = 29;

  function automatic longint clk_edge_after(longint after_ps, int count);
    longint half;
    longint first;
    half = longint'(clk_period * 500.0);
    first = after_ps < half ? half : half + ((after_ps - half) / (2 * half) + 1) * 2 * half;
    return first + longint'(count - 1) * 2 * half;
  endfunction

  function automatic longint pclk_edge_after(longint after_ps, int count);
    longint period;
    longint first;
    period = 2 * longint'(pclk_period * 500.0);
    first = after_ps < 370 ? 370 : 370 + ((after_ps - 370) / period + 1) * period;
    return first + longint'(count - 1) * period;
  endfunction

  // Bounds of one cycle of the transfer that a CMD write taken at request_ps starts
  function automatic void transfer_cycle(input int index, input longint request_ps, output longint low_ps,
                                         output longint high_ps, output longint capture_ps,
                                         output longint finish_ps, output string name);
    longint period;
    longint clk_ps;
    longint edges [16];
    longint loop_edges [14];
    string  labels [16];
    string  loop_labels [14];

    period = 2 * longint'(pclk_period * 500.0);
    clk_ps = 2 * longint'(clk_period * 500.0);

    // command and acknowledge
    edges[0] = request_ps - period;
    edges[1] = request_ps;
    for (int k = 1; k <= 5; k++)
      edges[k + 1] = clk_edge_after(request_ps, k);
    for (int k = 1; k <= 3; k++)
      edges[k + 6] = request_ps + longint'(k) * period;
    for (int k = 1; k <= 3; k++)
      edges[k + 9] = clk_edge_after(request_ps + 3 * period, k);
    for (int k = 4; k <= 6; k++)
      edges[k + 9] = request_ps + longint'(k) * period;
    labels = '{"A-1", "A0", "C1", "C2", "C3", "C4", "C5", "A1", "A2", "A3", "R1", "R2", "R3", "A4", "A5", "A6"};

    // the first bundle loaded after the settling cycle ends
    capture_ps = loop_capture_ps;
    while (clk_edge_after(capture_ps - 3 * period, 3) < clk_edge_after(request_ps, 6))
      capture_ps += 6 * period;
    loop_edges[1] = clk_edge_after(capture_ps - 3 * period, 3);
    loop_edges[0] = loop_edges[1] - clk_ps;
    loop_edges[2] = capture_ps - 2 * period;
    loop_edges[3] = capture_ps - period;
    loop_edges[4] = capture_ps;
    for (int k = 1; k <= 3; k++)
      loop_edges[k + 4] = clk_edge_after(capture_ps, k);
    for (int k = 1; k <= 3; k++)
      loop_edges[k + 7] = capture_ps + longint'(k) * period;
    for (int k = 1; k <= 3; k++)
      loop_edges[k + 10] = clk_edge_after(capture_ps + 3 * period, k);
    loop_labels = '{"D-1", "D0", "B1", "B2", "B3", "D1", "D2", "D3", "B4", "B5", "B6", "D4", "D5", "D6"};
    finish_ps = request_ps + 7 * period > capture_ps + period ? request_ps + 7 * period : capture_ps + period;

    if (index < CYCLES_COMMAND) begin
      low_ps = edges[index];
      high_ps = edges[index + 1];
      name = {labels[index], "..", labels[index + 1]};
    end else if (index < CYCLES_RETURN - 1) begin
      low_ps = loop_edges[index - CYCLES_COMMAND];
      high_ps = loop_edges[index - CYCLES_COMMAND + 1];
      name = {loop_labels[index - CYCLES_COMMAND], "..", loop_labels[index - CYCLES_COMMAND + 1]};
    end else begin
      low_ps = finish_ps - period;
      high_ps = finish_ps;
      name = "F-1..F";
    end
  endfunction

  // Start a CMD write at the next pclk edge that lets a reset fall inside the cycle
  task automatic write_in_cycle(input bit core, input bit apb, input int index, input bit with_return,
                                input logic [31:0] value, output bit accepted, output bit finished);
    longint request_ps;
    longint low_ps;
    longint high_ps;
    longint capture_ps;
    longint finish_ps;
    longint fall_ps;
    longint flag_ps;
    string  name;
    string  outcome;
    int     waits;
    realtime now;

    // The write starts at the next falling pclk edge and is taken 2.5 periods later.
    // A cycle narrower than 20 ps, or a status loop not yet at its steady period,
    // moves the write on by one period.
    waits = 0;
    forever begin
      @(negedge pclk);
      now = $realtime;
      request_ps = longint'(now * 1000.0) + 5 * longint'(pclk_period * 500.0);
      transfer_cycle(index, request_ps, low_ps, high_ps, capture_ps, finish_ps, name);
      if (high_ps - low_ps >= 20 && (!with_return || loop_period_ps == 12 * longint'(pclk_period * 500.0)))
        break;
      waits++;
      if (waits > 20) begin
        fail($sformatf("no start found for transfer cycle %0d", index));
        break;
      end
    end
    fall_ps = (low_ps + high_ps) / 2;

    // A core reset ends a pending command from the third pclk edge after its flag rises
    flag_ps = clk_edge_after(fall_ps, 3);
    finished = finish_ps <= pclk_edge_after(flag_ps, 2);
    outcome = with_return && core && !apb && finished ? ", ends first" : "";
    $display("RESET %0s cycle %0d (%0s) of %0s at %0.3f ns from A0%0s",
             core && apb ? "rst_n+presetn" : core ? "rst_n" : "presetn", index, name,
             value[2:0] == OP_POP ? "pop" : value[2:0] == OP_SNAPSHOT ? "snapshot" : "insert",
             real'(fall_ps - request_ps) / 1000.0, outcome);

    now = $realtime;
    write_across_reset(core, apb, real'(fall_ps) / 1000.0 - now, value, accepted);
    if (accepted && longint'(command_time * 1000.0) != request_ps + 2 * longint'(pclk_period * 500.0))
      fail($sformatf("CMD write for cycle %0d ended at %0.3f ns, not one period after the planned edge", index, command_time));
    if (with_return && (capture_ps - capture_at_fall_ps) % (12 * longint'(pclk_period * 500.0)) != 0)
      fail($sformatf("status loop off its planned phase when the reset of cycle %0d fell", index));
  endtask

  // POPS AND SNAPSHOTS ACROSS RESETS
  // The ports stay idle but for single requests on port 0, so the log holds
  // exactly the faults that the bench records, in order.
  int log_taken;                        // recorded faults already popped

  task automatic load_log(int records);
    int tries;
    tries = 0;
    while (fault_events.size() - log_taken < records) begin
      port_shots[0]++;
      wait_clk(LATENCY + 6);
      tries++;
      if (tries > 8) begin
        fail("port 0 requests did not fault");
        break;
      end
    end
  endtask

  function automatic bit record_is(record_t record, fault_event_t events [$], int event_index);
    fault_event_t expected;
    if (event_index >= events.size())
      return !record.valid;
    expected = events[event_index];
    return record.valid && record.port == expected.port && record.addr == expected.addr
           && record.write == expected.write && record.code == expected.code
           && record.level == events.size() - event_index - 1;
  endfunction

  task automatic pop_across_reset(bit core, bit apb, int index);
    record_t      record;
    record_t      records [$];
    fault_event_t recorded [$];
    status_t      status;
    bit           accepted;
    bit           seq;
    bit           finished;
    int           first;

    load_log(2);
    first = log_taken;
    recorded = fault_events;
    wait_command_port(status);
    seq = !status.seq;
    write_in_cycle(core, apb, index, 1'b1, 32'(OP_POP), accepted, finished);

    // A pop that ended before the core reset keeps its record; one still pending ends as ABORTED
    if (core && !apb && accepted) begin
      if (finished) begin
        read_status(status);
        if (status.result == RESULT_ABORTED)
          fail($sformatf("pop that ended before the core reset of cycle %0d reads ABORTED", index));
        read_record(record);
        if (!record_is(record, recorded, first))
          fail($sformatf("pop that ended before the core reset of cycle %0d shows port %0d addr %h level %0d",
                         index, record.port, record.addr, record.level));
      end else begin
        wait_command_end(seq, status);
        if (status.result != RESULT_ABORTED)
          fail($sformatf("pop pending at the core reset of cycle %0d ended with result %0d", index, status.result));
      end
    end
    if (apb)
      expect_read(REG_FLT_INFO, 32'h0, "FLT_INFO after APB reset");

    // the next pop takes the oldest record left
    if (core) begin
      check_after_core_reset();
      log_taken = 0;
      load_log(1);
      first = 0;
    end else begin
      wait_command_port(status);
    end
    pop_record(record);
    if (record_is(record, fault_events, first)) begin
      log_taken = first + 1;
    end else if (!core && record_is(record, fault_events, first + 1)) begin
      log_taken = first + 2;
    end else begin
      fail($sformatf("pop after the reset of cycle %0d shows valid %0d port %0d addr %h level %0d", index,
                     record.valid, record.port, record.addr, record.level));
      drain_log(records);
      log_taken = fault_events.size();
    end
  endtask

  task automatic snapshot_across_reset(bit core, bit apb, int index);
    status_t     status;
    bit          accepted;
    bit          seq;
    bit          finished;
    longint      expected [3];
    longint      counters [4];
    logic [31:0] data;

    port_shots[0]++;
    wait_clk(LATENCY + 6);
    expected = '{count_lookups[0], count_faults[0], count_stalls[0]};
    wait_command_port(status);
    seq = !status.seq;
    write_in_cycle(core, apb, index, 1'b1, 32'(OP_SNAPSHOT), accepted, finished);

    // A snapshot that ended before the core reset keeps its counts
    if (core && !apb && accepted) begin
      if (finished) begin
        read_status(status);
        if (status.result == RESULT_ABORTED)
          fail($sformatf("snapshot that ended before the core reset of cycle %0d reads ABORTED", index));
        for (int i = 0; i < 3; i++) begin
          reg_read(REG_CNT_LOOKUPS + 8'(4 * i), data);
          if (data != 32'(expected[i]))
            fail($sformatf("snapshot that ended before the core reset of cycle %0d: counter %0d reads %0d, expected %0d",
                           index, i, data, expected[i]));
        end
      end else begin
        wait_command_end(seq, status);
        if (status.result != RESULT_ABORTED)
          fail($sformatf("snapshot pending at the core reset of cycle %0d ended with result %0d", index, status.result));
      end
    end
    if (apb)
      expect_read(REG_CNT_LOOKUPS, 32'h0, "CNT_LOOKUPS after APB reset");

    // the next snapshot shows the counts of its own cycle
    if (core) begin
      check_after_core_reset();
      port_shots[0]++;
      wait_clk(LATENCY + 6);
    end else begin
      wait_command_port(status);
    end
    snapshot(0, counters);
    if (counters[0] != count_lookups[0] || counters[1] != count_faults[0] || counters[3] > counters[1]
        || (stalls_known && counters[2] != count_stalls[0]))
      fail($sformatf("snapshot after the reset of cycle %0d: %0d lookups %0d faults %0d stalls %0d dropped, expected %0d %0d %0d",
                     index, counters[0], counters[1], counters[2], counters[3], count_lookups[0], count_faults[0],
                     count_stalls[0]));
  endtask

  // A reset in each cycle of the command transfer (inserts), then of a pop and of a snapshot
  task automatic sweep_cycles(bit core, bit apb, int first_step);
    record_t records [$];

    for (int index = 0; index < CYCLES_COMMAND; index++)
      insert_across_reset(core, apb, first_step + index, index, index + 1 < CYCLES_COMMAND);

    set_traffic(MODE_IDLE);
    drain_ports();
    drain_log(records);
    record_faults = 1'b1;
    fault_events = {};
    log_taken = 0;
    for (int index = 0; index < CYCLES_RETURN; index++)
      pop_across_reset(core, apb, index);
    record_faults = 1'b0;

    for (int n = 1; n < PORTS; n++)
      port_mode[n] = MODE_RANDOM;
    for (int index = 0; index < CYCLES_RETURN; index++)
      snapshot_across_reset(core, apb, index);
  endtask

  task automatic test_reset_apb();
    status_t     status;
    logic [31:0] data;
    bit          slverr;
    bit          ended;
    longint      kept [4];
    longint      later [4];
    record_t     record;
    int          resets_before;
    int          records_left;

    start_run();
    set_traffic(MODE_RANDOM);
    fill_table(6, 1'b0);
    reg_write(REG_CTRL, 32'h1);

    // counters, fault log and table are kept, and the loaded windows read 0
    set_traffic(MODE_IDLE);
    drain_ports();
    snapshot(2, kept);
    pop_record(record);
    records_left = record.valid ? record.level : 0;
    set_traffic(MODE_RANDOM);
    stalls_in_window = 0;
    rate_window = 1'b1;
    resets_before = apb_resets;
    apb_pulse_done = 1'b0;
    fork
      begin
        wait_clk(23);
        #(0.27);
        apb_reset_pulse();
        apb_pulse_done = 1'b1;
      end
    join_none
    for (int i = 0; apb_resets == resets_before; i++)
      apb_access(1'b1, REG_BOUND_LO, 32'h1111_0000 + i, 1'b0, data, slverr, ended);
    wait (presetn === 1'b1);
    apb_access(1'b1, REG_BOUND_LO, 32'hA5A5_0001, 1'b1, data, slverr, ended);
    if (!ended || slverr)
      fail("write in the first cycle after APB reset did not complete");
    wait (apb_pulse_done);
    expect_read(REG_BOUND_LO, 32'hA5A5_0001, "write in the first cycle after APB reset");
    rate_window = 1'b0;
    if (stalls_in_window != 0)
      fail($sformatf("ports stalled %0d times across an APB reset", stalls_in_window));
    field_shadow[0] = 32'hA5A5_0001;
    expect_read(REG_CTRL, 32'h0, "CTRL after APB reset");
    expect_read(8'h18, 32'h0, "LENGTH_LO after APB reset");
    expect_read(REG_FLT_INFO, 32'h0, "FLT_INFO after APB reset");
    expect_read(REG_FLT_ADDR_LO, 32'h0, "FLT_ADDR_LO after APB reset");
    expect_read(REG_FLT_ADDR_HI, 32'h0, "FLT_ADDR_HI after APB reset");
    expect_read(REG_CNT_LOOKUPS, 32'h0, "CNT_LOOKUPS after APB reset");
    expect_read(REG_CNT_FAULTS, 32'h0, "CNT_FAULTS after APB reset");
    expect_read(REG_CNT_STALLS, 32'h0, "CNT_STALLS after APB reset");
    expect_read(REG_CNT_DROPPED, 32'h0, "CNT_DROPPED after APB reset");
    wait_command_port(status);
    if (status.count != table_count[table_now])
      fail($sformatf("count %0d after APB reset, table holds %0d", status.count, table_count[table_now]));
    set_traffic(MODE_IDLE);
    drain_ports();
    snapshot(2, later);
    if (later[0] != count_lookups[2] || later[1] != count_faults[2] || later[0] < kept[0])
      fail($sformatf("counters not kept through APB reset: lookups %0d then %0d, expected %0d",
                     kept[0], later[0], count_lookups[2]));
    if (records_left > 0) begin
      pop_record(record);
      if (!record.valid)
        fail("fault log lost its records in an APB reset");
    end
    set_traffic(MODE_RANDOM);

    sweep_resets(1'b0, 1'b1, 12);
    sweep_cycles(1'b0, 1'b1, 12);
    set_traffic(MODE_IDLE);
    drain_ports();
  endtask

  // Both resets together, from the design's random start state
  task automatic test_reset_both();
    segment_t segment;
    status_t  status;
    bit       accepted;
    bit       seq;
    logic [63:0] state;

    // the design runs from its start state with junk on the ports, unjudged
    state = seed_state(seed, 3);
    repeat (40) begin
      @(negedge clk);
      req_valid = 8'(next_random(state));
    end
    req_valid = '0;
    #(0.21);
    start_run();
    set_traffic(MODE_RANDOM);
    fill_table(100, 1'b0);

    // mid-update
    segment = make_segment(34'h10, 35'h8, 36'h99, 1'b1, 1'b0);
    write_segment(segment);
    begin_command();
    table_insert(segment);
    issue_command(32'(OP_INSERT), accepted, seq);
    wait_after_command(120.0 + 0.77);
    both_reset_pulse();
    check_after_core_reset();
    insert(make_segment(34'h7000, 35'h10, 36'h55, 1'b1, 1'b1), RESULT_OK);

    // mid-traffic, no command
    wait_clk(19);
    #(0.66);
    both_reset_pulse();
    check_after_core_reset();
    sweep_resets(1'b1, 1'b1, 6);
    sweep_cycles(1'b1, 1'b1, 6);
    set_traffic(MODE_IDLE);
    drain_ports();
  endtask

  // Each test runs in a process of its own, which keeps the simulator's code per process small
  int test_id = 0;
  bit test_done = 1'b0;

  initial begin
    wait (test_id == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 2);
    test_limits();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 3);
    test_fault_log();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 4);
    test_reset_core();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 5);
    test_reset_apb();
    test_done = 1'b1;
  end

  initial begin
    wait (test_id == 6);
    test_reset_both();
    test_done = 1'b1;
  end

  // MAIN
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    req_valid = '0;
    req_write = '0;
    for (int n = 0; n < PORTS; n++) begin
      req_addr[n] = '0;
      port_mode[n] = MODE_IDLE;
      port_budget[n] = 0;
      port_shots[n] = 0;
      port_serial[n] = 0;
      port_taken[n] = 1'b0;
      port_seen_after[n] = 1'b0;
      port_open[n] = 1'b0;
      count_lookups[n] = 0;
      count_faults[n] = 0;
      count_stalls[n] = 0;
      logged[n] = 0;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 7; i++)
      field_shadow[i] = '0;
    error_count = 0;
    first_error = "";
    edge_count = 0;
    pclk_edge_count = 0;
    last_clk_edge = 0;
    last_pclk_edge = 0;
    judge_ports = 1'b0;
    judge_resets = 1'b0;
    judge_edges = 1'b0;
    record_faults = 1'b0;
    pulse_done = 1'b0;
    test_done = 1'b0;
    worst_latency = 0;
    stalls_known = 1'b1;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    ports_opening = 1'b0;
    open_edges = 0;
    core_resets = 0;
    apb_resets = 0;
    rate_window = 1'b0;
    update_window = 1'b0;
    rate_offered = 0;
    rate_accepted = 0;
    stalls_in_window = 0;
    worst_update_rate = 100;
    worst_update_cycles = 0;
    table_now = 0;
    update_open = 1'b0;
    table_count[0] = 0;
    table_count[1] = 0;
    apb_end_time = 0;
    status_time = 0;
    command_time = 0;

    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int n = 0; n < PORTS; n++)
      port_random[n] = seed_state(seed, 100 + n);

    #(0.1);
    // The core reset minimum: the close, the drain of LATENCY cycles and the pulses
    // (9 + LATENCY clk cycles), and the 40 ns of four pclk periods counted in clk cycles
    core_reset_ns = real'(9 + LATENCY + int'($ceil(40.0 / clk_period - 1.0e-6))) * clk_period;
    if (core_reset_ns < 4.0 * pclk_period)
      core_reset_ns = 4.0 * pclk_period;
    apb_reset_ns = 4.0 * pclk_period;
    $display("RESET lengths: rst_n %0.3f ns (%0d clk cycles), presetn %0.3f ns, depth %0d, latency %0d",
             core_reset_ns, int'(core_reset_ns / clk_period), apb_reset_ns, DEPTH, LATENCY);

    fork
      begin
        #(3_000_000.0 * clk_period);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":   test_id = 1;
      "limits":     test_id = 2;
      "fault_log":  test_id = 3;
      "reset_core": test_id = 4;
      "reset_apb":  test_id = 5;
      "reset_both": test_id = 6;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    wait (test_done);
    wait_clk(LATENCY + 4);
    if (pending_total() != 0)
      fail("requests left unanswered at the end");
    finish_run();
  end

endmodule
