`timescale 1ns/1ps

module atu_lookup_tb;

  `include "atu_tb_model.svh"

  // SLOT PROTOCOL
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_SEARCH = 3'd1;
  localparam logic [2:0] OP_MOVE   = 3'd2;
  localparam logic [2:0] OP_CLEAR  = 3'd3;
  localparam logic [2:0] OP_LOAD   = 3'd4;

  // The read-ahead is the smallest even count of moves whose writing slot takes
  // the bound after the reading slot has loaded the entry at E(LATENCY-1).
  localparam int READ_AHEAD    = 2 * ((LATENCY + 4) / 4);   // 8 or 10
  localparam int MOVE_TAGS     = READ_AHEAD + 1;            // moves use these tags in turn
  localparam int NEW_TAG       = READ_AHEAD + 1;            // the new segment of an insert
  localparam int INGRESS_DELAY = 2;                         // input register to ingress register
  localparam int SEARCH_DELAY  = INGRESS_DELAY + LATENCY;   // input register to upd_rank_valid
  localparam int RESET_EDGES   = 2;      // rst_n register, then the output registers
  localparam int HISTORY       = 64;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        req_valid;
  logic        req_ready;
  logic [45:0] req_addr;
  logic        req_write;
  logic        rsp_valid;
  logic [47:0] rsp_addr;
  logic        rsp_fault;
  logic [1:0]  rsp_code;
  logic [2:0]  upd_op;
  logic        upd_wen;
  logic        upd_ren;
  logic [LEVELS-1:0] upd_dst;
  logic [LEVELS-1:0] upd_src;
  logic [3:0]  upd_wtag;
  logic [3:0]  upd_rtag;
  logic [35:0] upd_data;
  logic        upd_open;
  logic [LEVELS-1:0] upd_rank;
  logic        upd_found;
  logic        upd_rank_valid;
  logic        flt_valid;
  logic [45:0] flt_addr;
  logic        flt_write;
  logic [1:0]  flt_code;
  logic        evt_accept;
  logic        evt_respond;
  logic        evt_fault;
  logic        evt_stall;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  atu_lookup dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .rsp_valid      (rsp_valid),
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

  // CLOCK
  real clk_period;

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

  // POSITIONAL MODEL
  // The model holds the table by position, as the partition does, and applies each
  // slot at the edge where it enters the ingress register, so every request has
  // exactly one expected answer.
  typedef struct packed {
    segment_t segment;
    logic     valid;
  } entry_t;

  localparam entry_t EMPTY_ENTRY = '{segment: '{bound: EMPTY_BOUND, default: '0}, valid: 1'b0};

  entry_t position [0:DEPTH];
  entry_t buffer [0:15];
  int     count;                         // segments at positions 1 to count

  function automatic int tree_rank(logic [33:0] key);
    int          prefix;
    int          node;
    logic [33:0] bound;
    prefix = 0;
    for (int level = 1; level <= LEVELS; level++) begin
      node = prefix * (1 << (LEVELS + 1 - level)) + (1 << (LEVELS - level));
      bound = position[node].segment.bound;
      prefix = 2 * prefix + ((bound != EMPTY_BOUND && key >= bound) ? 1 : 0);
    end
    return prefix;
  endfunction

  function automatic response_t model_lookup(logic [45:0] addr, logic write);
    int rank;
    rank = tree_rank(addr[45:12]);
    if (rank == 0 || !position[rank].valid)
      return translate('0, 1'b0, addr, write);
    return translate(position[rank].segment, 1'b1, addr, write);
  endfunction

  // BEATS
  typedef struct packed {
    logic [2:0]  op;
    logic        wen;
    logic        ren;
    logic [LEVELS-1:0] dst;
    logic [LEVELS-1:0] src;
    logic [3:0]  wtag;
    logic [3:0]  rtag;
    logic [35:0] data;
  } beat_t;

  typedef struct {
    longint edge_at;
    beat_t  beat;
  } timed_beat_t;

  typedef struct {
    longint      edge_at;
    int          rank;
    bit          found;
  } search_t;

  typedef struct {
    longint      accepted;
    logic [45:0] addr;
    logic        write;
    response_t   expected;
  } pending_t;

  beat_t       beats [$];
  beat_t       beat_on_bus;
  timed_beat_t ingress [$];
  search_t     searches [$];
  pending_t    pending [$];
  int          beats_since_slot;
  int          spacing;

  function automatic bit is_slot(beat_t beat);
    return beat.op == OP_SEARCH || beat.op == OP_MOVE || beat.op == OP_CLEAR;
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat = '0;
    return beat;
  endfunction

  // Slots keep the spacing while the ports are open; loads count toward the gap
  function automatic void push_beat(beat_t beat);
    if (is_slot(beat) && upd_open === 1'b1) begin
      while (beats_since_slot < spacing - 1) begin
        beats.push_back(idle_beat());
        beats_since_slot++;
      end
    end
    beats.push_back(beat);
    beats_since_slot = is_slot(beat) ? 0 : beats_since_slot + 1;
  endfunction

  function automatic void push_load_beat(int tag, segment_t segment, int part);
    beat_t beat;
    beat = '0;
    beat.op = OP_LOAD;
    beat.wtag = 4'(tag);
    beat.dst = LEVELS'(part);
    case (part)
      0: beat.data = 36'(segment.bound);
      1: beat.data = 36'(segment.length);
      default: begin
        beat.data = segment.target;
        beat.src = LEVELS'({segment.write, segment.read});
      end
    endcase
    push_beat(beat);
  endfunction

  function automatic void push_load(int tag, segment_t segment);
    for (int part = 0; part < 3; part++)
      push_load_beat(tag, segment, part);
  endfunction

  function automatic beat_t move_beat(bit wen, int dst, int wtag, bit ren, int src, int rtag);
    beat_t beat;
    beat = '0;
    beat.op = OP_MOVE;
    beat.wen = wen;
    beat.dst = LEVELS'(dst);
    beat.wtag = 4'(wtag);
    beat.ren = ren;
    beat.src = LEVELS'(src);
    beat.rtag = 4'(rtag);
    return beat;
  endfunction

  function automatic beat_t clear_beat(int dst);
    beat_t beat;
    beat = '0;
    beat.op = OP_CLEAR;
    beat.dst = LEVELS'(dst);
    return beat;
  endfunction

  function automatic beat_t search_beat(logic [33:0] key);
    beat_t beat;
    beat = '0;
    beat.op = OP_SEARCH;
    beat.data = 36'(key);
    return beat;
  endfunction

  // SAMPLING
  longint    edge_count;
  bit        judge = 1'b0;
  int        open_edges;
  int        closed_edges;
  bit        slot_taken [HISTORY];
  bit        accept_taken [HISTORY];
  bit        stall_taken [HISTORY];
  bit        stall_judged [HISTORY];
  int        low_edges;                  // consecutive edges with rst_n low
  int        reset_age;                  // edges since rst_n was last low
  bit        last_rsp_valid;
  logic [45:0] last_rsp_req_addr;
  logic      last_rsp_req_write;
  logic      last_rsp_fault;
  logic [1:0] last_rsp_code;
  bit        req_taken;
  int        worst_latency;
  longint    accepted_total;
  longint    stalled_total;
  longint    slots_total;

  function automatic void apply_slot(beat_t beat, longint edge_at);
    entry_t read_value;
    case (beat.op)
      OP_MOVE: begin
        if (beat.ren)
          read_value = position[beat.src];
        if (beat.wen)
          position[beat.dst] = buffer[beat.wtag];
        if (beat.ren)
          buffer[beat.rtag] = read_value;
      end
      OP_CLEAR: position[beat.dst] = EMPTY_ENTRY;
      OP_SEARCH: begin
        search_t search;
        search.edge_at = edge_at - INGRESS_DELAY + SEARCH_DELAY + 1;
        search.rank = tree_rank(beat.data[33:0]);
        search.found = search.rank != 0 && position[search.rank].segment.bound == beat.data[33:0];
        searches.push_back(search);
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_load(beat_t beat);
    case (beat.dst[1:0])
      2'd0: buffer[beat.wtag].segment.bound = beat.data[33:0];
      2'd1: buffer[beat.wtag].segment.length = beat.data[34:0];
      default: begin
        buffer[beat.wtag].segment.target = beat.data;
        buffer[beat.wtag].segment.read = beat.src[0];
        buffer[beat.wtag].segment.write = beat.src[1];
      end
    endcase
    buffer[beat.wtag].valid = 1'b1;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    sample();
  end

  function automatic void sample();
    pending_t  entry;
    response_t got;
    bit        ready;
    bit        expect_ready;
    bit        stall;
    int        latency;
    int        index;
    logic [45:0] response_addr;
    logic      response_write;

    index = int'(edge_count % HISTORY);
    response_addr = '0;
    response_write = 1'b0;

    // A reset drops every request, search and slot in flight
    if (rst_n === 1'b1) begin
      low_edges = 0;
      if (reset_age < HISTORY)
        reset_age++;
    end else begin
      low_edges++;
      reset_age = 0;
      pending = {};
      searches = {};
      ingress = {};
    end

    // slots entering the ingress register at this edge
    while (ingress.size() > 0 && ingress[0].edge_at <= edge_count) begin
      timed_beat_t timed;
      timed = ingress[0];
      ingress.delete(0);
      apply_slot(timed.beat, timed.edge_at);
    end

    if (judge && low_edges > RESET_EDGES)
      check_quiet();

    if (judge && low_edges == 0) begin
      // response
      if (rsp_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("response with no request outstanding");
        end else begin
          entry = pending[0];
          pending.delete(0);
          latency = int'(edge_count - 1 - entry.accepted);
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency != LATENCY)
            fail($sformatf("response after %0d cycles", latency));
          got.fault = rsp_fault;
          got.code = rsp_code;
          got.addr = rsp_addr;
          if (got !== entry.expected)
            fail($sformatf("addr %h write %0d accepted at edge %0d: got fault %0d code %0d addr %h, expected %0d/%0d/%h",
                           entry.addr, entry.write, entry.accepted, got.fault, got.code, got.addr,
                           entry.expected.fault, entry.expected.code, entry.expected.addr));
          response_addr = entry.addr;
          response_write = entry.write;
        end
      end else if (rsp_valid !== 1'b0) begin
        fail("rsp_valid unknown");
      end else if (rsp_fault !== 1'b0 || rsp_code !== CODE_NONE) begin
        fail($sformatf("rsp_fault %b rsp_code %b without a response", rsp_fault, rsp_code));
      end
      if (pending.size() > 0 && pending[0].accepted + LATENCY < edge_count - 1) begin
        fail($sformatf("request accepted at edge %0d never answered", pending[0].accepted));
        pending.delete(0);
      end

      // event pulses, one cycle behind what they describe
      if (evt_accept !== accept_taken[(index + HISTORY - 2) % HISTORY])
        fail($sformatf("evt_accept %b, expected %b", evt_accept, accept_taken[(index + HISTORY - 2) % HISTORY]));
      if (stall_judged[(index + HISTORY - 2) % HISTORY] && evt_stall !== stall_taken[(index + HISTORY - 2) % HISTORY])
        fail($sformatf("evt_stall %b, expected %b", evt_stall, stall_taken[(index + HISTORY - 2) % HISTORY]));
      if (evt_respond !== last_rsp_valid)
        fail($sformatf("evt_respond %b, expected %b", evt_respond, last_rsp_valid));
      if (evt_fault !== (last_rsp_valid && last_rsp_fault))
        fail($sformatf("evt_fault %b, expected %b", evt_fault, last_rsp_valid && last_rsp_fault));
      if (flt_valid !== (last_rsp_valid && last_rsp_fault)) begin
        fail($sformatf("flt_valid %b, expected %b", flt_valid, last_rsp_valid && last_rsp_fault));
      end else if (flt_valid === 1'b1) begin
        if (flt_addr !== last_rsp_req_addr || flt_write !== last_rsp_req_write || flt_code !== last_rsp_code)
          fail($sformatf("fault record %h/%b/%0d, expected %h/%b/%0d", flt_addr, flt_write, flt_code,
                         last_rsp_req_addr, last_rsp_req_write, last_rsp_code));
      end

      // search results
      if (upd_rank_valid === 1'b1) begin
        if (searches.size() == 0 || searches[0].edge_at != edge_count) begin
          fail("upd_rank_valid with no search due");
        end else begin
          search_t search;
          search = searches[0];
          searches.delete(0);
          if (upd_rank !== LEVELS'(search.rank) || upd_found !== search.found)
            fail($sformatf("search gave rank %0d found %b, expected %0d %b", upd_rank, upd_found, search.rank, search.found));
        end
      end else if (upd_rank_valid !== 1'b0) begin
        fail("upd_rank_valid unknown");
      end
      if (searches.size() > 0 && searches[0].edge_at < edge_count) begin
        fail("search result missing or late");
        searches.delete(0);
      end
    end
    last_rsp_valid = rsp_valid === 1'b1;
    last_rsp_fault = rsp_fault === 1'b1;
    last_rsp_code = rsp_code;
    last_rsp_req_addr = response_addr;
    last_rsp_req_write = response_write;

    // ready follows the slots
    ready = req_ready === 1'b1;
    if (upd_open === 1'b1 && rst_n === 1'b1) begin
      open_edges++;
      closed_edges = 0;
    end else begin
      closed_edges++;
      open_edges = 0;
    end
    expect_ready = !slot_taken[(index + HISTORY - INGRESS_DELAY) % HISTORY];
    if (judge && open_edges > 4 && req_ready !== expect_ready)
      fail($sformatf("req_ready %b, expected %b from the slot schedule", req_ready, expect_ready));
    if (judge && closed_edges > 4 && req_ready !== 1'b0)
      fail("req_ready high while upd_open is 0");

    // request
    stall = 1'b0;
    accept_taken[index] = 1'b0;
    if (rst_n === 1'b1 && req_valid && ready) begin
      req_taken = 1'b1;
      entry.accepted = edge_count;
      entry.addr = req_addr;
      entry.write = req_write;
      entry.expected = model_lookup(req_addr, req_write);
      if (judge)
        pending.push_back(entry);
      accept_taken[index] = 1'b1;
      accepted_total++;
    end else if (rst_n === 1'b1 && req_valid) begin
      stall = 1'b1;
      stalled_total++;
    end
    stall_taken[index] = stall;
    // The first edge after a reset sees the ready register still in reset
    stall_judged[index] = reset_age > 1;
    if (!judge) begin
      accept_taken[index] = 1'b0;
      stall_taken[index] = 1'b0;
    end

    // beat taken by the input register
    slot_taken[index] = is_slot(beat_on_bus) && rst_n === 1'b1;
    if (slot_taken[index]) begin
      ingress.push_back('{edge_count + INGRESS_DELAY, beat_on_bus});
      slots_total++;
    end
    if (beat_on_bus.op == OP_LOAD && rst_n === 1'b1)
      apply_load(beat_on_bus);
  endfunction

  // Every pulse and response output is low while the reset holds
  function automatic void check_quiet();
    if ({rsp_valid, rsp_fault, rsp_code, upd_rank_valid, flt_valid, evt_accept, evt_respond, evt_fault, evt_stall} !== '0)
      fail($sformatf("%0d edges into reset: rsp %b%b%b rank_valid %b flt %b evt %b%b%b%b", low_edges, rsp_valid,
                     rsp_fault, rsp_code, upd_rank_valid, flt_valid, evt_accept, evt_respond, evt_fault, evt_stall));
  endfunction

  // DRIVE
  bit          traffic;
  logic [63:0] traffic_random;
  logic [45:0] probe_addr [$];
  logic        probe_write [$];

  always @(negedge clk) begin
    beat_on_bus = idle_beat();
    if (beats.size() > 0) begin
      beat_on_bus = beats[0];
      beats.delete(0);
    end
    upd_op = beat_on_bus.op;
    upd_wen = beat_on_bus.wen;
    upd_ren = beat_on_bus.ren;
    upd_dst = beat_on_bus.dst;
    upd_src = beat_on_bus.src;
    upd_wtag = beat_on_bus.wtag;
    upd_rtag = beat_on_bus.rtag;
    upd_data = beat_on_bus.data;
    drive_request();
  end

  function automatic void drive_request();
    logic [63:0] draw;
    if (req_valid && !req_taken)
      return;
    req_taken = 1'b0;
    req_valid = 1'b0;
    if (probe_addr.size() > 0) begin
      req_valid = 1'b1;
      req_addr = probe_addr[0];
      probe_addr.delete(0);
      req_write = probe_write[0];
      probe_write.delete(0);
    end else if (traffic) begin
      draw = next_random(traffic_random);
      req_valid = 1'b1;
      req_addr = pick_address(traffic_random, table_now);
      req_write = draw[0];
    end
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until the beats are sent and every slot has left the pipeline
  task automatic wait_beats();
    while (beats.size() > 0)
      @(negedge clk);
    wait_clk(LATENCY + 6);
  endtask

  task automatic probe(logic [33:0] page, logic [11:0] offset, logic write);
    probe_addr.push_back({page, offset});
    probe_write.push_back(write);
  endtask

  task automatic wait_probes();
    while (probe_addr.size() > 0)
      @(negedge clk);
    wait_clk(LATENCY + 4);
  endtask

  // The sorted copy in the shared model drives address choice and checks the positions
  function automatic void sync_sorted();
    table_count[table_now] = count;
    for (int i = 1; i <= count; i++)
      table_copy[table_now][i] = position[i].segment;
  endfunction

  task automatic check_positions();
    for (int i = 1; i <= DEPTH; i++) begin
      if (i <= count && (!position[i].valid || position[i].segment.bound == EMPTY_BOUND))
        fail($sformatf("bench: position %0d empty inside the table", i));
      if (i > count && position[i].segment.bound != EMPTY_BOUND)
        fail($sformatf("bench: position %0d filled beyond the table", i));
    end
  endtask

  // Look up every bound and the page below it
  task automatic probe_table();
    logic [63:0] state;
    state = seed_state(seed, 31);
    for (int i = 1; i <= count; i++) begin
      probe(position[i].segment.bound, 12'(next_random(state)), state[13]);
      if (position[i].segment.bound != 0)
        probe(position[i].segment.bound - 34'd1, 12'(next_random(state)), state[14]);
    end
    wait_probes();
  endtask

  task automatic search_sample(int samples);
    logic [63:0] state;
    logic [33:0] key;
    state = seed_state(seed, 41);
    for (int i = 0; i < samples; i++) begin
      key = count == 0 ? 34'(next_random(state)) : position[int'(next_random(state) % 64'(count)) + 1].segment.bound;
      case (state[3:2])
        2'd0: key = key - 34'd1;
        2'd1: key = key + 34'd1;
        default: ;
      endcase
      push_beat(search_beat(key));
    end
    wait_beats();
  endtask

  // COMMANDS
  task automatic clear_table();
    upd_open = 1'b0;
    wait_clk(6);
    for (int i = 1; i <= DEPTH; i++)
      push_beat(clear_beat(i));
    wait_beats();
    count = 0;
    sync_sorted();
    upd_open = 1'b1;
    wait_clk(6);
  endtask

  // Write segments straight into positions, ten tags in turn
  task automatic write_positions(segment_t segments [$], int first);
    for (int i = 0; i < segments.size(); i++) begin
      push_load(i % 10, segments[i]);
      push_beat(move_beat(1'b1, first + i, i % 10, 1'b0, 0, 0));
    end
    wait_beats();
  endtask

  task automatic fill(int total);
    logic [63:0] state;
    segment_t    segments [$];
    state = seed_state(seed, 11);
    for (int i = 0; i < total; i++)
      segments.push_back(fill_segment(state, i, total));
    write_positions(segments, 1);
    count = total;
    sync_sorted();
    check_positions();
  endtask

  // Moves with the read of move m + 8 carried by the slot of move m
  task automatic send_moves(int destination [$], int source [$]);
    int moves;
    moves = destination.size();
    for (int k = 0; k < READ_AHEAD && k < moves; k++)
      push_beat(move_beat(1'b0, 0, 0, 1'b1, source[k], k % MOVE_TAGS));
    for (int m = 0; m < moves; m++) begin
      if (m + READ_AHEAD < moves)
        push_beat(move_beat(1'b1, destination[m], m % MOVE_TAGS, 1'b1, source[m + READ_AHEAD],
                            (m + READ_AHEAD) % MOVE_TAGS));
      else
        push_beat(move_beat(1'b1, destination[m], m % MOVE_TAGS, 1'b0, 0, 0));
    end
  endtask

  task automatic queue_insert(int at, segment_t segment);
    int destination [$];
    int source [$];
    push_beat(search_beat(segment.bound));
    push_load(NEW_TAG, segment);
    for (int i = count; i >= at; i--) begin
      destination.push_back(i + 1);
      source.push_back(i);
    end
    send_moves(destination, source);
    push_beat(move_beat(1'b1, at, NEW_TAG, 1'b0, 0, 0));
  endtask

  task automatic insert_at(int at, segment_t segment);
    queue_insert(at, segment);
    wait_beats();
    count++;
    sync_sorted();
    check_positions();
  endtask

  task automatic delete_at(int at);
    int destination [$];
    int source [$];
    push_beat(search_beat(position[at].segment.bound));
    for (int i = at; i < count; i++) begin
      destination.push_back(i);
      source.push_back(i + 1);
    end
    send_moves(destination, source);
    push_beat(clear_beat(count));
    wait_beats();
    count--;
    sync_sorted();
    check_positions();
  endtask

  // TESTS
  task automatic start_run();
    rst_n = 1'b0;
    upd_open = 1'b0;
    wait_clk(16);
    rst_n = 1'b1;
    wait_clk(2);
    judge = 1'b1;
    clear_table();
  endtask

  task automatic test_update();
    segment_t    segment;
    logic [63:0] state;
    int          at;

    start_run();
    traffic = 1'b1;
    fill(DEPTH - 1);
    probe_table();
    search_sample(40);

    // insert at 1 into a table one short of full, then delete at 1 from the full table
    segment = make_segment(34'h20, 35'h40, 36'h8_0000_0000, 1'b1, 1'b0);
    insert_at(1, segment);
    if (count != DEPTH)
      fail("bench: table not full after insert at 1");
    probe_table();
    delete_at(1);
    probe_table();

    // moves inside the table
    state = seed_state(seed, 7);
    for (int i = 0; i < 12; i++) begin
      at = int'(next_random(state) % 64'(count)) + 1;
      segment = position[at].segment;
      delete_at(at);
      insert_at(at, segment);
    end
    search_sample(40);
    probe_table();
    traffic = 1'b0;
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

  task automatic test_limits();
    segment_t segments [$];

    start_run();

    // empty table
    probe(34'h0, 12'h0, 1'b0);
    probe(34'h3_FFFF_FFFF, 12'hFFF, 1'b1);
    probe(34'h1_2345_6789, 12'h777, 1'b0);
    push_beat(search_beat(34'h0));
    push_beat(search_beat(34'h3_FFFF_FFFF));
    wait_probes();
    wait_beats();

    // one segment over the whole host space, ending at the top of the fabric space
    segments = '{make_segment(34'h0, 35'h4_0000_0000, 36'hC_0000_0000, 1'b1, 1'b1)};
    write_positions(segments, 1);
    count = 1;
    probe(34'h3_FFFF_FFFF, 12'hABC, 1'b0);
    probe(34'h3_FFFF_FFFF, 12'hFFF, 1'b1);
    probe(34'h0, 12'h0, 1'b1);
    probe(34'h1_FFFF_FFFF, 12'h1, 1'b0);
    push_beat(search_beat(34'h0));
    push_beat(search_beat(34'h3_FFFF_FFFF));
    wait_probes();
    wait_beats();

    // a target plus offset past 2^36 faults as RANGE, and the permissions
    segments = '{make_segment(34'h0, 35'h1, 36'h5, 1'b1, 1'b1),
                 make_segment(34'h1000, 35'h10, 36'hF_FFFF_FFF8, 1'b1, 1'b1),
                 make_segment(34'h2000, 35'h100, 36'h2000, 1'b0, 1'b0),
                 make_segment(34'h3000, 35'h100, 36'h3000, 1'b1, 1'b0),
                 make_segment(34'h4000, 35'h100, 36'h4000, 1'b0, 1'b1),
                 make_segment(34'h5000, 35'h100, 36'h5000, 1'b1, 1'b1),
                 make_segment(34'h3_FFFF_FFFE, 35'h1, 36'hF_FFFF_FFFF, 1'b1, 1'b1)};
    write_positions(segments, 1);
    count = segments.size();
    sync_sorted();
    for (int i = 0; i < 2; i++) begin
      probe(34'h0, 12'h0, i[0]);
      probe(34'h1, 12'h0, i[0]);
      probe(34'h1007, 12'hFFF, i[0]);
      probe(34'h1008, 12'h0, i[0]);
      probe(34'h100F, 12'hFFF, i[0]);
      probe(34'h1010, 12'h0, i[0]);
      for (int base = 2; base <= 5; base++) begin
        probe(34'(base) * 34'h1000, 12'h12, i[0]);
        probe(34'(base) * 34'h1000 + 34'hFF, 12'h12, i[0]);
        probe(34'(base) * 34'h1000 + 34'h100, 12'h12, i[0]);
      end
      probe(34'h3_FFFF_FFFD, 12'hFFF, i[0]);
      probe(34'h3_FFFF_FFFE, 12'hFFF, i[0]);
      probe(34'h3_FFFF_FFFF, 12'hFFF, i[0]);
    end
    foreach (segments[i]) begin
      push_beat(search_beat(segments[i].bound));
      push_beat(search_beat(segments[i].bound + 34'd1));
      push_beat(search_beat(segments[i].bound - 34'd1));
    end
    push_beat(search_beat(34'h3_FFFF_FFFF));
    wait_probes();
    wait_beats();

    clear_table();
    level_sweep();
    clear_table();
    length_sweep();

    // random segments over a full table, then random addresses
    clear_table();
    fill(DEPTH);
    probe_table();
    traffic = 1'b1;
    wait_clk(3000);
    traffic = 1'b0;
    search_sample(60);
  endtask

  task automatic test_spacing();
    logic [63:0] state;
    segment_t    segment;

    start_run();
    traffic = 1'b1;
    fill(64);

    // read-only moves at two, three and four cycles
    for (int gap = 2; gap <= 4; gap++) begin
      spacing = gap;
      for (int i = 0; i < 100; i++)
        push_beat(move_beat(1'b0, 0, 0, 1'b1, i % 64 + 1, i % MOVE_TAGS));
      wait_beats();
    end
    spacing = 2;

    // searches at full slot rate, loads between slots
    state = seed_state(seed, 9);
    for (int i = 0; i < 50; i++) begin
      push_beat(search_beat(34'(next_random(state))));
      segment = fill_segment(state, i, 64);
      push_load(NEW_TAG, segment);
    end
    wait_beats();

    // a clear at full rate with the ports closed, then the table again
    traffic = 1'b0;
    wait_clk(LATENCY + 4);
    traffic = 1'b1;
    clear_table();
    fill(64);
    insert_at(1, make_segment(34'h8, 35'h10, 36'h10, 1'b1, 1'b1));
    delete_at(30);
    probe_table();
    cleared_record();
    traffic = 1'b0;
    if (stalled_total == 0)
      fail("no stall seen under slots");
  endtask

  // The first node of each level holds the only large bound, so every key above the
  // small bounds below it is decided there. Keys above it set one bit that the bound
  // lacks and clear the bits under it. Keys below it clear one bit that the bound
  // has and set the bits under it. The segment below reaches the large bound, so
  // both sides translate.
  task automatic level_sweep();
    logic [33:0] patterns [2];
    segment_t    segments [$];
    logic [33:0] bound;
    logic [33:0] key;
    int          node;

    patterns = '{34'h1_5555_5555, 34'h2_AAAA_AAAA};
    for (int level = LEVELS; level >= 1; level--) begin
      node = 1 << (LEVELS - level);
      foreach (patterns[k]) begin
        bound = patterns[k];
        segments = {};
        for (int i = 1; i < node; i++)
          segments.push_back(make_segment(34'(i) * 34'h10, 35'h4, 36'(i) << 8, 1'b1, 1'b1));
        if (node > 1)
          segments[node - 2].length = 35'(bound) - 35'(segments[node - 2].bound);
        segments.push_back(make_segment(bound, 35'h4_0000_0000 - 35'(bound), 36'h7_0000_0000, 1'b1, 1'b1));
        write_positions(segments, 1);
        count = node;
        for (int b = 0; b < 34; b++) begin
          key = (bound | (34'd1 << b)) & ~((34'd1 << b) - 34'd1);
          probe(key, 12'(b), 1'(b));
          push_beat(search_beat(key));
          key = (bound & ~(34'd1 << b)) | ((34'd1 << b) - 34'd1);
          probe(key, 12'(b), 1'(b + 1));
          push_beat(search_beat(key));
        end
        probe(bound, 12'h0, 1'b0);
        probe(bound - 34'd1, 12'hFFF, 1'b1);
        push_beat(search_beat(bound));
        push_beat(search_beat(bound + 34'h2));
        wait_probes();
        wait_beats();
      end
    end
    sync_sorted();
  endtask

  // One segment whose length is a single bit, then patterned lengths, probed at the
  // last page inside and the first page past the end
  task automatic length_sweep();
    segment_t    segments [$];
    logic [34:0] lengths [$];
    logic [34:0] length;
    logic [33:0] bound;

    for (int b = 0; b <= 34; b++)
      lengths.push_back(35'd1 << b);
    lengths.push_back(35'h3_FFFF_FFFF);
    lengths.push_back(35'h2_AAAA_AAAA);
    lengths.push_back(35'h1_5555_5555);
    lengths.push_back(35'h3_0F0F_0F0F);
    count = 1;
    foreach (lengths[i]) begin
      length = lengths[i];
      for (int high = 0; high < 2; high++) begin
        bound = high != 0 && length < 35'h4_0000_0000 ? 34'(35'h3_FFFF_FFFF - length) : 34'h0;
        segments = '{make_segment(bound, length, 36'h4_0000_0000 + 36'(i), 1'b1, 1'b1)};
        write_positions(segments, 1);
        probe(34'(35'(bound) + length - 35'd1), 12'h1, high[0]);
        if (35'(bound) + length <= 35'h3_FFFF_FFFF)
          probe(34'(35'(bound) + length), 12'h2, !high[0]);
        probe(34'(35'(bound) + (length >> 1)), 12'h3, 1'b0);
        probe(bound, 12'h4, 1'b1);
        wait_probes();
      end
    end
    sync_sorted();
  endtask

  // Reset with the ports open and traffic offered; upd_open falls with the release
  // as it does behind the top's sequencer.
  task automatic partition_reset(int cycles);
    beats = {};
    beats_since_slot = 16;
    rst_n = 1'b0;
    wait_clk(cycles);
    upd_open = 1'b0;
    rst_n = 1'b1;
    wait_clk(2);
  endtask

  task automatic test_reset();
    segment_t segment;

    start_run();
    traffic = 1'b1;
    fill(64);
    probe_table();

    // mid-traffic
    wait_clk(7);
    partition_reset(16);
    clear_table();
    fill(64);
    probe_table();

    // a search in flight, then moves in flight
    segment = make_segment(34'h8, 35'h10, 36'h10, 1'b1, 1'b1);
    queue_insert(1, segment);
    wait_clk(12);
    partition_reset(16);
    clear_table();
    fill(64);
    queue_insert(1, segment);
    wait_clk(60);
    partition_reset(3);
    clear_table();

    // the table works again
    fill(64);
    insert_at(1, segment);
    delete_at(30);
    search_sample(20);
    probe_table();
    traffic = 1'b0;
  endtask

  // A cleared position holds a zero record. It is read back into an entry, which
  // then takes a new bound and target but keeps the length of zero, so every
  // lookup of the new segment misses.
  task automatic cleared_record();
    segment_t segment;
    int       at;
    beat_t    beat;

    at = count + 1;
    segment = make_segment(position[count].segment.bound + 34'h100, 35'h40, 36'h1234, 1'b1, 1'b1);
    beat = clear_beat(at);
    beat.wtag = 4'd3;
    push_beat(beat);
    wait_beats();
    push_beat(move_beat(1'b0, 0, 0, 1'b1, at, 7));
    wait_beats();
    push_load_beat(7, segment, 0);
    push_load_beat(7, segment, 2);
    push_beat(move_beat(1'b1, at, 7, 1'b0, 0, 0));
    wait_beats();
    count++;
    sync_sorted();
    probe(segment.bound, 12'h0, 1'b0);
    probe(segment.bound + 34'h1, 12'h1, 1'b1);
    probe(segment.bound + 34'h3F, 12'h2, 1'b0);
    wait_probes();
    if (position[at].segment.length != 0)
      fail("bench: cleared record not zero in the model");

    push_beat(clear_beat(at));
    wait_beats();
    count--;
    sync_sorted();
  endtask

  // Writes replace the stored word, at every level, in every bank and in every
  // record macro: the first, second and last node of each level, and the two
  // odd positions beside the middle.
  task automatic test_overwrite();
    int          places [$];
    int          node;
    segment_t    first;
    segment_t    second;
    segment_t    base;
    int          at;
    logic [63:0] state;

    start_run();
    traffic = 1'b1;
    fill(DEPTH);
    for (int level = 1; level <= LEVELS; level++) begin
      node = 1 << (LEVELS - level);
      places.push_back(node);
      if (3 * node < DEPTH + 1 - node)
        places.push_back(3 * node);
      if (DEPTH + 1 - node != node)
        places.push_back(DEPTH + 1 - node);
    end
    places.push_back((DEPTH + 1) / 2 - 1);
    places.push_back((DEPTH + 1) / 2 + 1);
    state = seed_state(seed, 21);
    for (int i = 0; i < places.size(); i++) begin
      at = places[i];
      base = position[at].segment;
      first = base;
      first.target = 36'(next_random(state)) & 36'h7_FFFF_FFFF;
      first.length = 35'h1;
      second = base;
      second.bound = base.bound + 34'd1;
      second.target = first.target ^ 36'h5_5555_5555;
      second.length = 35'h2;
      second.read = 1'b1;
      second.write = 1'b1;

      // A then B, back to back, then looked up
      push_load(0, first);
      push_load(1, second);
      push_beat(move_beat(1'b1, at, 0, 1'b0, 0, 0));
      push_beat(move_beat(1'b1, at, 1, 1'b0, 0, 0));
      wait_beats();
      sync_sorted();
      probe(base.bound, 12'h1, 1'b0);
      probe(base.bound + 34'd1, 12'h2, 1'b0);
      probe(base.bound + 34'd2, 12'h3, 1'b1);
      push_beat(search_beat(base.bound));
      push_beat(search_beat(base.bound + 34'd1));
      wait_probes();
      wait_beats();

      // put the original back long after
      push_load(2, base);
      push_beat(move_beat(1'b1, at, 2, 1'b0, 0, 0));
      wait_beats();
      sync_sorted();
      probe(base.bound, 12'h4, 1'b0);
      probe(base.bound + 34'd1, 12'h5, 1'b1);
      wait_probes();
    end
    probe_table();
    traffic = 1'b0;
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_addr = '0;
    req_write = 1'b0;
    upd_open = 1'b0;
    upd_op = OP_NONE;
    upd_wen = 1'b0;
    upd_ren = 1'b0;
    upd_dst = '0;
    upd_src = '0;
    upd_wtag = '0;
    upd_rtag = '0;
    upd_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    beat_on_bus = '0;
    error_count = 0;
    first_error = "";
    edge_count = 0;
    judge = 1'b0;
    open_edges = 0;
    closed_edges = 0;
    beats_since_slot = 16;
    spacing = 2;
    last_rsp_valid = 1'b0;
    last_rsp_fault = 1'b0;
    last_rsp_code = '0;
    last_rsp_req_addr = '0;
    last_rsp_req_write = 1'b0;
    req_taken = 1'b0;
    worst_latency = 0;
    accepted_total = 0;
    stalled_total = 0;
    slots_total = 0;
    traffic = 1'b0;
    count = 0;
    table_now = 0;
    update_open = 1'b0;
    table_count[0] = 0;
    table_count[1] = 0;
    low_edges = 0;
    reset_age = 0;
    for (int i = 0; i < HISTORY; i++) begin
      slot_taken[i] = 1'b0;
      accept_taken[i] = 1'b0;
      stall_taken[i] = 1'b0;
      stall_judged[i] = 1'b0;
    end
    for (int i = 0; i <= DEPTH; i++)
      position[i] = EMPTY_ENTRY;
    for (int i = 0; i < 16; i++)
      buffer[i] = EMPTY_ENTRY;

    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "update";
    traffic_random = seed_state(seed, 1);

    fork
      begin
        #(400_000.0 * clk_period);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_run();
      end
    join_none

    case (test_name)
      "update":    test_update();
      "limits":    test_limits();
      "spacing":   test_spacing();
      "overwrite": test_overwrite();
      "reset":     test_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    wait_beats();
    wait_clk(LATENCY + 4);
    if (pending.size() != 0 || searches.size() != 0)
      fail("requests or searches left unanswered at the end");
    $display("lookups %0d, stalls %0d, slots %0d, worst latency %0d", accepted_total, stalled_total, slots_total,
             worst_latency);
    finish_run();
  end

endmodule
