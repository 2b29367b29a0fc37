module ovl_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        req_flush,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        core_up,

  output logic        access_valid,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_BUSY,
    BRIDGE_ACK
  } bridge_state_t;

  // core_up stays low long enough after reset for the slave to see it
  localparam int STARTUP_CYCLES = 8;

  logic          req_sync;
  bridge_state_t state;
  logic [3:0]    startup_count;
  logic          req_seen_low;
  logic          take;

  ovl_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // startup delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
      core_up <= 1'b0;
    end else if (!core_up) begin
      startup_count <= startup_count + 4'd1;
      core_up <= (startup_count == 4'(STARTUP_CYCLES - 1));
    end
  end

  // a request raised before the reset is never taken after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  assign take = (state == BRIDGE_IDLE) & req_sync & core_up & req_seen_low;

  // one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BRIDGE_IDLE;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        BRIDGE_IDLE: begin
          if (take) begin
            if (req_flush) begin
              ack <= 1'b1;
              state <= BRIDGE_ACK;
            end else begin
              access_valid <= 1'b1;
              state <= BRIDGE_BUSY;
            end
          end
        end
        BRIDGE_BUSY: begin
          if (access_done) begin
            ack <= 1'b1;
            state <= BRIDGE_ACK;
          end
        end
        BRIDGE_ACK: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
        default: begin
          ack <= 1'b0;
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // payload copied when the request is taken
  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ack_error <= 1'b0;
    end else if (state == BRIDGE_BUSY && access_done) begin
      ack_rdata <= access_rdata;
      ack_error <= access_error;
    end
  end

endmodule
