module ovl_command_service
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             finish,

  input  logic [1:0]       cmd_op,
  input  logic [2:0]       cmd_pipe,
  input  logic [3:0]       cmd_table,
  input  logic [7:0]       cmd_index,
  input  logic [ROW_W-1:0] cmd_data,
  output logic             cmd_done,
  output logic             cmd_error,
  output logic [ROW_W-1:0] cmd_rdata,

  input  logic [PIPES-1:0] mask,
  input  logic [PIPES-1:0] usable,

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

  // configuration copy for the restore sweep
  input  logic [4:0]       config_index,
  output logic [IP_W-1:0]  config_value
);

  localparam logic [1:0] COMMAND_READ = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_CONFIG = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT_ROW,
    DONE
  } state_t;

  state_t           state;
  logic [PIPES-1:0] pipe_select;
  logic             refused;
  logic             read_ready;
  logic             lost_read;
  logic             error;

  logic [IP_W-1:0]  local_vtep [LOCAL_VTEPS];
  logic [15:0]      vtep_valid;
  logic [15:0]      vxlan_port;
  logic [15:0]      geneve_port;

  // the register block holds the command fields until cmd_done
  assign pipe_select = PIPES'(1) << cmd_pipe;
  assign read_ready = read_room && (outstanding_pipes & ~pipe_select) == '0;

  always_comb begin
    case (cmd_op)
      COMMAND_READ: refused = !mask[cmd_pipe];
      COMMAND_WRITE: refused = !mask[0];
      COMMAND_CONFIG: refused = !mask[0];
      default: refused = 1'b1;
    endcase
  end

  // message
  always_comb begin
    message_valid = 1'b0;
    message_target = '1;
    message = {OP_WRITE, cmd_table, cmd_index, cmd_data};
    if (state == SEND && !refused) begin
      case (cmd_op)
        COMMAND_READ: begin
          message_valid = read_ready;
          message_target = pipe_select;
          message = {OP_READ, cmd_table, cmd_index, {ROW_W{1'b0}}};
        end
        COMMAND_WRITE: begin
          message_valid = 1'b1;
        end
        default: begin
          message_valid = 1'b1;
          message = {OP_CONFIG, 4'd0, cmd_index, cmd_data};
        end
      endcase
    end
  end

  // a read ends with an error when its pipe stops answering
  assign lost_read = state == WAIT_ROW && !row_valid && !usable[cmd_pipe];
  assign read_abort = lost_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (refused) begin
            state <= DONE;
            error <= 1'b1;
          end else if (message_taken) begin
            state <= (cmd_op == COMMAND_READ) ? WAIT_ROW : DONE;
            error <= 1'b0;
          end
        end
        WAIT_ROW: begin
          if (row_valid) begin
            state <= DONE;
          end else if (lost_read) begin
            state <= DONE;
            error <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read data straight from the read-back buffer, popped as the command ends
  assign cmd_done = state == DONE;
  assign cmd_error = cmd_done && error;
  assign row_pop = cmd_done && row_valid && cmd_op == COMMAND_READ && !error;
  assign cmd_rdata = row_pop ? row_data : '0;
  assign finish = cmd_done;

  // configuration copy, changed when the message is sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int vtep = 0; vtep < LOCAL_VTEPS; vtep++) begin
        local_vtep[vtep] <= '0;
      end
      vtep_valid <= '0;
      vxlan_port <= VXLAN_PORT_RESET;
      geneve_port <= GENEVE_PORT_RESET;
    end else if (state == SEND && !refused && message_taken && cmd_op == COMMAND_CONFIG) begin
      if (cmd_index < 8'(LOCAL_VTEPS)) begin
        local_vtep[cmd_index[3:0]] <= cmd_data[IP_W-1:0];
      end else if (cmd_index == 8'(CFG_VXLAN_PORT)) begin
        vxlan_port <= cmd_data[15:0];
      end else if (cmd_index == 8'(CFG_GENEVE_PORT)) begin
        geneve_port <= cmd_data[15:0];
      end else if (cmd_index == 8'(CFG_VTEP_VALID)) begin
        vtep_valid <= cmd_data[15:0];
      end
    end
  end

  always_comb begin
    if (config_index < 5'(LOCAL_VTEPS)) begin
      config_value = local_vtep[config_index[3:0]];
    end else if (config_index == 5'(CFG_VXLAN_PORT)) begin
      config_value = {16'd0, vxlan_port};
    end else if (config_index == 5'(CFG_GENEVE_PORT)) begin
      config_value = {16'd0, geneve_port};
    end else begin
      config_value = {16'd0, vtep_valid};
    end
  end

endmodule
