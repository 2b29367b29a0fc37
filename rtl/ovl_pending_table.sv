module ovl_pending_table
  import ovl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // requests from the merge
  input  logic               request_valid,
  input  logic [LRN_W-1:0]   request_data,
  output logic               request_taken,
  output logic               merge_done,

  // insert engine
  input  logic               engine_hold,
  output logic               head_valid,
  output logic [2:0]         head_index,
  output logic [KEY_W-1:0]   head_key,
  output logic [IP_W-1:0]    head_vtep,
  input  logic               take,
  input  logic               retire,
  input  logic               retire_keep,
  input  logic               retire_drop,
  input  logic [2:0]         retire_index,
  output logic               redo_done,

  // shadow messages
  input  logic               resend_all,
  output logic               resend_busy,
  output logic               message_valid,
  output logic [BC_W-1:0]    message,
  input  logic               message_taken,

  // status
  output logic [PENDING-1:0] entry_valid,
  output logic               full
);

  logic [PENDING-1:0] valid;
  logic [PENDING-1:0] dirty;
  logic [PENDING-1:0] taken;
  logic [PENDING-1:0] redo;
  logic [PENDING-1:0] resend;
  logic [KEY_W-1:0]   key [PENDING];
  logic [IP_W-1:0]    vtep [PENDING];

  logic [KEY_W-1:0]   request_key;
  logic [IP_W-1:0]    request_vtep;
  logic [PENDING-1:0] match;
  logic               hit;
  logic [2:0]         hit_index;
  logic               any_free;
  logic [2:0]         free_index;
  logic               act;
  logic               do_merge;
  logic               do_allocate;
  logic               vtep_change;

  logic [PENDING-1:0] waiting;
  logic [2:0]         last_served;
  logic               requeue;

  logic               any_dirty;
  logic [2:0]         dirty_index;
  logic               load;
  logic [2:0]         message_index;
  logic               message_queued;
  logic [2:0]         read_index;
  logic [KEY_W-1:0]   read_key;
  logic [IP_W-1:0]    read_vtep;

  // key compare
  assign request_key = request_data[LRN_W-1:IP_W];
  assign request_vtep = request_data[IP_W-1:0];

  always_comb begin
    for (int entry = 0; entry < PENDING; entry++) begin
      match[entry] = valid[entry] && (key[entry] == request_key);
    end
  end

  always_comb begin
    hit = 1'b0;
    hit_index = 3'd0;
    any_free = 1'b0;
    free_index = 3'd0;
    for (int entry = PENDING - 1; entry >= 0; entry--) begin
      if (match[entry]) begin
        hit = 1'b1;
        hit_index = 3'(entry);
      end
      if (!valid[entry]) begin
        any_free = 1'b1;
        free_index = 3'(entry);
      end
    end
  end

  // the request retries from its queue when the engine touches the table in the same cycle
  assign act = request_valid && !engine_hold;
  assign do_merge = act && hit;
  assign do_allocate = act && !hit && any_free;
  assign request_taken = do_merge || do_allocate;
  assign vtep_change = vtep[hit_index] != request_vtep;

  // entries
  assign requeue = retire && (retire_keep || (redo[retire_index] && !retire_drop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      taken <= '0;
      redo <= '0;
      resend <= '0;
    end else begin
      for (int entry = 0; entry < PENDING; entry++) begin
        logic set_dirty;
        set_dirty = 1'b0;
        if (do_allocate && free_index == 3'(entry)) begin
          valid[entry] <= 1'b1;
          taken[entry] <= 1'b0;
          redo[entry] <= 1'b0;
          set_dirty = 1'b1;
        end
        if (do_merge && match[entry] && vtep_change) begin
          set_dirty = 1'b1;
          if (taken[entry]) begin
            redo[entry] <= 1'b1;
          end
        end
        if (take && head_index == 3'(entry)) begin
          taken[entry] <= 1'b1;
        end
        if (retire && retire_index == 3'(entry)) begin
          taken[entry] <= 1'b0;
          redo[entry] <= 1'b0;
          if (!requeue) begin
            valid[entry] <= 1'b0;
            set_dirty = 1'b1;
          end
        end
        if (resend_all) begin
          set_dirty = 1'b1;
        end
        dirty[entry] <= (dirty[entry] && !(load && dirty_index == 3'(entry))) || set_dirty;
        if (resend_all) begin
          resend[entry] <= 1'b1;
        end else if (load && dirty_index == 3'(entry)) begin
          resend[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PENDING; entry++) begin
      if (do_allocate && free_index == 3'(entry)) begin
        key[entry] <= request_key;
        vtep[entry] <= request_vtep;
      end else if (do_merge && match[entry]) begin
        vtep[entry] <= request_vtep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_done <= 1'b0;
      redo_done <= 1'b0;
    end else begin
      merge_done <= do_merge;
      redo_done <= requeue && !retire_keep;
    end
  end

  // round-robin service from the entry after the one served last, so a redo entry comes after every other
  always_comb begin
    logic [2*PENDING-1:0] rotated;
    head_valid = 1'b0;
    head_index = last_served;
    rotated = {waiting, waiting} >> (int'(last_served) + 1);
    for (int step = 0; step < PENDING; step++) begin
      if (!head_valid && rotated[step]) begin
        head_valid = 1'b1;
        head_index = last_served + 3'(step + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      last_served <= 3'(PENDING - 1);
    end else begin
      for (int entry = 0; entry < PENDING; entry++) begin
        if ((do_allocate && free_index == 3'(entry)) || (requeue && retire_index == 3'(entry))) begin
          waiting[entry] <= 1'b1;
        end else if (take && head_index == 3'(entry)) begin
          waiting[entry] <= 1'b0;
        end
      end
      if (take) begin
        last_served <= head_index;
      end
    end
  end

  // one read port, for the engine when it takes an entry and for the shadow message otherwise
  assign read_index = take ? head_index : message_index;
  assign read_key = key[read_index];
  assign read_vtep = vtep[read_index];
  assign head_key = read_key;
  assign head_vtep = read_vtep;

  // shadow message: the lowest dirty entry is queued, and its contents are read when it is sent
  always_comb begin
    any_dirty = 1'b0;
    dirty_index = 3'd0;
    for (int entry = PENDING - 1; entry >= 0; entry--) begin
      if (dirty[entry]) begin
        any_dirty = 1'b1;
        dirty_index = 3'(entry);
      end
    end
  end

  assign load = any_dirty && (!message_queued || message_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_queued <= 1'b0;
    end else if (!message_queued || message_taken) begin
      message_queued <= any_dirty;
    end
  end

  assign message_valid = message_queued && !take;

  always_ff @(posedge clk) begin
    if (load) begin
      message_index <= dirty_index;
    end
  end

  always_comb begin
    message = {OP_PENDING, 4'd0, 5'd0, message_index, {ROW_W{1'b0}}};
    if (valid[message_index]) begin
      message[ROW_W-1:0] = {{(ROW_W-MAC_ROW_VALID-1){1'b0}}, 1'b1, read_key, read_vtep};
    end
  end

  assign resend_busy = resend != '0;
  assign entry_valid = valid;
  assign full = valid == '1;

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

  waiting_valid: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (waiting & ~valid) == '0);
  take_needs_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) take -> head_valid);
  one_push: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(do_allocate && retire));

endmodule
