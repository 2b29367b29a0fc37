module ovl_service_mask
  import ovl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PIPES-1:0] pipe_ready,
  input  logic [PIPES-1:0] pipe_powered,
  input  logic [PIPES-1:0] pipe_in_reset,
  input  logic             sw_leave,
  input  logic             sw_fault,
  input  logic [PIPES-1:0] service_req,
  input  logic             table_written,
  input  logic [PIPES-1:0] written_pipes,
  input  logic             config_written,

  // restore sweep
  input  logic             sweep_join,
  input  logic             sweep_finish,
  input  logic             sweep_abandon,
  input  logic [PIPES-1:0] sweep_set,
  output logic [PIPES-1:0] join_wait,
  output logic             direct_join,

  // state
  output logic [PIPES-1:0] mask,
  output logic [PIPES-1:0] usable,
  output logic [PIPES-1:0] leaving,
  output logic [PIPES-1:0] lost,
  output logic [PIPES-1:0] in_service,
  output logic             sw_restored,

  // service messages
  output logic             message_valid,
  output logic [BC_W-1:0]  message,
  output logic [PIPES-1:0] message_target,
  input  logic             message_taken
);

  localparam logic [PIPES-1:0] SWITCHED = ~((PIPES'(1) << SWITCHED_FIRST) - PIPES'(1));

  logic [PIPES-1:0] ready;
  logic [PIPES-1:0] fault_hold;
  logic [PIPES-1:0] fault_now;
  logic [PIPES-1:0] eligible;
  logic [PIPES-1:0] direct;
  logic [PIPES-1:0] restoring;
  logic [PIPES-1:0] serving;
  logic [PIPES-1:0] leave_sent;
  logic [PIPES-1:0] want;
  logic [PIPES-1:0] need_in;
  logic [PIPES-1:0] need_out;
  logic [PIPES-1:0] need;
  logic [2:0]       pick;
  logic             pick_in;
  logic [PIPES-1:0] settled;
  logic             restored;
  logic             restored_before;
  logic             master_joins;
  logic             master_empty;
  logic             config_untouched;
  logic [PIPES-1:0] filled;
  logic [PIPES-1:0] written;
  logic [PIPES-1:0] going;
  logic             master_waits;
  logic             writes_quiet;
  logic [PIPES-1:0] stale;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= pipe_ready;
    end
  end

  // a faulted switched pipe stays out until its reset is seen
  assign fault_now = sw_fault ? SWITCHED : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_hold <= '0;
    end else begin
      fault_hold <= (fault_hold & ~pipe_in_reset) | fault_now;
    end
  end

  assign lost = ~pipe_powered | pipe_in_reset | fault_hold | fault_now;
  assign usable = ~lost & ready;
  assign leaving = sw_leave ? SWITCHED : '0;
  assign eligible = usable & ~leaving;

  // A pipe's tables are empty from its clear (after its reset or its BIST) until a table write
  // reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= (filled | written_pipes) & usable;
    end
  end

  // Pipe 0 joins directly. Every other pipe joins directly only while its own tables are empty and
  // every table is still empty with the configuration at reset (no table write since pipe 0 joined,
  // no configuration write since reset), also in the cycle that pipe 0 joins; otherwise it waits
  // for a restore sweep. Pipe 0 joins with empty tables, so a pipe that stayed in the mask with
  // tables written leaves it then and returns through a sweep.
  assign written = filled | written_pipes;
  assign master_waits = eligible[0] && !mask[0];

  // Out of the mask a pipe gets no message, so a pipe that must leave is taken out of service
  // first. The service request leaves out this cycle's writes, which follow it through the
  // broadcast arbiter.
  assign going = master_waits ? (mask & filled & ~PIPES'(1)) : '0;
  assign master_joins = master_waits && (mask & written & serving & ~PIPES'(1)) == '0;
  assign stale = master_joins ? (mask & written & ~PIPES'(1)) : '0;

  // a write sent in this cycle misses the pipes that join in it
  assign writes_quiet = !table_written && !config_written;
  assign direct = (master_joins ? PIPES'(1) : '0)
                | (((master_joins || (mask[0] && master_empty)) && config_untouched && writes_quiet) ? (eligible & ~mask & ~filled) : '0);
  assign direct_join = direct != '0;
  assign join_wait = mask[0] ? (eligible & ~mask & ~PIPES'(1) & ((master_empty && config_untouched && writes_quiet) ? filled : '1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_empty <= 1'b0;
      config_untouched <= 1'b1;
    end else begin
      if (master_joins) begin
        master_empty <= 1'b1;
      end else if (table_written) begin
        master_empty <= 1'b0;
      end
      if (config_written) begin
        config_untouched <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      restoring <= '0;
      serving <= '0;
      leave_sent <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (!usable[pipe] || (leaving[pipe] && leave_sent[pipe]) || stale[pipe]) begin
          mask[pipe] <= 1'b0;
          restoring[pipe] <= 1'b0;
          serving[pipe] <= 1'b0;
        end else if (direct[pipe]) begin
          mask[pipe] <= 1'b1;
          restoring[pipe] <= 1'b0;
        end else if (sweep_join && join_wait[pipe]) begin
          mask[pipe] <= 1'b1;
          restoring[pipe] <= 1'b1;
        end else if (sweep_abandon && sweep_set[pipe] && pipe != 0) begin
          mask[pipe] <= 1'b0;
          restoring[pipe] <= 1'b0;
          serving[pipe] <= 1'b0;
        end else begin
          if (sweep_finish && sweep_set[pipe]) begin
            restoring[pipe] <= 1'b0;
          end
          if (message_taken && pick == 3'(pipe)) begin
            serving[pipe] <= pick_in;
          end
        end
        if (!leaving[pipe]) begin
          leave_sent[pipe] <= 1'b0;
        end else if (message_taken && pick == 3'(pipe)) begin
          leave_sent[pipe] <= 1'b1;
        end
      end
    end
  end

  // service messages follow the SERVICE bits, and a leaving pipe gets one OP_OUT_OF_SERVICE
  assign want = service_req & ~restoring & ~leaving & ~going;
  assign need_in = mask & want & ~serving;
  assign need_out = mask & ((leaving & ~leave_sent) | (~leaving & serving & ~want));
  assign need = need_in | need_out;

  always_comb begin
    pick = 3'd0;
    for (int pipe = PIPES - 1; pipe >= 0; pipe--) begin
      if (need[pipe]) begin
        pick = 3'(pipe);
      end
    end
  end

  assign pick_in = need_in[pick];
  assign message_valid = need != '0;
  assign message_target = PIPES'(1) << pick;
  assign message = {pick_in ? OP_IN_SERVICE : OP_OUT_OF_SERVICE, 4'd0, 8'd0, {ROW_W{1'b0}}};

  assign in_service = serving & mask;

  // end of the restore of pipes 4 to 7
  assign settled = mask & ~restoring & ~need;
  assign restored = (settled | ~SWITCHED) == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restored_before <= 1'b0;
      sw_restored <= 1'b0;
    end else begin
      restored_before <= restored;
      sw_restored <= restored && !restored_before;
    end
  end

endmodule
