module ovl_table_ctrl
  import ovl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [7:0]          pipe_lrn_valid,
  input  logic [7:0][88:0]    pipe_lrn_data,
  input  logic [7:0]          pipe_rb_valid,
  input  logic [7:0][127:0]   pipe_rb_data,
  input  logic [7:0]          pipe_credit,
  input  logic [7:0]          pipe_ready,
  output logic [7:0]          pipe_bc_valid,
  output logic [7:0][142:0]   pipe_bc_data,

  input  logic [7:0]          pipe_in_reset,
  input  logic [7:0]          pipe_powered,
  input  logic                sw_leave,
  output logic                sw_drained,
  input  logic                sw_fault,
  output logic                sw_restored,

  input  logic [7:0]          service_req,
  input  logic                learn_enable,
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [1:0]          cmd_op,
  input  logic [2:0]          cmd_pipe,
  input  logic [3:0]          cmd_table,
  input  logic [7:0]          cmd_index,
  input  logic [127:0]        cmd_data,
  output logic                cmd_done,
  output logic                cmd_error,
  output logic [127:0]        cmd_rdata,

  output logic [7:0]          in_service,
  output logic [7:0]          bc_mask,
  output logic                engine_busy,
  output logic                pending_full,
  output logic [7:0]          lrn_drop,
  output logic                insert_done,
  output logic                move_done,
  output logic                insert_fail,
  output logic                merge_done,
  output logic                redo_done
);

  localparam int SOURCE_SERVICE = 0;
  localparam int SOURCE_PENDING = 1;
  localparam int SOURCE_ENGINE = 2;
  localparam logic [PIPES-1:0] SWITCHED = ~((PIPES'(1) << SWITCHED_FIRST) - PIPES'(1));

  logic [PIPES-1:0]             queue_valid;
  logic [PIPES-1:0][LRN_W-1:0]  queue_data;
  logic [PIPES-1:0]             queue_pop;
  logic                         request_valid;
  logic [LRN_W-1:0]             request_data;
  logic                         request_taken;

  logic                         head_valid;
  logic [2:0]                   head_index;
  logic [KEY_W-1:0]             head_key;
  logic [IP_W-1:0]              head_vtep;
  logic                         take;
  logic                         retire;
  logic                         retire_keep;
  logic                         retire_drop;
  logic [2:0]                   retire_index;
  logic                         engine_hold;
  logic                         resend_all;
  logic                         direct_join;
  logic                         resend_busy;
  logic [PENDING-1:0]           entry_valid;
  logic                         pending_message_valid;
  logic [BC_W-1:0]              pending_message;

  logic [PIPES-1:0]             mask;
  logic [PIPES-1:0]             usable;
  logic [PIPES-1:0]             leaving;
  logic [PIPES-1:0]             lost;
  logic [PIPES-1:0]             join_wait;
  logic                         sweep_join;
  logic                         sweep_finish;
  logic                         sweep_abandon;
  logic [PIPES-1:0]             sweep_set;
  logic                         service_message_valid;
  logic [BC_W-1:0]              service_message;
  logic [PIPES-1:0]             service_target;

  logic [PIPES-1:0]             available;
  logic [PIPES-1:0]             credits_full;
  logic                         final_retired;
  logic                         snapshot;
  logic [PIPES-1:0]             sent;

  logic                         read_room;
  logic [PIPES-1:0]             outstanding_pipes;
  logic                         row_valid;
  logic [ROW_W-1:0]             row_data;
  logic                         row_pop;
  logic                         read_abort;
  logic                         read_sent;
  logic [2:0]                   read_pipe;

  logic                         command_start;
  logic                         sweep_start;
  logic                         insert_start;
  logic                         command_owner;
  logic                         sweep_owner;
  logic                         insert_owner;
  logic                         command_finish;
  logic                         sweep_finish_engine;
  logic                         insert_finish;
  logic                         sweep_want;
  logic                         sweep_active;

  logic                         command_message_valid;
  logic [BC_W-1:0]              command_message;
  logic [PIPES-1:0]             command_target;
  logic                         command_row_pop;
  logic                         command_read_abort;
  logic                         sweep_message_valid;
  logic [BC_W-1:0]              sweep_message;
  logic [PIPES-1:0]             sweep_target;
  logic                         sweep_row_pop;
  logic                         sweep_read_abort;
  logic                         insert_message_valid;
  logic [BC_W-1:0]              insert_message;
  logic [PIPES-1:0]             insert_target;
  logic                         insert_message_final;
  logic                         insert_row_pop;
  logic                         insert_read_abort;
  logic [4:0]                   config_index;
  logic [IP_W-1:0]              config_value;

  logic                         engine_message_valid;
  logic [BC_W-1:0]              engine_message;
  logic [PIPES-1:0]             engine_target;
  logic [2:0]                   source_valid;
  logic [2:0][BC_W-1:0]         source_message;
  logic [2:0][PIPES-1:0]        source_target;
  logic [2:0]                   source_taken;
  logic                         engine_taken;
  logic                         table_written;
  logic                         config_written;

  // learning queues
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : queues
    ovl_learn_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .learn_enable (learn_enable),
      .lrn_valid    (pipe_lrn_valid[pipe]),
      .lrn_data     (pipe_lrn_data[pipe]),
      .pop          (queue_pop[pipe]),
      .head_valid   (queue_valid[pipe]),
      .head_data    (queue_data[pipe]),
      .drop         (lrn_drop[pipe])
    );
  end

  ovl_learn_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (queue_valid),
    .head_data     (queue_data),
    .request_taken (request_taken),
    .pop           (queue_pop),
    .request_valid (request_valid),
    .request_data  (request_data)
  );

  // pending-insert table
  ovl_pending_table u_pending (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_data  (request_data),
    .request_taken (request_taken),
    .merge_done    (merge_done),
    .engine_hold   (engine_hold),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_key      (head_key),
    .head_vtep     (head_vtep),
    .take          (take),
    .retire        (retire),
    .retire_keep   (retire_keep),
    .retire_drop   (retire_drop),
    .retire_index  (retire_index),
    .redo_done     (redo_done),
    .resend_all    (resend_all || direct_join),
    .resend_busy   (resend_busy),
    .message_valid (pending_message_valid),
    .message       (pending_message),
    .message_taken (source_taken[SOURCE_PENDING]),
    .entry_valid   (entry_valid),
    .full          (pending_full)
  );

  // mask and service
  ovl_service_mask u_service (
    .clk            (clk),
    .rst_n          (rst_n),
    .pipe_ready     (pipe_ready),
    .pipe_powered   (pipe_powered),
    .pipe_in_reset  (pipe_in_reset),
    .sw_leave       (sw_leave),
    .sw_fault       (sw_fault),
    .service_req    (service_req),
    .table_written  (table_written),
    .written_pipes  (table_written ? sent : '0),
    .config_written (config_written),
    .sweep_join     (sweep_join),
    .sweep_finish   (sweep_finish),
    .sweep_abandon  (sweep_abandon),
    .sweep_set      (sweep_set),
    .join_wait      (join_wait),
    .direct_join    (direct_join),
    .mask           (mask),
    .usable         (usable),
    .leaving        (leaving),
    .lost           (lost),
    .in_service     (in_service),
    .sw_restored    (sw_restored),
    .message_valid  (service_message_valid),
    .message        (service_message),
    .message_target (service_target),
    .message_taken  (source_taken[SOURCE_SERVICE])
  );

  // engine jobs
  ovl_engine_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .command_want   (cmd_valid),
    .sweep_want     (sweep_want),
    .insert_want    (head_valid && mask[0]),
    .command_finish (command_finish),
    .sweep_finish   (sweep_finish_engine),
    .insert_finish  (insert_finish),
    .command_start  (command_start),
    .sweep_start    (sweep_start),
    .insert_start   (insert_start),
    .command_owner  (command_owner),
    .sweep_owner    (sweep_owner),
    .insert_owner   (insert_owner)
  );

  assign cmd_ready = command_start;

  ovl_command_service u_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (command_start),
    .finish            (command_finish),
    .cmd_op            (cmd_op),
    .cmd_pipe          (cmd_pipe),
    .cmd_table         (cmd_table),
    .cmd_index         (cmd_index),
    .cmd_data          (cmd_data),
    .cmd_done          (cmd_done),
    .cmd_error         (cmd_error),
    .cmd_rdata         (cmd_rdata),
    .mask              (mask),
    .usable            (usable),
    .read_room         (read_room),
    .outstanding_pipes (outstanding_pipes),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_pop           (command_row_pop),
    .read_abort        (command_read_abort),
    .message_valid     (command_message_valid),
    .message           (command_message),
    .message_target    (command_target),
    .message_taken     (engine_taken && command_owner),
    .config_index      (config_index),
    .config_value      (config_value)
  );

  ovl_restore_sweep u_sweep (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (sweep_start),
    .finish            (sweep_finish_engine),
    .want              (sweep_want),
    .active            (sweep_active),
    .pause             (cmd_valid),
    .join_wait         (join_wait),
    .mask              (mask),
    .leaving           (leaving),
    .sweep_join        (sweep_join),
    .sweep_finish      (sweep_finish),
    .sweep_abandon     (sweep_abandon),
    .sweep_set         (sweep_set),
    .resend_all        (resend_all),
    .resend_busy       (resend_busy),
    .read_room         (read_room),
    .outstanding_pipes (outstanding_pipes),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_pop           (sweep_row_pop),
    .read_abort        (sweep_read_abort),
    .message_valid     (sweep_message_valid),
    .message           (sweep_message),
    .message_target    (sweep_target),
    .message_taken     (engine_taken && sweep_owner),
    .config_index      (config_index),
    .config_value      (config_value)
  );

  ovl_insert_engine u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (insert_start),
    .finish            (insert_finish),
    .master_in_mask    (mask[0]),
    .head_index        (head_index),
    .head_key          (head_key),
    .head_vtep         (head_vtep),
    .take              (take),
    .retire            (retire),
    .retire_keep       (retire_keep),
    .retire_drop       (retire_drop),
    .retire_index      (retire_index),
    .hold              (engine_hold),
    .read_room         (read_room),
    .outstanding_pipes (outstanding_pipes),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_pop           (insert_row_pop),
    .read_abort        (insert_read_abort),
    .message_valid     (insert_message_valid),
    .message           (insert_message),
    .message_target    (insert_target),
    .message_final     (insert_message_final),
    .message_taken     (engine_taken && insert_owner),
    .final_retired     (final_retired),
    .insert_done       (insert_done),
    .move_done         (move_done),
    .insert_fail       (insert_fail)
  );

  // engine port, owned by one job at a time
  always_comb begin
    engine_message_valid = 1'b0;
    engine_message = insert_message;
    engine_target = insert_target;
    if (command_owner) begin
      engine_message_valid = command_message_valid;
      engine_message = command_message;
      engine_target = command_target;
    end else if (sweep_owner) begin
      engine_message_valid = sweep_message_valid;
      engine_message = sweep_message;
      engine_target = sweep_target;
    end else if (insert_owner) begin
      engine_message_valid = insert_message_valid;
    end
  end

  assign row_pop = command_row_pop || sweep_row_pop || insert_row_pop;
  assign read_abort = command_read_abort || sweep_read_abort || insert_read_abort;

  // broadcast
  assign source_valid = {engine_message_valid, pending_message_valid, service_message_valid};
  assign source_message = {engine_message, pending_message, service_message};
  assign source_target = {engine_target, {PIPES{1'b1}}, service_target};
  assign engine_taken = source_taken[SOURCE_ENGINE];

  ovl_broadcast #(
    .SOURCES (3)
  ) u_broadcast (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (source_valid),
    .request_message (source_message),
    .request_target  (source_target),
    .request_taken   (source_taken),
    .mask            (mask),
    .available       (available),
    .sent            (sent),
    .pipe_bc_valid   (pipe_bc_valid),
    .pipe_bc_data    (pipe_bc_data)
  );

  assign snapshot = engine_taken && insert_owner && insert_message_final;
  assign table_written = engine_taken && engine_message[BC_W-1:BC_OP_LO] == OP_WRITE && sent != '0;
  assign config_written = engine_taken && command_owner && engine_message[BC_W-1:BC_OP_LO] == OP_CONFIG;
  assign read_sent = engine_taken && engine_message[BC_W-1:BC_OP_LO] == OP_READ && sent != '0;

  always_comb begin
    read_pipe = 3'd0;
    for (int pipe = PIPES - 1; pipe >= 0; pipe--) begin
      if (sent[pipe]) begin
        read_pipe = 3'(pipe);
      end
    end
  end

  ovl_credit_counters u_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .pipe_credit   (pipe_credit),
    .pipe_in_reset (pipe_in_reset),
    .sent          (sent),
    .mask          (mask),
    .snapshot      (snapshot),
    .available     (available),
    .full          (credits_full),
    .final_retired (final_retired)
  );

  // read-back
  ovl_readback u_readback (
    .clk               (clk),
    .rst_n             (rst_n),
    .pipe_rb_valid     (pipe_rb_valid),
    .pipe_rb_data      (pipe_rb_data),
    .read_sent         (read_sent),
    .read_pipe         (read_pipe),
    .pipe_lost         (lost),
    .read_room         (read_room),
    .outstanding_pipes (outstanding_pipes),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_pop           (row_pop),
    .abort             (read_abort)
  );

  // power sequencer handshake and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_drained <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      sw_drained <= ((~mask & credits_full & ~outstanding_pipes) | ~SWITCHED) == '1;
      engine_busy <= command_owner || sweep_owner || insert_owner || sweep_active || entry_valid != '0;
    end
  end

  assign bc_mask = mask;

endmodule
