// Table depth, types and helpers shared by the lookup partition and the update path.
`ifndef ATU_DEPTH
`define ATU_DEPTH 511
`endif

package lookup_pkg;

  // TABLE DEPTH
  // Only 511 and 1023 are built. Every width and count of the table, the
  // pipeline and the update path follows from the depth.
  localparam int DEPTH   = `ATU_DEPTH;
  localparam int LEVELS  = $clog2(DEPTH + 1);  // search levels, also the position width
  localparam int LATENCY = 2 * LEVELS - 3;     // accepting edge to rsp_valid

  // A slot reads the source of the move READ_AHEAD moves later into a buffer
  // entry, loaded at E(LATENCY-1). The distance must be even, and the slot
  // that writes the move enters 2 * READ_AHEAD cycles later and takes the
  // bound at its E-1, after the load, so the distance is the smallest even
  // number above LATENCY / 2.
  localparam int READ_AHEAD     = 2 * (((LATENCY + 1) / 2 + 1) / 2);
  localparam int BUFFER_ENTRIES = READ_AHEAD + 2;  // cycling entries and the new segment

  // Records are split by parity, and at 1,023 also by the level-1 decision.
  localparam int RECORD_MACROS = (LEVELS > 9) ? 4 : 2;

  typedef logic [LEVELS-1:0] position_t;

  typedef struct packed {
    logic lookup;  // host request
    logic search;  // SEARCH slot
    logic write;   // MOVE with wen, or CLEAR
    logic clear;   // CLEAR
    logic read;    // MOVE with ren
  } kind_t;

  // Slots carry their source position in path, so each level's decision is
  // taken from it and the bound of the last right turn ends as the source bound.
  typedef struct packed {
    kind_t       kind;
    logic [33:0] key;
    logic [11:0] offset;
    logic        host_write;
    position_t   path;
    position_t   dst;
    logic [3:0]  wtag;
    logic [3:0]  rtag;
  } stage_t;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        read;
    logic [35:0] target;
    logic [34:0] length;
  } record_t;

  // A position is at a level when the bit LEVELS-level is its lowest set bit.
  function automatic logic at_level(input position_t position, input int level);
    position_t below;
    below = (position_t'(1) << (LEVELS - level)) - position_t'(1);
    return position[LEVELS-level] && ((position & below) == '0);
  endfunction

  // Record macros: the parity of the position, and at 1,023 the half of the
  // table above it. The half is the level-1 decision.
  function automatic int record_pair(input position_t position);
    return (RECORD_MACROS == 2) ? 0 : 2 * position[LEVELS-1];
  endfunction

  function automatic int record_macro(input position_t position);
    return record_pair(position) + position[0];
  endfunction

  function automatic logic forced(input kind_t kind);
    return !(kind.lookup || kind.search);
  endfunction

endpackage
