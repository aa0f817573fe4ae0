// Top of the range translation unit: eight lookup partitions, the update engine, APB, fault log and counters.
module atu_top
  import lookup_pkg::*;
(
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  // FABRIC PORTS
  input  logic         port0_req_valid,
  output logic         port0_req_ready,
  input  logic [45:0]  port0_req_addr,
  input  logic         port0_req_write,
  output logic         port0_rsp_valid,
  output logic [47:0]  port0_rsp_addr,
  output logic         port0_rsp_fault,
  output logic [1:0]   port0_rsp_code,
  input  logic         port1_req_valid,
  output logic         port1_req_ready,
  input  logic [45:0]  port1_req_addr,
  input  logic         port1_req_write,
  output logic         port1_rsp_valid,
  output logic [47:0]  port1_rsp_addr,
  output logic         port1_rsp_fault,
  output logic [1:0]   port1_rsp_code,
  input  logic         port2_req_valid,
  output logic         port2_req_ready,
  input  logic [45:0]  port2_req_addr,
  input  logic         port2_req_write,
  output logic         port2_rsp_valid,
  output logic [47:0]  port2_rsp_addr,
  output logic         port2_rsp_fault,
  output logic [1:0]   port2_rsp_code,
  input  logic         port3_req_valid,
  output logic         port3_req_ready,
  input  logic [45:0]  port3_req_addr,
  input  logic         port3_req_write,
  output logic         port3_rsp_valid,
  output logic [47:0]  port3_rsp_addr,
  output logic         port3_rsp_fault,
  output logic [1:0]   port3_rsp_code,
  input  logic         port4_req_valid,
  output logic         port4_req_ready,
  input  logic [45:0]  port4_req_addr,
  input  logic         port4_req_write,
  output logic         port4_rsp_valid,
  output logic [47:0]  port4_rsp_addr,
  output logic         port4_rsp_fault,
  output logic [1:0]   port4_rsp_code,
  input  logic         port5_req_valid,
  output logic         port5_req_ready,
  input  logic [45:0]  port5_req_addr,
  input  logic         port5_req_write,
  output logic         port5_rsp_valid,
  output logic [47:0]  port5_rsp_addr,
  output logic         port5_rsp_fault,
  output logic [1:0]   port5_rsp_code,
  input  logic         port6_req_valid,
  output logic         port6_req_ready,
  input  logic [45:0]  port6_req_addr,
  input  logic         port6_req_write,
  output logic         port6_rsp_valid,
  output logic [47:0]  port6_rsp_addr,
  output logic         port6_rsp_fault,
  output logic [1:0]   port6_rsp_code,
  input  logic         port7_req_valid,
  output logic         port7_req_ready,
  input  logic [45:0]  port7_req_addr,
  input  logic         port7_req_write,
  output logic         port7_rsp_valid,
  output logic [47:0]  port7_rsp_addr,
  output logic         port7_rsp_fault,
  output logic [1:0]   port7_rsp_code,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [7:0]   apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq_fault,
  // SCAN
  input  logic         scan_en,
  input  logic [143:0] scan_in,
  output logic [143:0] scan_out
);

  localparam int STATUS_WIDTH = 193 + LEVELS;  // status_live below, with the count

  // CORE RESET
  logic run;
  logic core_reset;
  logic lookup_rst_n;
  logic core_reset_flag;

  // UPDATE PATH
  logic [2:0]       upd_op;
  logic             upd_wen;
  logic             upd_ren;
  position_t        upd_dst;
  position_t        upd_src;
  logic [3:0]       upd_wtag;
  logic [3:0]       upd_rtag;
  logic [35:0]      upd_data;
  logic             upd_open;
  logic [7:0]       part_rst_n;
  logic [7:0][2:0]  part_op;
  logic [7:0]       part_wen;
  logic [7:0]       part_ren;
  position_t [7:0]  part_dst;
  position_t [7:0]  part_src;
  logic [7:0][3:0]  part_wtag;
  logic [7:0][3:0]  part_rtag;
  logic [7:0][35:0] part_data;
  logic [7:0]       part_open;
  position_t        search_rank;
  logic             search_found;
  logic             search_valid;

  // PARTITION EVENTS
  logic [7:0]       flt_valid;
  logic [7:0][45:0] flt_addr;
  logic [7:0]       flt_write;
  logic [7:0][1:0]  flt_code;
  logic [7:0]       evt_accept;
  logic [7:0]       evt_fault;
  logic [7:0]       evt_stall;
  logic [7:0]       dropped;

  // CORE COMMAND AND STATUS
  logic        engine_ready;
  logic        engine_busy;
  logic        command_busy;
  logic        start_insert;
  logic        start_delete;
  logic        start_pop;
  logic        start_snapshot;
  logic        core_seq;
  logic [2:0]  core_port;
  logic [33:0] core_bound;
  logic [34:0] core_length;
  logic [35:0] core_target;
  logic [1:0]  core_perm;
  position_t   table_count;
  logic [2:0]  core_result;
  logic        core_cleared;
  logic        table_clearing;
  logic        log_pop_valid;
  logic        log_pop_write;
  logic [1:0]  log_pop_code;
  logic [2:0]  log_pop_port;
  logic [4:0]  log_pop_level;
  logic [45:0] log_pop_addr;
  logic        log_nonempty;
  logic [31:0] core_snap_lookups;
  logic [31:0] core_snap_faults;
  logic [31:0] core_snap_stalls;
  logic [31:0] core_snap_dropped;
  logic [STATUS_WIDTH-1:0] status_live;

  // APB SIDE
  logic                    apb_reset;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    status_fresh;
  logic                    core_reset_seen;
  logic                    log_nonempty_seen;
  logic                    cmd_write;
  logic [2:0]              write_op;
  logic [2:0]              write_port;
  logic [33:0]             new_bound;
  logic [34:0]             new_length;
  logic [35:0]             new_target;
  logic [1:0]              new_perm;
  logic                    cmd_ready;
  logic                    cmd_pending;
  logic                    cmd_finished;
  logic                    cmd_aborted;
  logic [2:0]              pending_op;
  logic                    status_busy;
  position_t               status_count;
  logic [2:0]              status_result;
  logic                    status_seq;
  logic                    status_cleared;
  logic                    status_core_reset;
  logic                    pop_valid;
  logic                    pop_write;
  logic [1:0]              pop_code;
  logic [2:0]              pop_port;
  logic [4:0]              pop_level;
  logic [45:0]             pop_addr;
  logic [31:0]             snap_lookups;
  logic [31:0]             snap_faults;
  logic [31:0]             snap_stalls;
  logic [31:0]             snap_dropped;

  // CORE RESET SEQUENCER
  core_reset_seq u_core_reset_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .table_clearing  (table_clearing),
    .run             (run),
    .core_reset      (core_reset),
    .lookup_rst_n    (lookup_rst_n),
    .core_reset_flag (core_reset_flag)
  );

  // UPDATE ENGINE
  update_engine u_update_engine (
    .clk          (clk),
    .core_reset   (core_reset),
    .run          (run),
    .start_insert (start_insert),
    .start_delete (start_delete),
    .cmd_bound    (core_bound),
    .cmd_length   (core_length),
    .cmd_target   (core_target),
    .cmd_perm     (core_perm),
    .search_rank  (search_rank),
    .search_found (search_found),
    .search_valid (search_valid),
    .upd_op       (upd_op),
    .upd_wen      (upd_wen),
    .upd_ren      (upd_ren),
    .upd_dst      (upd_dst),
    .upd_src      (upd_src),
    .upd_wtag     (upd_wtag),
    .upd_rtag     (upd_rtag),
    .upd_data     (upd_data),
    .upd_open     (upd_open),
    .ready        (engine_ready),
    .busy         (engine_busy),
    .count        (table_count),
    .result       (core_result),
    .cleared      (core_cleared),
    .clearing     (table_clearing)
  );

  update_broadcast u_update_broadcast (
    .clk          (clk),
    .lookup_rst_n (lookup_rst_n),
    .op           (upd_op),
    .wen          (upd_wen),
    .ren          (upd_ren),
    .dst          (upd_dst),
    .src          (upd_src),
    .wtag         (upd_wtag),
    .rtag         (upd_rtag),
    .data         (upd_data),
    .open         (upd_open),
    .part_rst_n   (part_rst_n),
    .part_op      (part_op),
    .part_wen     (part_wen),
    .part_ren     (part_ren),
    .part_dst     (part_dst),
    .part_src     (part_src),
    .part_wtag    (part_wtag),
    .part_rtag    (part_rtag),
    .part_data    (part_data),
    .part_open    (part_open)
  );

  // LOOKUP PARTITIONS
  atu_lookup u_lookup0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .req_valid      (port0_req_valid),
    .req_ready      (port0_req_ready),
    .req_addr       (port0_req_addr),
    .req_write      (port0_req_write),
    .rsp_valid      (port0_rsp_valid),
    .rsp_addr       (port0_rsp_addr),
    .rsp_fault      (port0_rsp_fault),
    .rsp_code       (port0_rsp_code),
    .upd_op         (part_op[0]),
    .upd_wen        (part_wen[0]),
    .upd_ren        (part_ren[0]),
    .upd_dst        (part_dst[0]),
    .upd_src        (part_src[0]),
    .upd_wtag       (part_wtag[0]),
    .upd_rtag       (part_rtag[0]),
    .upd_data       (part_data[0]),
    .upd_open       (part_open[0]),
    .upd_rank       (search_rank),
    .upd_found      (search_found),
    .upd_rank_valid (search_valid),
    .flt_valid      (flt_valid[0]),
    .flt_addr       (flt_addr[0]),
    .flt_write      (flt_write[0]),
    .flt_code       (flt_code[0]),
    .evt_accept     (evt_accept[0]),
    .evt_respond    (),
    .evt_fault      (evt_fault[0]),
    .evt_stall      (evt_stall[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0])
  );

  atu_lookup u_lookup1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .req_valid      (port1_req_valid),
    .req_ready      (port1_req_ready),
    .req_addr       (port1_req_addr),
    .req_write      (port1_req_write),
    .rsp_valid      (port1_rsp_valid),
    .rsp_addr       (port1_rsp_addr),
    .rsp_fault      (port1_rsp_fault),
    .rsp_code       (port1_rsp_code),
    .upd_op         (part_op[1]),
    .upd_wen        (part_wen[1]),
    .upd_ren        (part_ren[1]),
    .upd_dst        (part_dst[1]),
    .upd_src        (part_src[1]),
    .upd_wtag       (part_wtag[1]),
    .upd_rtag       (part_rtag[1]),
    .upd_data       (part_data[1]),
    .upd_open       (part_open[1]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[1]),
    .flt_addr       (flt_addr[1]),
    .flt_write      (flt_write[1]),
    .flt_code       (flt_code[1]),
    .evt_accept     (evt_accept[1]),
    .evt_respond    (),
    .evt_fault      (evt_fault[1]),
    .evt_stall      (evt_stall[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16])
  );

  atu_lookup u_lookup2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .req_valid      (port2_req_valid),
    .req_ready      (port2_req_ready),
    .req_addr       (port2_req_addr),
    .req_write      (port2_req_write),
    .rsp_valid      (port2_rsp_valid),
    .rsp_addr       (port2_rsp_addr),
    .rsp_fault      (port2_rsp_fault),
    .rsp_code       (port2_rsp_code),
    .upd_op         (part_op[2]),
    .upd_wen        (part_wen[2]),
    .upd_ren        (part_ren[2]),
    .upd_dst        (part_dst[2]),
    .upd_src        (part_src[2]),
    .upd_wtag       (part_wtag[2]),
    .upd_rtag       (part_rtag[2]),
    .upd_data       (part_data[2]),
    .upd_open       (part_open[2]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[2]),
    .flt_addr       (flt_addr[2]),
    .flt_write      (flt_write[2]),
    .flt_code       (flt_code[2]),
    .evt_accept     (evt_accept[2]),
    .evt_respond    (),
    .evt_fault      (evt_fault[2]),
    .evt_stall      (evt_stall[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32])
  );

  atu_lookup u_lookup3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .req_valid      (port3_req_valid),
    .req_ready      (port3_req_ready),
    .req_addr       (port3_req_addr),
    .req_write      (port3_req_write),
    .rsp_valid      (port3_rsp_valid),
    .rsp_addr       (port3_rsp_addr),
    .rsp_fault      (port3_rsp_fault),
    .rsp_code       (port3_rsp_code),
    .upd_op         (part_op[3]),
    .upd_wen        (part_wen[3]),
    .upd_ren        (part_ren[3]),
    .upd_dst        (part_dst[3]),
    .upd_src        (part_src[3]),
    .upd_wtag       (part_wtag[3]),
    .upd_rtag       (part_rtag[3]),
    .upd_data       (part_data[3]),
    .upd_open       (part_open[3]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[3]),
    .flt_addr       (flt_addr[3]),
    .flt_write      (flt_write[3]),
    .flt_code       (flt_code[3]),
    .evt_accept     (evt_accept[3]),
    .evt_respond    (),
    .evt_fault      (evt_fault[3]),
    .evt_stall      (evt_stall[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48])
  );

  atu_lookup u_lookup4 (
    .clk            (clk),
    .rst_n          (part_rst_n[4]),
    .req_valid      (port4_req_valid),
    .req_ready      (port4_req_ready),
    .req_addr       (port4_req_addr),
    .req_write      (port4_req_write),
    .rsp_valid      (port4_rsp_valid),
    .rsp_addr       (port4_rsp_addr),
    .rsp_fault      (port4_rsp_fault),
    .rsp_code       (port4_rsp_code),
    .upd_op         (part_op[4]),
    .upd_wen        (part_wen[4]),
    .upd_ren        (part_ren[4]),
    .upd_dst        (part_dst[4]),
    .upd_src        (part_src[4]),
    .upd_wtag       (part_wtag[4]),
    .upd_rtag       (part_rtag[4]),
    .upd_data       (part_data[4]),
    .upd_open       (part_open[4]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[4]),
    .flt_addr       (flt_addr[4]),
    .flt_write      (flt_write[4]),
    .flt_code       (flt_code[4]),
    .evt_accept     (evt_accept[4]),
    .evt_respond    (),
    .evt_fault      (evt_fault[4]),
    .evt_stall      (evt_stall[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64])
  );

  atu_lookup u_lookup5 (
    .clk            (clk),
    .rst_n          (part_rst_n[5]),
    .req_valid      (port5_req_valid),
    .req_ready      (port5_req_ready),
    .req_addr       (port5_req_addr),
    .req_write      (port5_req_write),
    .rsp_valid      (port5_rsp_valid),
    .rsp_addr       (port5_rsp_addr),
    .rsp_fault      (port5_rsp_fault),
    .rsp_code       (port5_rsp_code),
    .upd_op         (part_op[5]),
    .upd_wen        (part_wen[5]),
    .upd_ren        (part_ren[5]),
    .upd_dst        (part_dst[5]),
    .upd_src        (part_src[5]),
    .upd_wtag       (part_wtag[5]),
    .upd_rtag       (part_rtag[5]),
    .upd_data       (part_data[5]),
    .upd_open       (part_open[5]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[5]),
    .flt_addr       (flt_addr[5]),
    .flt_write      (flt_write[5]),
    .flt_code       (flt_code[5]),
    .evt_accept     (evt_accept[5]),
    .evt_respond    (),
    .evt_fault      (evt_fault[5]),
    .evt_stall      (evt_stall[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80])
  );

  atu_lookup u_lookup6 (
    .clk            (clk),
    .rst_n          (part_rst_n[6]),
    .req_valid      (port6_req_valid),
    .req_ready      (port6_req_ready),
    .req_addr       (port6_req_addr),
    .req_write      (port6_req_write),
    .rsp_valid      (port6_rsp_valid),
    .rsp_addr       (port6_rsp_addr),
    .rsp_fault      (port6_rsp_fault),
    .rsp_code       (port6_rsp_code),
    .upd_op         (part_op[6]),
    .upd_wen        (part_wen[6]),
    .upd_ren        (part_ren[6]),
    .upd_dst        (part_dst[6]),
    .upd_src        (part_src[6]),
    .upd_wtag       (part_wtag[6]),
    .upd_rtag       (part_rtag[6]),
    .upd_data       (part_data[6]),
    .upd_open       (part_open[6]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[6]),
    .flt_addr       (flt_addr[6]),
    .flt_write      (flt_write[6]),
    .flt_code       (flt_code[6]),
    .evt_accept     (evt_accept[6]),
    .evt_respond    (),
    .evt_fault      (evt_fault[6]),
    .evt_stall      (evt_stall[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[111:96]),
    .scan_out       (scan_out[111:96])
  );

  atu_lookup u_lookup7 (
    .clk            (clk),
    .rst_n          (part_rst_n[7]),
    .req_valid      (port7_req_valid),
    .req_ready      (port7_req_ready),
    .req_addr       (port7_req_addr),
    .req_write      (port7_req_write),
    .rsp_valid      (port7_rsp_valid),
    .rsp_addr       (port7_rsp_addr),
    .rsp_fault      (port7_rsp_fault),
    .rsp_code       (port7_rsp_code),
    .upd_op         (part_op[7]),
    .upd_wen        (part_wen[7]),
    .upd_ren        (part_ren[7]),
    .upd_dst        (part_dst[7]),
    .upd_src        (part_src[7]),
    .upd_wtag       (part_wtag[7]),
    .upd_rtag       (part_rtag[7]),
    .upd_data       (part_data[7]),
    .upd_open       (part_open[7]),
    .upd_rank       (),
    .upd_found      (),
    .upd_rank_valid (),
    .flt_valid      (flt_valid[7]),
    .flt_addr       (flt_addr[7]),
    .flt_write      (flt_write[7]),
    .flt_code       (flt_code[7]),
    .evt_accept     (evt_accept[7]),
    .evt_respond    (),
    .evt_fault      (evt_fault[7]),
    .evt_stall      (evt_stall[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[127:112]),
    .scan_out       (scan_out[127:112])
  );

  // Top chains are stitched by the flow.
  assign scan_out[143:128] = 16'd0;

  // FAULT LOG AND COUNTERS
  fault_log u_fault_log (
    .clk        (clk),
    .core_reset (core_reset),
    .flt_valid  (flt_valid),
    .flt_addr   (flt_addr),
    .flt_write  (flt_write),
    .flt_code   (flt_code),
    .pop        (start_pop),
    .pop_valid  (log_pop_valid),
    .pop_write  (log_pop_write),
    .pop_code   (log_pop_code),
    .pop_port   (log_pop_port),
    .pop_level  (log_pop_level),
    .pop_addr   (log_pop_addr),
    .nonempty   (log_nonempty),
    .dropped    (dropped)
  );

  port_counters u_port_counters (
    .clk           (clk),
    .core_reset    (core_reset),
    .evt_accept    (evt_accept),
    .evt_fault     (evt_fault),
    .evt_stall     (evt_stall),
    .dropped       (dropped),
    .snapshot      (start_snapshot),
    .snapshot_port (core_port),
    .snap_lookups  (core_snap_lookups),
    .snap_faults   (core_snap_faults),
    .snap_stalls   (core_snap_stalls),
    .snap_dropped  (core_snap_dropped)
  );

  // CLOCK CROSSINGS
  cmd_crossing u_cmd_crossing (
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .cmd_write         (cmd_write),
    .write_op          (write_op),
    .write_port        (write_port),
    .new_bound         (new_bound),
    .new_length        (new_length),
    .new_target        (new_target),
    .new_perm          (new_perm),
    .status_fresh      (status_fresh),
    .status_busy       (status_busy),
    .status_seq        (status_seq),
    .status_core_reset (status_core_reset),
    .core_reset_seen   (core_reset_seen),
    .cmd_ready         (cmd_ready),
    .cmd_pending       (cmd_pending),
    .cmd_finished      (cmd_finished),
    .cmd_aborted       (cmd_aborted),
    .pending_op        (pending_op),
    .clk               (clk),
    .core_reset        (core_reset),
    .run               (run),
    .engine_ready      (engine_ready),
    .start_insert      (start_insert),
    .start_delete      (start_delete),
    .start_pop         (start_pop),
    .start_snapshot    (start_snapshot),
    .command_busy      (command_busy),
    .core_seq          (core_seq),
    .core_port         (core_port),
    .core_bound        (core_bound),
    .core_length       (core_length),
    .core_target       (core_target),
    .core_perm         (core_perm)
  );

  assign status_live = {
    core_snap_dropped,
    core_snap_stalls,
    core_snap_faults,
    core_snap_lookups,
    log_pop_addr,
    log_pop_level,
    log_pop_port,
    log_pop_code,
    log_pop_write,
    log_pop_valid,
    core_reset_flag,
    core_cleared,
    core_seq,
    core_result,
    table_count,
    command_busy || engine_busy
  };

  status_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .clk               (clk),
    .core_reset        (core_reset),
    .status_live       (status_live),
    .core_reset_flag   (core_reset_flag),
    .log_nonempty      (log_nonempty),
    .pclk              (pclk),
    .apb_reset         (apb_reset),
    .status_copy       (status_copy),
    .status_fresh      (status_fresh),
    .core_reset_seen   (core_reset_seen),
    .log_nonempty_seen (log_nonempty_seen)
  );

  assign {
    snap_dropped,
    snap_stalls,
    snap_faults,
    snap_lookups,
    pop_addr,
    pop_level,
    pop_port,
    pop_code,
    pop_write,
    pop_valid,
    status_core_reset,
    status_cleared,
    status_seq,
    status_result,
    status_count,
    status_busy
  } = status_copy;

  // APB REGISTER FILE
  apb_regfile u_apb_regfile (
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq_fault         (irq_fault),
    .apb_reset         (apb_reset),
    .cmd_write         (cmd_write),
    .write_op          (write_op),
    .write_port        (write_port),
    .new_bound         (new_bound),
    .new_length        (new_length),
    .new_target        (new_target),
    .new_perm          (new_perm),
    .cmd_ready         (cmd_ready),
    .cmd_pending       (cmd_pending),
    .cmd_finished      (cmd_finished),
    .cmd_aborted       (cmd_aborted),
    .pending_op        (pending_op),
    .status_busy       (status_busy),
    .status_count      (status_count),
    .status_result     (status_result),
    .status_seq        (status_seq),
    .status_cleared    (status_cleared),
    .status_core_reset (status_core_reset),
    .core_reset_seen   (core_reset_seen),
    .pop_valid         (pop_valid),
    .pop_write         (pop_write),
    .pop_code          (pop_code),
    .pop_port          (pop_port),
    .pop_level         (pop_level),
    .pop_addr          (pop_addr),
    .snap_lookups      (snap_lookups),
    .snap_faults       (snap_faults),
    .snap_stalls       (snap_stalls),
    .snap_dropped      (snap_dropped),
    .log_nonempty_seen (log_nonempty_seen)
  );

endmodule
