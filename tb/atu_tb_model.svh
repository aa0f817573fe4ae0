  // TABLE MODEL
`ifdef ATU_DEPTH
  localparam int          DEPTH       = `ATU_DEPTH;
`else
  localparam int          DEPTH       = 511;
`endif
  localparam int          LEVELS      = $clog2(DEPTH + 1);   // position bits, 9 or 10
  localparam int          LATENCY     = 2 * LEVELS - 3;      // 15 or 17
  localparam logic [33:0] EMPTY_BOUND = '1;
  localparam logic [34:0] MAX_LENGTH  = 35'h4_0000_0000;
  localparam logic [36:0] TARGET_TOP  = 37'h10_0000_0000;

  localparam logic [1:0] CODE_NONE  = 2'd0;
  localparam logic [1:0] CODE_MISS  = 2'd1;
  localparam logic [1:0] CODE_PERM  = 2'd2;
  localparam logic [1:0] CODE_RANGE = 2'd3;

  typedef struct packed {
    logic [33:0] bound;
    logic [34:0] length;
    logic [35:0] target;
    logic        read;
    logic        write;
  } segment_t;

  typedef struct packed {
    logic        fault;
    logic [1:0]  code;
    logic [47:0] addr;
  } response_t;

  // Two copies: the table as it stands and the table after the command in flight
  segment_t    table_copy [0:1][1:DEPTH];
  int          table_count [0:1];
  int          table_now;
  bit          update_open;
  logic [34:0] update_floor;             // pages below it read the same in both copies

  function automatic int table_rank(int copy, logic [33:0] page);
    int low;
    int high;
    int middle;
    low = 0;
    high = table_count[copy];
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (table_copy[copy][middle].bound <= page)
        low = middle;
      else
        high = middle - 1;
    end
    return low;
  endfunction

  function automatic bit table_holds(int copy, logic [33:0] bound);
    int rank;
    rank = table_rank(copy, bound);
    return rank > 0 && table_copy[copy][rank].bound == bound;
  endfunction

  function automatic response_t translate(segment_t segment, bit found, logic [45:0] addr, logic write);
    response_t   result;
    logic [34:0] delta;
    logic [36:0] sum;
    result = '0;
    delta = {1'b0, addr[45:12]} - {1'b0, segment.bound};
    if (!found || delta >= segment.length) begin
      result.fault = 1'b1;
      result.code = CODE_MISS;
    end else if (write ? !segment.write : !segment.read) begin
      result.fault = 1'b1;
      result.code = CODE_PERM;
    end else begin
      sum = {1'b0, segment.target} + {2'b0, delta};
      if (sum >= TARGET_TOP) begin
        result.fault = 1'b1;
        result.code = CODE_RANGE;
      end else begin
        result.addr = {sum[35:0], addr[11:0]};
      end
    end
    return result;
  endfunction

  function automatic response_t table_lookup(int copy, logic [45:0] addr, logic write);
    int rank;
    rank = table_rank(copy, addr[45:12]);
    if (rank == 0)
      return translate('0, 1'b0, addr, write);
    return translate(table_copy[copy][rank], 1'b1, addr, write);
  endfunction

  // Start a command: the other copy becomes the table after it
  function automatic void table_begin();
    int next;
    next = 1 - table_now;
    table_count[next] = table_count[table_now];
    for (int i = 1; i <= DEPTH; i++)
      table_copy[next][i] = table_copy[table_now][i];
    update_open = 1'b1;
    update_floor = 35'h4_0000_0000;
  endfunction

  function automatic void table_insert(segment_t segment);
    int next;
    int rank;
    next = 1 - table_now;
    rank = table_rank(next, segment.bound);
    for (int i = table_count[next]; i > rank; i--)
      table_copy[next][i + 1] = table_copy[next][i];
    table_copy[next][rank + 1] = segment;
    table_count[next]++;
    update_floor = {1'b0, segment.bound};
  endfunction

  function automatic void table_delete(logic [33:0] bound);
    int next;
    int rank;
    next = 1 - table_now;
    rank = table_rank(next, bound);
    for (int i = rank; i < table_count[next]; i++)
      table_copy[next][i] = table_copy[next][i + 1];
    table_count[next]--;
    update_floor = {1'b0, bound};
  endfunction

  function automatic void table_commit();
    table_now = 1 - table_now;
    update_open = 1'b0;
  endfunction

  function automatic void table_abandon();
    update_open = 1'b0;
  endfunction

  function automatic void table_clear();
    table_count[0] = 0;
    table_count[1] = 0;
    update_open = 1'b0;
  endfunction

  function automatic bit segment_bad(segment_t segment);
    return segment.bound == EMPTY_BOUND || segment.length == 0 || segment.length > MAX_LENGTH
        || {1'b0, segment.target} + {2'b0, segment.length} > TARGET_TOP;
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generators, so a run depends on its seed alone.
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [63:0] seed_state(input int seed, input int stream);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(stream);
    if (state == 0)
      state = 64'h1;
    for (int i = 0; i < 8; i++)
      void'(next_random(state));
    return state;
  endfunction

  // Segments spread over the host space in bound order, for a fill of count entries
  function automatic segment_t fill_segment(inout logic [63:0] state, input int index, input int count);
    segment_t    segment;
    longint      spacing;
    logic [63:0] draw;
    spacing = 64'h3_FFFF_FF00 / longint'(count + 1);
    draw = next_random(state);
    segment.bound = 34'(64'h100 + longint'(index) * spacing + longint'(draw[31:0]) % (spacing / 2));
    case (draw[35:34])
      2'd0: segment.length = 35'(draw[39:36]) + 35'd1;
      2'd1: segment.length = 35'(spacing / 2);
      2'd2: segment.length = 35'(spacing * 2);
      default: segment.length = 35'(longint'(draw[63:40]) % (spacing / 4) + 1);
    endcase
    segment.target = 36'(next_random(state));
    if ({1'b0, segment.target} + {2'b0, segment.length} > TARGET_TOP)
      segment.target = segment.target - 36'(segment.length);
    draw = next_random(state);
    segment.read = draw[0] | draw[1];
    segment.write = draw[2] | draw[3];
    return segment;
  endfunction

  // Addresses near bounds, ends of segments and anywhere
  function automatic logic [45:0] pick_address(inout logic [63:0] state, input int copy);
    logic [63:0] draw;
    logic [33:0] page;
    segment_t    segment;
    int          count;
    draw = next_random(state);
    count = table_count[copy];
    page = 34'(next_random(state));
    if (count > 0) begin
      segment = table_copy[copy][int'(draw[15:0]) % count + 1];
      case (draw[19:16] % 8)
        0, 1: page = segment.bound + 34'(draw[23:20] % 3);
        2: page = segment.bound - 34'd1;
        3: page = segment.bound + 34'(segment.length) - 34'd1;
        4: page = segment.bound + 34'(segment.length);
        5: page = segment.bound + 34'(longint'(draw[63:40]) % (longint'(segment.length) + 1));
        default: ;
      endcase
    end
    return {page, draw[35:24]};
  endfunction
