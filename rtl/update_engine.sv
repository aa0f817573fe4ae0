// Update engine that turns table clears, inserts and deletes into update slots.
module update_engine
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        run,
  input  logic        start_insert,
  input  logic        start_delete,
  input  logic [33:0] cmd_bound,
  input  logic [34:0] cmd_length,
  input  logic [35:0] cmd_target,
  input  logic [1:0]  cmd_perm,
  input  position_t   search_rank,   // from u_lookup0 only
  input  logic        search_found,
  input  logic        search_valid,
  output logic [2:0]  upd_op,
  output logic        upd_wen,
  output logic        upd_ren,
  output position_t   upd_dst,
  output position_t   upd_src,
  output logic [3:0]  upd_wtag,
  output logic [3:0]  upd_rtag,
  output logic [35:0] upd_data,
  output logic        upd_open,
  output logic        ready,
  output logic        busy,
  output position_t   count,
  output logic [2:0]  result,
  output logic        cleared,
  output logic        clearing
);

  // SLOT OPCODES
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_SEARCH = 3'd1;
  localparam logic [2:0] OP_MOVE   = 3'd2;
  localparam logic [2:0] OP_CLEAR  = 3'd3;
  localparam logic [2:0] OP_LOAD   = 3'd4;

  // RESULTS
  localparam logic [2:0] RESULT_OK          = 3'd0;
  localparam logic [2:0] RESULT_DUPLICATE   = 3'd1;
  localparam logic [2:0] RESULT_FULL        = 3'd2;
  localparam logic [2:0] RESULT_ABSENT      = 3'd3;
  localparam logic [2:0] RESULT_BAD_SEGMENT = 3'd4;

  // STATES
  localparam logic [3:0] CLEAR     = 4'd0;
  localparam logic [3:0] IDLE      = 4'd1;
  localparam logic [3:0] WAIT_RANK = 4'd2;
  localparam logic [3:0] DECIDE    = 4'd3;
  localparam logic [3:0] LOAD      = 4'd4;
  localparam logic [3:0] PRIME     = 4'd5;
  localparam logic [3:0] SHIFT     = 4'd6;
  localparam logic [3:0] LAST      = 4'd7;
  localparam logic [3:0] TAIL      = 4'd8;
  localparam logic [3:0] FINISH    = 4'd9;

  localparam position_t   TOP_POSITION = position_t'(DEPTH);
  localparam logic [3:0]  NEW_TAG      = 4'(BUFFER_ENTRIES - 1);
  localparam logic [3:0]  LAST_TAG     = 4'(READ_AHEAD);
  localparam logic [3:0]  PRIME_SLOTS  = 4'(READ_AHEAD);
  localparam logic [4:0]  TAIL_LAST    = 5'(LATENCY + 8);   // last slot through every partition
  localparam logic [34:0] LENGTH_MAX   = 35'h4_0000_0000;
  localparam logic [36:0] END_MAX      = 37'h10_0000_0000;

  logic [3:0]  state;
  logic        insert;
  logic        rest;        // the cycle after a slot, which stays empty
  position_t   rank;
  logic        found;
  logic        rank_arrived;
  logic [36:0] segment_end;
  logic        bad_segment;
  logic [2:0]  decision;
  logic [2:0]  outcome;
  position_t   moves;
  position_t   step;
  position_t   reads_left;
  position_t   writes_left;
  position_t   read_pos;
  position_t   write_pos;
  position_t   final_pos;
  logic [3:0]  read_tag;
  logic [3:0]  write_tag;
  logic [3:0]  next_read_tag;
  logic [3:0]  next_write_tag;
  logic [3:0]  prime_left;
  logic [1:0]  load_beat;
  logic [4:0]  tail_count;
  logic [35:0] beat_data;
  logic [2:0]  slot_op;
  logic        slot_wen;
  logic        slot_ren;
  position_t   slot_dst;
  position_t   slot_src;
  logic [3:0]  slot_wtag;
  logic [3:0]  slot_rtag;
  logic [35:0] slot_data;
  logic        upd_slot;

  // SEARCH RESULT
  always_ff @(posedge clk) begin
    rank_arrived <= search_valid;
    if (search_valid) begin
      rank <= search_rank;
      found <= search_found;
    end
  end

  // SEGMENT CHECK
  // The command fields stay fixed for the whole command, so the check is
  // pipelined over two cycles while the search runs.
  always_ff @(posedge clk) begin
    segment_end <= {1'b0, cmd_target} + {2'd0, cmd_length};
    bad_segment <= (&cmd_bound) || (cmd_length == 35'd0) || (cmd_length > LENGTH_MAX) || (segment_end > END_MAX);
  end

  // DECISION
  assign moves = count - rank;

  always_comb begin
    if (insert) begin
      if (bad_segment) begin
        decision = RESULT_BAD_SEGMENT;
      end else if (found && (rank != '0)) begin
        decision = RESULT_DUPLICATE;
      end else if (count == TOP_POSITION) begin
        decision = RESULT_FULL;
      end else begin
        decision = RESULT_OK;
      end
    end else if (!found || (rank == '0) || (&cmd_bound)) begin
      decision = RESULT_ABSENT;
    end else begin
      decision = RESULT_OK;
    end
  end

  // POSITION STEPS
  // An insert walks down from the top of the table, a delete walks up.
  assign step = insert ? '1 : position_t'(1);
  assign next_read_tag = (read_tag == LAST_TAG) ? 4'd0 : read_tag + 4'd1;
  assign next_write_tag = (write_tag == LAST_TAG) ? 4'd0 : write_tag + 4'd1;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= CLEAR;
      write_pos <= position_t'(1);
      read_pos <= '0;
      final_pos <= '0;
      read_tag <= 4'd0;
      write_tag <= 4'd0;
      rest <= 1'b0;
      busy <= 1'b0;
      count <= '0;
      result <= RESULT_OK;
      cleared <= 1'b1;
    end else begin
      case (state)
        CLEAR: begin
          write_pos <= write_pos + position_t'(1);
          if (write_pos == TOP_POSITION) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start_insert || start_delete) begin
            state <= WAIT_RANK;
            busy <= 1'b1;
            insert <= start_insert;
          end
        end
        WAIT_RANK: begin
          if (rank_arrived) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          outcome <= decision;
          reads_left <= moves;
          writes_left <= moves;
          read_tag <= 4'd0;
          write_tag <= 4'd0;
          prime_left <= PRIME_SLOTS;
          load_beat <= 2'd0;
          rest <= 1'b0;
          if (insert) begin
            read_pos <= count;
            write_pos <= count + position_t'(1);
            final_pos <= rank + position_t'(1);
          end else begin
            read_pos <= rank + position_t'(1);
            write_pos <= rank;
            final_pos <= count;
          end
          if (decision != RESULT_OK) begin
            state <= FINISH;
          end else if (insert) begin
            state <= LOAD;
          end else if (moves == '0) begin
            state <= LAST;
          end else begin
            state <= PRIME;
          end
        end
        LOAD: begin
          load_beat <= load_beat + 2'd1;
          if (load_beat == 2'd2) begin
            if (writes_left == '0) begin
              state <= LAST;
            end else begin
              state <= PRIME;
            end
          end
        end
        PRIME: begin
          rest <= !rest;
          if (!rest) begin
            prime_left <= prime_left - 4'd1;
            if (reads_left != '0) begin
              reads_left <= reads_left - position_t'(1);
              read_pos <= read_pos + step;
              read_tag <= next_read_tag;
            end
            if (prime_left == 4'd1) begin
              state <= SHIFT;
            end
          end
        end
        SHIFT: begin
          rest <= !rest;
          if (!rest) begin
            writes_left <= writes_left - position_t'(1);
            write_pos <= write_pos + step;
            write_tag <= next_write_tag;
            if (reads_left != '0) begin
              reads_left <= reads_left - position_t'(1);
              read_pos <= read_pos + step;
              read_tag <= next_read_tag;
            end
            if (writes_left == position_t'(1)) begin
              state <= LAST;
            end
          end
        end
        LAST: begin
          rest <= !rest;
          tail_count <= 5'd0;
          if (!rest) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          tail_count <= tail_count + 5'd1;
          if (tail_count == TAIL_LAST) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          cleared <= 1'b0;
          result <= outcome;
          if (outcome == RESULT_OK) begin
            count <= insert ? count + position_t'(1) : count - position_t'(1);
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // SLOT CONTENTS
  always_comb begin
    case (load_beat)
      2'd0: beat_data = {2'd0, cmd_bound};
      2'd1: beat_data = {1'b0, cmd_length};
      default: beat_data = cmd_target;
    endcase
  end

  // Move k writes its destination from tag k mod (D+1) and, with ren, reads
  // the source of move k+D into tag (k+D) mod (D+1), D being READ_AHEAD. The
  // two positions then differ by D+1, an odd number, so no single-port macro
  // sees two accesses in one slot.
  always_comb begin
    slot_op = OP_NONE;
    slot_wen = 1'b0;
    slot_ren = 1'b0;
    slot_dst = write_pos;
    slot_src = read_pos;
    slot_wtag = write_tag;
    slot_rtag = read_tag;
    slot_data = {2'd0, cmd_bound};
    case (state)
      CLEAR: begin
        slot_op = OP_CLEAR;
      end
      IDLE: begin
        if (start_insert || start_delete) begin
          slot_op = OP_SEARCH;
        end
      end
      LOAD: begin
        slot_op = OP_LOAD;
        slot_dst = position_t'(load_beat);
        slot_src = position_t'(cmd_perm);
        slot_wtag = NEW_TAG;
        slot_data = beat_data;
      end
      PRIME: begin
        if (!rest && (reads_left != '0)) begin
          slot_op = OP_MOVE;
          slot_ren = 1'b1;
        end
      end
      SHIFT: begin
        if (!rest) begin
          slot_op = OP_MOVE;
          slot_wen = 1'b1;
          slot_ren = (reads_left != '0);
        end
      end
      LAST: begin
        if (!rest) begin
          slot_op = insert ? OP_MOVE : OP_CLEAR;
          slot_wen = insert;
          slot_dst = final_pos;
          slot_wtag = NEW_TAG;
        end
      end
      default: begin
        slot_op = OP_NONE;
      end
    endcase
  end

  // SLOT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      upd_op <= OP_NONE;
      upd_wen <= 1'b0;
      upd_ren <= 1'b0;
      upd_open <= 1'b0;
    end else begin
      upd_op <= slot_op;
      upd_wen <= slot_wen;
      upd_ren <= slot_ren;
      upd_open <= run && (state != CLEAR);
    end
    upd_dst <= slot_dst;
    upd_src <= slot_src;
    upd_wtag <= slot_wtag;
    upd_rtag <= slot_rtag;
    upd_data <= slot_data;
  end

  assign ready = (state == IDLE);
  assign clearing = (state == CLEAR);

  // CHECKS
  // The checks judge from 500 ns on, after the first reset of every bench has
  // acted, because gate-level runs start from random register values.
  assign upd_slot = (upd_op == OP_SEARCH) || (upd_op == OP_MOVE) || (upd_op == OP_CLEAR);

  slot_spacing: assert property (@(posedge clk) disable iff (core_reset || $time < 500) upd_slot |=> !(upd_slot && upd_open));
  move_parity: assert property (@(posedge clk) disable iff (core_reset || $time < 500) (upd_op == OP_MOVE) && upd_wen && upd_ren |-> (upd_dst[0] != upd_src[0]) && (upd_wtag != upd_rtag));
  start_when_idle: assert property (@(posedge clk) disable iff (core_reset || $time < 500) (start_insert || start_delete) |-> (state == IDLE));
  rank_in_table: assert property (@(posedge clk) disable iff (core_reset || $time < 500) (state == DECIDE) |-> (rank <= count));

endmodule
