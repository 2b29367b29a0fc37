module ovl_top
  import ovl_pkg::*;
(
  input  logic         desc_p0_valid,
  input  logic [255:0] desc_p0_data,
  input  logic         desc_p1_valid,
  input  logic [255:0] desc_p1_data,
  input  logic         desc_p2_valid,
  input  logic [255:0] desc_p2_data,
  input  logic         desc_p3_valid,
  input  logic [255:0] desc_p3_data,
  input  logic         desc_p4_valid,
  input  logic [255:0] desc_p4_data,
  input  logic         desc_p5_valid,
  input  logic [255:0] desc_p5_data,
  input  logic         desc_p6_valid,
  input  logic [255:0] desc_p6_data,
  input  logic         desc_p7_valid,
  input  logic [255:0] desc_p7_data,
  output logic         res_p0_valid,
  output logic [63:0]  res_p0_data,
  output logic         res_p1_valid,
  output logic [63:0]  res_p1_data,
  output logic         res_p2_valid,
  output logic [63:0]  res_p2_data,
  output logic         res_p3_valid,
  output logic [63:0]  res_p3_data,
  output logic         res_p4_valid,
  output logic [63:0]  res_p4_data,
  output logic         res_p5_valid,
  output logic [63:0]  res_p5_data,
  output logic         res_p6_valid,
  output logic [63:0]  res_p6_data,
  output logic         res_p7_valid,
  output logic [63:0]  res_p7_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  output logic         vdd_sw_req,
  input  logic         vdd_sw_good,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  localparam int RES_W = 64;
  localparam int SWITCHED = PIPES - SWITCHED_FIRST;

  logic                             rst_n;
  logic                             hrst_n;
  logic                             test_enable;

  // partition pins, before and after the clamps
  logic [PIPES-1:0]                 pipe_clk;
  logic [PIPES-1:0]                 pipe_rst_n;
  logic [PIPES-1:0]                 raw_res_valid;
  logic [PIPES-1:0][RES_W-1:0]      raw_res_data;
  logic [PIPES-1:0]                 raw_bc_credit;
  logic [PIPES-1:0]                 raw_lrn_valid;
  logic [PIPES-1:0][LRN_W-1:0]      raw_lrn_data;
  logic [PIPES-1:0]                 raw_rb_valid;
  logic [PIPES-1:0][ROW_W-1:0]      raw_rb_data;
  logic [PIPES-1:0]                 raw_mbist_done;
  logic [PIPES-1:0][MACROS-1:0]     raw_mbist_fail;
  logic [PIPES-1:0]                 raw_pipe_ready;
  logic [PIPES-1:0][SCAN_CHAINS-1:0] raw_scan_out;
  logic [PIPES-1:0]                 res_valid;
  logic [PIPES-1:0][RES_W-1:0]      res_data;
  logic [PIPES-1:0]                 bc_credit;
  logic [PIPES-1:0]                 lrn_valid;
  logic [PIPES-1:0][LRN_W-1:0]      lrn_data;
  logic [PIPES-1:0]                 rb_valid;
  logic [PIPES-1:0][ROW_W-1:0]      rb_data;
  logic [PIPES-1:0]                 mbist_done;
  logic [PIPES-1:0][MACROS-1:0]     mbist_fail;
  logic [PIPES-1:0]                 pipe_ready;
  logic [PIPES-1:0][SCAN_CHAINS-1:0] pipe_scan_out;
  logic [PIPES-1:0][SCAN_CHAINS-1:0] pipe_scan_in;
  logic [PIPES-1:0]                 bc_valid;
  logic [PIPES-1:0][BC_W-1:0]       bc_data;
  logic [PIPES-1:0]                 mbist_start;

  // AHB crossing
  logic                             req;
  logic                             req_flush;
  logic [9:0]                       req_addr;
  logic                             req_write;
  logic [31:0]                      req_wdata;
  logic                             ack;
  logic [31:0]                      ack_rdata;
  logic                             ack_error;
  logic                             core_up;
  logic                             irq_core;

  // register access
  logic                             access_valid;
  logic [9:0]                       access_addr;
  logic                             access_write;
  logic [31:0]                      access_wdata;
  logic                             access_done;
  logic [31:0]                      access_rdata;
  logic                             access_error;

  // table control
  logic [PIPES-1:0]                 service_req;
  logic                             learn_enable;
  logic                             cmd_valid;
  logic                             cmd_ready;
  logic [1:0]                       cmd_op;
  logic [2:0]                       cmd_pipe;
  logic [3:0]                       cmd_table;
  logic [7:0]                       cmd_index;
  logic [ROW_W-1:0]                 cmd_data;
  logic                             cmd_done;
  logic                             cmd_error;
  logic [ROW_W-1:0]                 cmd_rdata;
  logic [PIPES-1:0]                 in_service;
  logic [PIPES-1:0]                 bc_mask;
  logic                             engine_busy;
  logic                             pending_full;
  logic [PIPES-1:0]                 lrn_drop;
  logic                             insert_done;
  logic                             move_done;
  logic                             insert_fail;
  logic                             merge_done;
  logic                             redo_done;

  // power control
  logic                             power_request;
  logic [2:0]                       power_state;
  logic                             power_good;
  logic                             power_clamped;
  logic                             power_vdd_req;
  logic                             power_fault;
  logic                             power_done;
  logic                             sw_leave;
  logic                             sw_drained;
  logic                             sw_fault;
  logic                             sw_restored;
  logic [PIPES-1:0]                 pipe_in_reset;
  logic [PIPES-1:0]                 pipe_powered;
  logic                             clock_enable;
  logic [SWITCHED-1:0]              result_clamp_n;
  logic [SWITCHED-1:0]              spine_clamp_n;

  // memory BIST access
  logic                             mbist_request;
  logic [PIPES-1:0]                 mbist_pipes;
  logic                             mbist_refused;
  logic [PIPES-1:0]                 mbist_finished;
  logic [PIPES-1:0]                 mbist_failed;
  logic [PIPES-1:0]                 mbist_running;
  logic [PIPES-1:0][MACROS-1:0]     mbist_fail_bits;
  logic                             mbist_event;

  // reset synchronizers
  ovl_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (rst_n)
  );

  ovl_sync #(.WIDTH(1)) u_hclk_reset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hrst_n)
  );

  assign test_enable = scan_en | test_mode;

  // AHB slave and its core side
  ovl_ahb_slave u_ahb_slave (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .req       (req),
    .req_flush (req_flush),
    .req_addr  (req_addr),
    .req_write (req_write),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ack_error (ack_error),
    .core_up   (core_up),
    .irq_core  (irq_core),
    .irq       (ahb_irq)
  );

  ovl_ahb_bridge u_ahb_bridge (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .req          (req),
    .req_flush    (req_flush),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .core_up      (core_up),
    .access_valid (access_valid),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // registers
  ovl_regs u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .access_valid    (access_valid),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .service_req     (service_req),
    .learn_enable    (learn_enable),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_pipe        (cmd_pipe),
    .cmd_table       (cmd_table),
    .cmd_index       (cmd_index),
    .cmd_data        (cmd_data),
    .cmd_done        (cmd_done),
    .cmd_error       (cmd_error),
    .cmd_rdata       (cmd_rdata),
    .in_service      (in_service),
    .bc_mask         (bc_mask),
    .engine_busy     (engine_busy),
    .pending_full    (pending_full),
    .lrn_drop        (lrn_drop),
    .insert_done     (insert_done),
    .move_done       (move_done),
    .insert_fail     (insert_fail),
    .merge_done      (merge_done),
    .redo_done       (redo_done),
    .pipe_ready      (pipe_ready),
    .power_request   (power_request),
    .power_state     (power_state),
    .power_good      (power_good),
    .power_clamped   (power_clamped),
    .power_vdd_req   (power_vdd_req),
    .power_fault     (power_fault),
    .power_done      (power_done),
    .mbist_request   (mbist_request),
    .mbist_pipes     (mbist_pipes),
    .mbist_refused   (mbist_refused),
    .mbist_finished  (mbist_finished),
    .mbist_failed    (mbist_failed),
    .mbist_running   (mbist_running),
    .mbist_fail_bits (mbist_fail_bits),
    .mbist_event     (mbist_event),
    .irq             (irq_core)
  );

  // power sequencer
  ovl_power_seq u_power_seq (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .power_request  (power_request),
    .vdd_sw_good    (vdd_sw_good),
    .sw_leave       (sw_leave),
    .sw_drained     (sw_drained),
    .sw_fault       (sw_fault),
    .sw_restored    (sw_restored),
    .pipe_in_reset  (pipe_in_reset),
    .pipe_powered   (pipe_powered),
    .pipe_rst_n     (pipe_rst_n),
    .clock_enable   (clock_enable),
    .result_clamp_n (result_clamp_n),
    .spine_clamp_n  (spine_clamp_n),
    .vdd_sw_req     (vdd_sw_req),
    .state          (power_state),
    .good           (power_good),
    .clamped        (power_clamped),
    .request_on     (power_vdd_req),
    .power_fault    (power_fault),
    .power_done     (power_done)
  );

  // memory BIST access
  ovl_mbist_access u_mbist_access (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .request       (mbist_request),
    .request_pipes (mbist_pipes),
    .refused       (mbist_refused),
    .in_service    (in_service),
    .pipe_powered  (pipe_powered),
    .pipe_in_reset (pipe_in_reset),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .finished      (mbist_finished),
    .failed        (mbist_failed),
    .running       (mbist_running),
    .fail_bits     (mbist_fail_bits),
    .finish_event  (mbist_event)
  );

  // table control
  ovl_table_ctrl u_table_ctrl (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pipe_lrn_valid (lrn_valid),
    .pipe_lrn_data  (lrn_data),
    .pipe_rb_valid  (rb_valid),
    .pipe_rb_data   (rb_data),
    .pipe_credit    (bc_credit),
    .pipe_ready     (pipe_ready),
    .pipe_bc_valid  (bc_valid),
    .pipe_bc_data   (bc_data),
    .pipe_in_reset  (pipe_in_reset),
    .pipe_powered   (pipe_powered),
    .sw_leave       (sw_leave),
    .sw_drained     (sw_drained),
    .sw_fault       (sw_fault),
    .sw_restored    (sw_restored),
    .service_req    (service_req),
    .learn_enable   (learn_enable),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_pipe       (cmd_pipe),
    .cmd_table      (cmd_table),
    .cmd_index      (cmd_index),
    .cmd_data       (cmd_data),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_rdata      (cmd_rdata),
    .in_service     (in_service),
    .bc_mask        (bc_mask),
    .engine_busy    (engine_busy),
    .pending_full   (pending_full),
    .lrn_drop       (lrn_drop),
    .insert_done    (insert_done),
    .move_done      (move_done),
    .insert_fail    (insert_fail),
    .merge_done     (merge_done),
    .redo_done      (redo_done)
  );

  // partition clocks, gated for pipes 4 to 7
  assign pipe_clk[SWITCHED_FIRST-1:0] = {SWITCHED_FIRST{core_clk}};

  ovl_clock_gate u_clock_gate4 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (pipe_clk[4])
  );

  ovl_clock_gate u_clock_gate5 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (pipe_clk[5])
  );

  ovl_clock_gate u_clock_gate6 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (pipe_clk[6])
  );

  ovl_clock_gate u_clock_gate7 (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (pipe_clk[7])
  );

  // scan chains through the pipes in order
  assign pipe_scan_in[0] = scan_in[SCAN_CHAINS-1:0];

  for (genvar p = 1; p < PIPES; p++) begin : g_scan
    assign pipe_scan_in[p] = pipe_scan_out[p - 1];
  end

  assign scan_out[SCAN_CHAINS-1:0] = pipe_scan_out[PIPES-1];
  assign scan_out[SCAN_CHAINS] = scan_in[SCAN_CHAINS];

  // pipes 0 to 3 are always on
  assign res_valid[SWITCHED_FIRST-1:0] = raw_res_valid[SWITCHED_FIRST-1:0];
  assign res_data[SWITCHED_FIRST-1:0] = raw_res_data[SWITCHED_FIRST-1:0];
  assign bc_credit[SWITCHED_FIRST-1:0] = raw_bc_credit[SWITCHED_FIRST-1:0];
  assign lrn_valid[SWITCHED_FIRST-1:0] = raw_lrn_valid[SWITCHED_FIRST-1:0];
  assign lrn_data[SWITCHED_FIRST-1:0] = raw_lrn_data[SWITCHED_FIRST-1:0];
  assign rb_valid[SWITCHED_FIRST-1:0] = raw_rb_valid[SWITCHED_FIRST-1:0];
  assign rb_data[SWITCHED_FIRST-1:0] = raw_rb_data[SWITCHED_FIRST-1:0];
  assign mbist_done[SWITCHED_FIRST-1:0] = raw_mbist_done[SWITCHED_FIRST-1:0];
  assign mbist_fail[SWITCHED_FIRST-1:0] = raw_mbist_fail[SWITCHED_FIRST-1:0];
  assign pipe_ready[SWITCHED_FIRST-1:0] = raw_pipe_ready[SWITCHED_FIRST-1:0];
  assign pipe_scan_out[SWITCHED_FIRST-1:0] = raw_scan_out[SWITCHED_FIRST-1:0];

  // clamps on every output of the switched pipes
  for (genvar p = SWITCHED_FIRST; p < PIPES; p++) begin : g_clamp
    ovl_clamp #(.WIDTH(1)) u_clamp_res_valid (
      .data    (raw_res_valid[p]),
      .clamp_n (result_clamp_n[p - SWITCHED_FIRST]),
      .clamped (res_valid[p])
    );

    ovl_clamp #(.WIDTH(RES_W)) u_clamp_res_data (
      .data    (raw_res_data[p]),
      .clamp_n (result_clamp_n[p - SWITCHED_FIRST]),
      .clamped (res_data[p])
    );

    ovl_clamp #(.WIDTH(1)) u_clamp_bc_credit (
      .data    (raw_bc_credit[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (bc_credit[p])
    );

    ovl_clamp #(.WIDTH(1)) u_clamp_lrn_valid (
      .data    (raw_lrn_valid[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (lrn_valid[p])
    );

    ovl_clamp #(.WIDTH(LRN_W)) u_clamp_lrn_data (
      .data    (raw_lrn_data[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (lrn_data[p])
    );

    ovl_clamp #(.WIDTH(1)) u_clamp_rb_valid (
      .data    (raw_rb_valid[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (rb_valid[p])
    );

    ovl_clamp #(.WIDTH(ROW_W)) u_clamp_rb_data (
      .data    (raw_rb_data[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (rb_data[p])
    );

    ovl_clamp #(.WIDTH(1)) u_clamp_mbist_done (
      .data    (raw_mbist_done[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (mbist_done[p])
    );

    ovl_clamp #(.WIDTH(MACROS)) u_clamp_mbist_fail (
      .data    (raw_mbist_fail[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (mbist_fail[p])
    );

    ovl_clamp #(.WIDTH(1)) u_clamp_pipe_ready (
      .data    (raw_pipe_ready[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (pipe_ready[p])
    );

    ovl_clamp #(.WIDTH(SCAN_CHAINS)) u_clamp_scan_out (
      .data    (raw_scan_out[p]),
      .clamp_n (spine_clamp_n[p - SWITCHED_FIRST]),
      .clamped (pipe_scan_out[p])
    );
  end

  // partitions
  ovl_pipe u_pipe0 (
    .core_clk    (pipe_clk[0]),
    .pipe_rst_n  (pipe_rst_n[0]),
    .desc_valid  (desc_p0_valid),
    .desc_data   (desc_p0_data),
    .res_valid   (raw_res_valid[0]),
    .res_data    (raw_res_data[0]),
    .bc_valid    (bc_valid[0]),
    .bc_data     (bc_data[0]),
    .bc_credit   (raw_bc_credit[0]),
    .lrn_valid   (raw_lrn_valid[0]),
    .lrn_data    (raw_lrn_data[0]),
    .rb_valid    (raw_rb_valid[0]),
    .rb_data     (raw_rb_data[0]),
    .mbist_start (mbist_start[0]),
    .mbist_done  (raw_mbist_done[0]),
    .mbist_fail  (raw_mbist_fail[0]),
    .pipe_ready  (raw_pipe_ready[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[0]),
    .scan_out    (raw_scan_out[0])
  );

  ovl_pipe u_pipe1 (
    .core_clk    (pipe_clk[1]),
    .pipe_rst_n  (pipe_rst_n[1]),
    .desc_valid  (desc_p1_valid),
    .desc_data   (desc_p1_data),
    .res_valid   (raw_res_valid[1]),
    .res_data    (raw_res_data[1]),
    .bc_valid    (bc_valid[1]),
    .bc_data     (bc_data[1]),
    .bc_credit   (raw_bc_credit[1]),
    .lrn_valid   (raw_lrn_valid[1]),
    .lrn_data    (raw_lrn_data[1]),
    .rb_valid    (raw_rb_valid[1]),
    .rb_data     (raw_rb_data[1]),
    .mbist_start (mbist_start[1]),
    .mbist_done  (raw_mbist_done[1]),
    .mbist_fail  (raw_mbist_fail[1]),
    .pipe_ready  (raw_pipe_ready[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[1]),
    .scan_out    (raw_scan_out[1])
  );

  ovl_pipe u_pipe2 (
    .core_clk    (pipe_clk[2]),
    .pipe_rst_n  (pipe_rst_n[2]),
    .desc_valid  (desc_p2_valid),
    .desc_data   (desc_p2_data),
    .res_valid   (raw_res_valid[2]),
    .res_data    (raw_res_data[2]),
    .bc_valid    (bc_valid[2]),
    .bc_data     (bc_data[2]),
    .bc_credit   (raw_bc_credit[2]),
    .lrn_valid   (raw_lrn_valid[2]),
    .lrn_data    (raw_lrn_data[2]),
    .rb_valid    (raw_rb_valid[2]),
    .rb_data     (raw_rb_data[2]),
    .mbist_start (mbist_start[2]),
    .mbist_done  (raw_mbist_done[2]),
    .mbist_fail  (raw_mbist_fail[2]),
    .pipe_ready  (raw_pipe_ready[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[2]),
    .scan_out    (raw_scan_out[2])
  );

  ovl_pipe u_pipe3 (
    .core_clk    (pipe_clk[3]),
    .pipe_rst_n  (pipe_rst_n[3]),
    .desc_valid  (desc_p3_valid),
    .desc_data   (desc_p3_data),
    .res_valid   (raw_res_valid[3]),
    .res_data    (raw_res_data[3]),
    .bc_valid    (bc_valid[3]),
    .bc_data     (bc_data[3]),
    .bc_credit   (raw_bc_credit[3]),
    .lrn_valid   (raw_lrn_valid[3]),
    .lrn_data    (raw_lrn_data[3]),
    .rb_valid    (raw_rb_valid[3]),
    .rb_data     (raw_rb_data[3]),
    .mbist_start (mbist_start[3]),
    .mbist_done  (raw_mbist_done[3]),
    .mbist_fail  (raw_mbist_fail[3]),
    .pipe_ready  (raw_pipe_ready[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[3]),
    .scan_out    (raw_scan_out[3])
  );

  ovl_pipe u_pipe4 (
    .core_clk    (pipe_clk[4]),
    .pipe_rst_n  (pipe_rst_n[4]),
    .desc_valid  (desc_p4_valid),
    .desc_data   (desc_p4_data),
    .res_valid   (raw_res_valid[4]),
    .res_data    (raw_res_data[4]),
    .bc_valid    (bc_valid[4]),
    .bc_data     (bc_data[4]),
    .bc_credit   (raw_bc_credit[4]),
    .lrn_valid   (raw_lrn_valid[4]),
    .lrn_data    (raw_lrn_data[4]),
    .rb_valid    (raw_rb_valid[4]),
    .rb_data     (raw_rb_data[4]),
    .mbist_start (mbist_start[4]),
    .mbist_done  (raw_mbist_done[4]),
    .mbist_fail  (raw_mbist_fail[4]),
    .pipe_ready  (raw_pipe_ready[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[4]),
    .scan_out    (raw_scan_out[4])
  );

  ovl_pipe u_pipe5 (
    .core_clk    (pipe_clk[5]),
    .pipe_rst_n  (pipe_rst_n[5]),
    .desc_valid  (desc_p5_valid),
    .desc_data   (desc_p5_data),
    .res_valid   (raw_res_valid[5]),
    .res_data    (raw_res_data[5]),
    .bc_valid    (bc_valid[5]),
    .bc_data     (bc_data[5]),
    .bc_credit   (raw_bc_credit[5]),
    .lrn_valid   (raw_lrn_valid[5]),
    .lrn_data    (raw_lrn_data[5]),
    .rb_valid    (raw_rb_valid[5]),
    .rb_data     (raw_rb_data[5]),
    .mbist_start (mbist_start[5]),
    .mbist_done  (raw_mbist_done[5]),
    .mbist_fail  (raw_mbist_fail[5]),
    .pipe_ready  (raw_pipe_ready[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[5]),
    .scan_out    (raw_scan_out[5])
  );

  ovl_pipe u_pipe6 (
    .core_clk    (pipe_clk[6]),
    .pipe_rst_n  (pipe_rst_n[6]),
    .desc_valid  (desc_p6_valid),
    .desc_data   (desc_p6_data),
    .res_valid   (raw_res_valid[6]),
    .res_data    (raw_res_data[6]),
    .bc_valid    (bc_valid[6]),
    .bc_data     (bc_data[6]),
    .bc_credit   (raw_bc_credit[6]),
    .lrn_valid   (raw_lrn_valid[6]),
    .lrn_data    (raw_lrn_data[6]),
    .rb_valid    (raw_rb_valid[6]),
    .rb_data     (raw_rb_data[6]),
    .mbist_start (mbist_start[6]),
    .mbist_done  (raw_mbist_done[6]),
    .mbist_fail  (raw_mbist_fail[6]),
    .pipe_ready  (raw_pipe_ready[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[6]),
    .scan_out    (raw_scan_out[6])
  );

  ovl_pipe u_pipe7 (
    .core_clk    (pipe_clk[7]),
    .pipe_rst_n  (pipe_rst_n[7]),
    .desc_valid  (desc_p7_valid),
    .desc_data   (desc_p7_data),
    .res_valid   (raw_res_valid[7]),
    .res_data    (raw_res_data[7]),
    .bc_valid    (bc_valid[7]),
    .bc_data     (bc_data[7]),
    .bc_credit   (raw_bc_credit[7]),
    .lrn_valid   (raw_lrn_valid[7]),
    .lrn_data    (raw_lrn_data[7]),
    .rb_valid    (raw_rb_valid[7]),
    .rb_data     (raw_rb_data[7]),
    .mbist_start (mbist_start[7]),
    .mbist_done  (raw_mbist_done[7]),
    .mbist_fail  (raw_mbist_fail[7]),
    .pipe_ready  (raw_pipe_ready[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (pipe_scan_in[7]),
    .scan_out    (raw_scan_out[7])
  );

  // results
  assign res_p0_valid = res_valid[0];
  assign res_p0_data = res_data[0];
  assign res_p1_valid = res_valid[1];
  assign res_p1_data = res_data[1];
  assign res_p2_valid = res_valid[2];
  assign res_p2_data = res_data[2];
  assign res_p3_valid = res_valid[3];
  assign res_p3_data = res_data[3];
  assign res_p4_valid = res_valid[4];
  assign res_p4_data = res_data[4];
  assign res_p5_valid = res_valid[5];
  assign res_p5_data = res_data[5];
  assign res_p6_valid = res_valid[6];
  assign res_p6_data = res_data[6];
  assign res_p7_valid = res_valid[7];
  assign res_p7_data = res_data[7];

endmodule
