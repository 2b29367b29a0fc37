module ovl_power_seq
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             power_request,
  input  logic             vdd_sw_good,

  // table control
  output logic             sw_leave,
  input  logic             sw_drained,
  output logic             sw_fault,
  input  logic             sw_restored,
  output logic [PIPES-1:0] pipe_in_reset,
  output logic [PIPES-1:0] pipe_powered,

  // partitions and regulator
  output logic [PIPES-1:0] pipe_rst_n,
  output logic             clock_enable,
  output logic [PIPES-SWITCHED_FIRST-1:0] result_clamp_n,
  output logic [PIPES-SWITCHED_FIRST-1:0] spine_clamp_n,
  output logic             vdd_sw_req,

  // status
  output logic [2:0]       state,
  output logic             good,
  output logic             clamped,
  output logic             request_on,
  output logic             power_fault,
  output logic             power_done
);

  localparam logic [2:0] S_OFF = 3'd0;
  localparam logic [2:0] S_WAIT_GOOD = 3'd1;
  localparam logic [2:0] S_RESET_HOLD = 3'd2;
  localparam logic [2:0] S_RESTORE = 3'd3;
  localparam logic [2:0] S_ON = 3'd4;
  localparam logic [2:0] S_DRAIN = 3'd5;
  localparam logic [2:0] S_RESET_GATE = 3'd6;

  // resets are held this long with clocks running
  localparam int HOLD_CYCLES = 20;
  // sw_drained is trusted only after the leave messages had time to go out
  localparam int DRAIN_MIN_CYCLES = 8;

  localparam int SWITCHED = PIPES - SWITCHED_FIRST;

  // One clamp register for the results and one for the spine outputs of each switched pipe,
  // all equal. The status outputs read the spine registers, so that a result register drives only
  // its clamps and its enable crosses the partition row once.
  logic [2*SWITCHED-1:0]  clamp;
  logic [5:0]             count;
  logic [5:0]             startup_count;
  logic                   startup_done;
  logic                   supply_live;
  logic [SWITCHED_FIRST-1:0] always_on_rst_n;
  logic [SWITCHED-1:0]    switched_rst_n;

  ovl_sync #(.WIDTH(1)) u_good_sync (
    .clk (clk),
    .d   (vdd_sw_good),
    .q   (good)
  );

  // pipes 0 to 3 after core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
      startup_done <= 1'b0;
      always_on_rst_n <= '0;
    end else begin
      if (!startup_done) begin
        startup_count <= startup_count + 6'd1;
        startup_done <= (startup_count == 6'(HOLD_CYCLES));
      end
      always_on_rst_n <= {SWITCHED_FIRST{startup_done}};
    end
  end

  // the rail was seen good and the sequence has not started down
  assign supply_live = (state == S_RESET_HOLD) | (state == S_RESTORE) | (state == S_ON) | (state == S_DRAIN);

  // sequencer for pipes 4 to 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_OFF;
      count <= '0;
      clamp <= '1;
      request_on <= 1'b0;
      clock_enable <= 1'b0;
      switched_rst_n <= '0;
      sw_fault <= 1'b0;
      power_fault <= 1'b0;
      power_done <= 1'b0;
    end else begin
      sw_fault <= 1'b0;
      power_fault <= 1'b0;
      power_done <= 1'b0;
      if (supply_live && !good) begin
        clamp <= '1;
        count <= '0;
        state <= S_RESET_GATE;
        sw_fault <= 1'b1;
        power_fault <= 1'b1;
      end else begin
        case (state)
          S_OFF: begin
            if (power_request) begin
              state <= S_WAIT_GOOD;
            end
          end
          S_WAIT_GOOD: begin
            if (!request_on) begin
              request_on <= !good;
            end else if (good) begin
              clock_enable <= 1'b1;
              count <= '0;
              state <= S_RESET_HOLD;
            end
          end
          S_RESET_HOLD: begin
            count <= count + 6'd1;
            if (count == 6'(HOLD_CYCLES)) begin
              switched_rst_n <= '1;
            end
            if (count == 6'(HOLD_CYCLES + 1)) begin
              clamp <= '0;
              state <= S_RESTORE;
            end
          end
          S_RESTORE: begin
            if (sw_restored) begin
              power_done <= 1'b1;
              state <= S_ON;
            end
          end
          S_ON: begin
            if (!power_request) begin
              count <= '0;
              state <= S_DRAIN;
            end
          end
          S_DRAIN: begin
            if (count != 6'(DRAIN_MIN_CYCLES)) begin
              count <= count + 6'd1;
            end else if (sw_drained) begin
              clamp <= '1;
              count <= '0;
              state <= S_RESET_GATE;
            end
          end
          S_RESET_GATE: begin
            count <= count + 6'd1;
            switched_rst_n <= '0;
            if (count == 6'(HOLD_CYCLES)) begin
              clock_enable <= 1'b0;
            end
            if (count == 6'(HOLD_CYCLES + 1)) begin
              request_on <= 1'b0;
              power_done <= 1'b1;
              state <= S_OFF;
            end
          end
          default: begin
            clamp <= '1;
            count <= '0;
            state <= S_RESET_GATE;
          end
        endcase
      end
    end
  end

  assign pipe_rst_n = {switched_rst_n, always_on_rst_n};
  assign pipe_in_reset = ~pipe_rst_n;
  assign clamped = clamp[SWITCHED];
  assign pipe_powered = {~clamp[2*SWITCHED-1:SWITCHED], {SWITCHED_FIRST{1'b1}}};
  assign sw_leave = (state == S_DRAIN);

  // test_mode holds the rail on and the clamps open during shift
  assign result_clamp_n = ~clamp[SWITCHED-1:0] | {SWITCHED{test_mode}};
  assign spine_clamp_n = ~clamp[2*SWITCHED-1:SWITCHED] | {SWITCHED{test_mode}};
  assign vdd_sw_req = request_on | test_mode;

  // checks start once reset has been seen, because registers may start at any value
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // clamps open only on a requested rail with clocks running and resets released
  clamp_release: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    clamp != '1 -> clock_enable && (switched_rst_n == '1) && request_on);
  clock_on_rail: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    clock_enable -> request_on);

endmodule
