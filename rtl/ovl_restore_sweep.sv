module ovl_restore_sweep
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             finish,
  output logic             want,
  output logic             active,
  input  logic             pause,

  // mask and service
  input  logic [PIPES-1:0] join_wait,
  input  logic [PIPES-1:0] mask,
  input  logic [PIPES-1:0] leaving,
  output logic             sweep_join,
  output logic             sweep_finish,
  output logic             sweep_abandon,
  output logic [PIPES-1:0] sweep_set,

  // pending shadows
  output logic             resend_all,
  input  logic             resend_busy,

  // read-back
  input  logic             read_room,
  input  logic [PIPES-1:0] outstanding_pipes,
  input  logic             row_valid,
  input  logic [ROW_W-1:0] row_data,
  output logic             row_pop,
  output logic             read_abort,

  // broadcast
  output logic             message_valid,
  output logic [BC_W-1:0]  message,
  output logic [PIPES-1:0] message_target,
  input  logic             message_taken,

  // configuration copy
  output logic [4:0]       config_index,
  input  logic [IP_W-1:0]  config_value
);

  localparam int TABLES = MACROS;
  localparam logic [4:0] CONFIG_LAST = 5'(CFG_VTEP_VALID);
  localparam logic [5:0] SETTLE_CYCLES = 6'd40;

  typedef enum logic [2:0] {
    IDLE,
    SHADOWS,
    ROWS,
    CONFIG,
    DONE
  } state_t;

  state_t           state;
  logic             running;
  logic [3:0]       issue_slot;
  logic [7:0]       issue_row;
  logic [3:0]       write_slot;
  logic [7:0]       write_row;
  logic             issue_done;
  logic             write_done;
  logic             read_ready;
  logic             write_request;
  logic             read_request;
  logic             drained;
  logic             master_lost;
  logic             set_empty;
  logic             release_now;
  logic [5:0]       settle;
  logic             absorb;

  // table order of the copy
  function automatic logic [3:0] table_of(input logic [3:0] slot);
    if (slot < 4'd2) begin
      return slot;
    end else if (slot < 4'(2 + MAC_WAYS)) begin
      return T_MAC0 + (slot - 4'd2);
    end else begin
      return T_EP0 + (slot - 4'(2 + MAC_WAYS));
    end
  endfunction

  function automatic logic [7:0] last_row(input logic [3:0] slot);
    logic [3:0] table_id;
    table_id = table_of(slot);
    if (table_id == T_EP0 || table_id == T_EP1) begin
      return 8'd127;
    end else begin
      return 8'd255;
    end
  endfunction

  assign issue_done = issue_slot == 4'(TABLES);
  assign write_done = write_slot == 4'(TABLES);
  assign read_ready = read_room && (outstanding_pipes & ~PIPES'(1)) == '0 && mask[0];
  assign drained = outstanding_pipes == '0 && !row_valid;
  assign master_lost = active && !mask[0];
  assign set_empty = active && sweep_set == '0;

  assign want = active || join_wait != '0;

  // start or resume
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= 1'b0;
      state <= IDLE;
      sweep_set <= '0;
      issue_slot <= 4'd0;
      issue_row <= 8'd0;
      write_slot <= 4'd0;
      write_row <= 8'd0;
      config_index <= 5'd0;
      settle <= 6'd0;
    end else begin
      if (settle != 6'd0) begin
        settle <= settle - 6'd1;
      end
      if (start) begin
        running <= 1'b1;
      end
      if (start && !active) begin
        active <= 1'b1;
        sweep_set <= join_wait;
        state <= SHADOWS;
        settle <= SETTLE_CYCLES;
        issue_slot <= 4'd0;
        issue_row <= 8'd0;
        write_slot <= 4'd0;
        write_row <= 8'd0;
        config_index <= 5'd0;
      end else begin
        sweep_set <= (sweep_set & mask & ~leaving) | (absorb ? join_wait : '0);
      end
      if (release_now) begin
        running <= 1'b0;
      end
      if (master_lost || (state == DONE)) begin
        active <= 1'b0;
        state <= IDLE;
      end else if (running) begin
        case (state)
          SHADOWS: begin
            if (!resend_busy && settle == 6'd0) begin
              state <= ROWS;
            end
          end
          ROWS: begin
            if (write_done || (set_empty && drained)) begin
              state <= CONFIG;
            end
          end
          CONFIG: begin
            if (set_empty || (message_taken && config_index == CONFIG_LAST)) begin
              state <= DONE;
            end
          end
          default: begin
          end
        endcase
      end
      if (running && state == ROWS && message_taken) begin
        if (write_request) begin
          if (write_row == last_row(write_slot)) begin
            write_slot <= write_slot + 4'd1;
            write_row <= 8'd0;
          end else begin
            write_row <= write_row + 8'd1;
          end
        end else begin
          if (issue_row == last_row(issue_slot)) begin
            issue_slot <= issue_slot + 4'd1;
            issue_row <= 8'd0;
          end else begin
            issue_row <= issue_row + 8'd1;
          end
        end
      end
      if (running && state == CONFIG && message_taken) begin
        config_index <= config_index + 5'd1;
      end
    end
  end

  // rows are read from pipe 0 ahead and written to the returning pipes as they arrive
  // a set emptied by leaving pipes skips to the end once its reads are back
  assign write_request = running && state == ROWS && row_valid;
  assign read_request = running && state == ROWS && !row_valid && !issue_done && !pause && !set_empty && read_ready;

  always_comb begin
    message_valid = 1'b0;
    message_target = sweep_set;
    message = {OP_NOP, 4'd0, 8'd0, {ROW_W{1'b0}}};
    if (write_request) begin
      message_valid = 1'b1;
      message = {OP_WRITE, table_of(write_slot), write_row, row_data};
    end else if (read_request) begin
      message_valid = 1'b1;
      message_target = PIPES'(1);
      message = {OP_READ, table_of(issue_slot), issue_row, {ROW_W{1'b0}}};
    end else if (running && state == CONFIG && !set_empty && !pause) begin
      message_valid = 1'b1;
      message = {OP_CONFIG, 4'd0, {3'd0, config_index}, {(ROW_W-IP_W){1'b0}}, config_value};
    end
  end

  // hand the engine back between steps
  always_comb begin
    release_now = 1'b0;
    if (running) begin
      if (master_lost || state == DONE) begin
        release_now = 1'b1;
      end else if (pause) begin
        case (state)
          SHADOWS: release_now = 1'b1;
          ROWS: release_now = drained;
          CONFIG: release_now = !message_taken;
          default: release_now = 1'b0;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= release_now;
    end
  end

  assign row_pop = write_request && message_taken;

  // pipes whose clear ends a little later still join before the first row is copied
  assign absorb = running && state == SHADOWS && join_wait != '0;
  assign sweep_join = (start && !active) || absorb;
  assign resend_all = sweep_join;
  assign sweep_finish = state == DONE;
  assign sweep_abandon = master_lost;
  assign read_abort = master_lost && running;

endmodule
