// APB register file with one wait state, in the pclk domain.
module apb_regfile
  import lookup_pkg::*;
(
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq_fault,
  output logic         apb_reset,
  // command crossing
  output logic         cmd_write,
  output logic [2:0]   write_op,
  output logic [2:0]   write_port,
  output logic [33:0]  new_bound,
  output logic [34:0]  new_length,
  output logic [35:0]  new_target,
  output logic [1:0]   new_perm,
  input  logic         cmd_ready,
  input  logic         cmd_pending,
  input  logic         cmd_finished,
  input  logic         cmd_aborted,
  input  logic [2:0]   pending_op,
  // core status
  input  logic         status_busy,
  input  position_t    status_count,
  input  logic [2:0]   status_result,
  input  logic         status_seq,
  input  logic         status_cleared,
  input  logic         status_core_reset,
  input  logic         core_reset_seen,
  input  logic         pop_valid,
  input  logic         pop_write,
  input  logic [1:0]   pop_code,
  input  logic [2:0]   pop_port,
  input  logic [4:0]   pop_level,
  input  logic [45:0]  pop_addr,
  input  logic [31:0]  snap_lookups,
  input  logic [31:0]  snap_faults,
  input  logic [31:0]  snap_stalls,
  input  logic [31:0]  snap_dropped,
  input  logic         log_nonempty_seen
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_CTRL        = 6'h01;
  localparam logic [5:0] ADDR_STATUS      = 6'h02;
  localparam logic [5:0] ADDR_CMD         = 6'h03;
  localparam logic [5:0] ADDR_BOUND_LO    = 6'h04;
  localparam logic [5:0] ADDR_BOUND_HI    = 6'h05;
  localparam logic [5:0] ADDR_LENGTH_LO   = 6'h06;
  localparam logic [5:0] ADDR_LENGTH_HI   = 6'h07;
  localparam logic [5:0] ADDR_TARGET_LO   = 6'h08;
  localparam logic [5:0] ADDR_TARGET_HI   = 6'h09;
  localparam logic [5:0] ADDR_PERM        = 6'h0A;
  localparam logic [5:0] ADDR_FLT_ADDR_LO = 6'h0C;
  localparam logic [5:0] ADDR_FLT_ADDR_HI = 6'h0D;
  localparam logic [5:0] ADDR_FLT_INFO    = 6'h0E;
  localparam logic [5:0] ADDR_CNT_LOOKUPS = 6'h10;
  localparam logic [5:0] ADDR_CNT_FAULTS  = 6'h11;
  localparam logic [5:0] ADDR_CNT_STALLS  = 6'h12;
  localparam logic [5:0] ADDR_CNT_DROPPED = 6'h13;

  localparam logic [31:0] ID_VALUE       = 32'h4154_5501;
  localparam logic [2:0]  OP_POP         = 3'd3;
  localparam logic [2:0]  OP_SNAPSHOT    = 3'd4;
  localparam logic [2:0]  RESULT_ABORTED = 3'd5;

  logic        presetn_high;
  logic        access;
  logic        write_access;
  logic [5:0]  word;
  logic        op_known;
  logic        cmd_access;
  logic        irq_enable;
  logic        flt_loaded;
  logic        cnt_loaded;
  logic        aborted;
  logic [31:0] status_word;
  logic [31:0] read_value;

  // RESET
  // pready is held low from the edge after the synchronized reset falls, and
  // the rest of the APB side is reset one edge later.
  sync_bit u_sync_presetn (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_high)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= !presetn_high;
  end

  // TRANSFER
  assign access = apb_psel && apb_penable && !apb_pready && presetn_high && !apb_reset;
  assign write_access = access && apb_pwrite;
  assign word = apb_paddr[7:2];

  always_ff @(posedge pclk) begin
    apb_pready <= access;
  end

  // COMMAND
  assign write_op = apb_pwdata[2:0];
  assign write_port = apb_pwdata[6:4];
  assign op_known = (write_op != 3'd0) && (write_op <= OP_SNAPSHOT);
  assign cmd_access = write_access && (word == ADDR_CMD);
  assign cmd_write = cmd_access && op_known && cmd_ready;

  // WRITABLE REGISTERS
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_enable <= 1'b0;
      new_bound <= 34'd0;
      new_length <= 35'd0;
      new_target <= 36'd0;
      new_perm <= 2'd0;
    end else if (write_access) begin
      case (word)
        ADDR_CTRL: irq_enable <= apb_pwdata[0];
        ADDR_BOUND_LO: new_bound[31:0] <= apb_pwdata;
        ADDR_BOUND_HI: new_bound[33:32] <= apb_pwdata[1:0];
        ADDR_LENGTH_LO: new_length[31:0] <= apb_pwdata;
        ADDR_LENGTH_HI: new_length[34:32] <= apb_pwdata[2:0];
        ADDR_TARGET_LO: new_target[31:0] <= apb_pwdata;
        ADDR_TARGET_HI: new_target[35:32] <= apb_pwdata[3:0];
        ADDR_PERM: new_perm <= apb_pwdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // COMMAND OUTCOME
  // FLT_* and CNT_* show the core's last pop and snapshot once a command of
  // that kind has ended here, and read 0 after an APB reset or an abort.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      flt_loaded <= 1'b0;
      cnt_loaded <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (cmd_write) begin
        aborted <= 1'b0;
      end else if (cmd_aborted) begin
        aborted <= 1'b1;
      end
      if (pending_op == OP_POP) begin
        if (cmd_finished) begin
          flt_loaded <= 1'b1;
        end else if (cmd_aborted) begin
          flt_loaded <= 1'b0;
        end
      end
      if (pending_op == OP_SNAPSHOT) begin
        if (cmd_finished) begin
          cnt_loaded <= 1'b1;
        end else if (cmd_aborted) begin
          cnt_loaded <= 1'b0;
        end
      end
    end
  end

  // READ DATA
  always_comb begin
    status_word = 32'd0;
    status_word[0] = cmd_pending || status_busy;
    status_word[1] = cmd_ready;
    status_word[2] = core_reset_seen || status_core_reset;
    status_word[3] = status_cleared;
    status_word[6:4] = aborted ? RESULT_ABORTED : status_result;
    status_word[7] = status_seq;
    status_word[16 +: LEVELS] = status_count;
  end

  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = irq_enable;
      ADDR_STATUS: read_value = status_word;
      ADDR_BOUND_LO: read_value = new_bound[31:0];
      ADDR_BOUND_HI: read_value[1:0] = new_bound[33:32];
      ADDR_LENGTH_LO: read_value = new_length[31:0];
      ADDR_LENGTH_HI: read_value[2:0] = new_length[34:32];
      ADDR_TARGET_LO: read_value = new_target[31:0];
      ADDR_TARGET_HI: read_value[3:0] = new_target[35:32];
      ADDR_PERM: read_value[1:0] = new_perm;
      ADDR_FLT_ADDR_LO: read_value = flt_loaded ? pop_addr[31:0] : 32'd0;
      ADDR_FLT_ADDR_HI: read_value[13:0] = flt_loaded ? pop_addr[45:32] : 14'd0;
      ADDR_FLT_INFO: read_value[12:0] = flt_loaded ? {pop_level, 1'b0, pop_port, pop_code, pop_write, pop_valid} : 13'd0;
      ADDR_CNT_LOOKUPS: read_value = cnt_loaded ? snap_lookups : 32'd0;
      ADDR_CNT_FAULTS: read_value = cnt_loaded ? snap_faults : 32'd0;
      ADDR_CNT_STALLS: read_value = cnt_loaded ? snap_stalls : 32'd0;
      ADDR_CNT_DROPPED: read_value = cnt_loaded ? snap_dropped : 32'd0;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= (access && !apb_pwrite) ? read_value : 32'd0;
      apb_pslverr <= cmd_access && !cmd_write;
    end
  end

  // INTERRUPT
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_fault <= 1'b0;
    end else begin
      irq_fault <= irq_enable && log_nonempty_seen;
    end
  end

  // CHECKS
  one_wait_state: assert property (@(posedge pclk) apb_pready |=> !apb_pready);

endmodule
