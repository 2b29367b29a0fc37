module ovl_insert_engine
  import ovl_pkg::*;
  import ovl_hash_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             finish,
  input  logic             master_in_mask,

  // pending table
  input  logic [2:0]       head_index,
  input  logic [KEY_W-1:0] head_key,
  input  logic [IP_W-1:0]  head_vtep,
  output logic             take,
  output logic             retire,
  output logic             retire_keep,
  output logic             retire_drop,
  output logic [2:0]       retire_index,
  output logic             hold,

  // read-back
  input  logic             read_room,
  input  logic [PIPES-1:0] outstanding_pipes,
  input  logic             row_valid,
  input  logic [ROW_W-1:0] row_data,
  output logic             row_pop,
  output logic             read_abort,

  // broadcast and credits
  output logic             message_valid,
  output logic [BC_W-1:0]  message,
  output logic [PIPES-1:0] message_target,
  output logic             message_final,
  input  logic             message_taken,
  input  logic             final_retired,

  // counters
  output logic             insert_done,
  output logic             move_done,
  output logic             insert_fail
);

  localparam int WAY_W = (MAC_WAYS > 4) ? 3 : 2;
  localparam int MOVES = 8;

  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    HASH,
    SELECT,
    READ,
    EVALUATE,
    BACK_READ,
    BACK_WRITE,
    FINAL_WRITE,
    RETIRE,
    FAIL,
    ABORT
  } state_t;

  state_t             state;
  logic [2:0]         entry;
  logic [KEY_W-1:0]   new_key;
  logic [IP_W-1:0]    new_vtep;
  logic [7:0]         hash [MAC_WAYS];
  logic [3:0]         move;
  logic [WAY_W-1:0]   start_way;
  logic [WAY_W-1:0]   path_way [MOVES];
  logic [7:0]         path_index [MOVES];
  logic [2:0]         back_step;
  logic [MAC_WAYS-1:0] issue_pending;
  logic [MAC_WAYS-1:0] receive_pending;
  logic [WAY_W-1:0]   chosen_way;
  logic [KEY_W-1:0]   chosen_key;
  logic               hit_found;
  logic [WAY_W-1:0]   hit_way;
  logic               hit_same;
  logic               empty_found;
  logic [WAY_W-1:0]   empty_way;
  logic [WAY_W-1:0]   destination_way;
  logic [7:0]         destination_index;
  logic               final_move;

  logic [MAC_WAYS-1:0] candidate;
  logic [WAY_W-1:0]   first_candidate;
  logic [WAY_W-1:0]   issue_way;
  logic [WAY_W-1:0]   receive_way;
  logic               read_ready;
  logic               row_in;
  logic [KEY_W-1:0]   row_key;
  logic [IP_W-1:0]    row_vtep;
  logic               row_occupied;
  logic [ROW_W-1:0]   new_row;
  logic               abort_now;
  logic               draining;
  logic [2:0]         draining_entry;
  logic               own_retire;
  logic               drain_retire;

  function automatic logic [7:0] mac_index(input logic [2:0] way, input logic [KEY_W-1:0] key);
    logic [7:0] index;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      index[bit_number] = ^(key[MAC_W-1:0] & MAC_H3_MAC[way][bit_number]) ^ ^(key[KEY_W-1:MAC_W] & MAC_H3_BD[way][bit_number]);
    end
    return index;
  endfunction

  // index of a way held in a register, with no value past the last way
  function automatic logic [7:0] hash_of(input logic [WAY_W-1:0] way);
    logic [7:0] index;
    index = '0;
    for (int each_way = 0; each_way < MAC_WAYS; each_way++) begin
      if (way == WAY_W'(each_way)) begin
        index = hash[each_way];
      end
    end
    return index;
  endfunction

  // candidate slots: every way of the current key that is not already on the path
  always_comb begin
    for (int way = 0; way < MAC_WAYS; way++) begin
      candidate[way] = 1'b1;
      for (int step = 0; step < MOVES - 1; step++) begin
        if (4'(step + 1) < move && path_way[step] == WAY_W'(way) && path_index[step] == hash[way]) begin
          candidate[way] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    logic found;
    logic [2*MAC_WAYS-1:0] rotated;
    found = 1'b0;
    first_candidate = start_way;
    rotated = {candidate, candidate} >> start_way;
    for (int offset = 0; offset < MAC_WAYS; offset++) begin
      int way;
      way = int'(start_way) + offset;
      if (way >= MAC_WAYS) begin
        way = way - MAC_WAYS;
      end
      if (!found && rotated[offset]) begin
        found = 1'b1;
        first_candidate = WAY_W'(way);
      end
    end
  end

  always_comb begin
    issue_way = '0;
    receive_way = '0;
    for (int way = MAC_WAYS - 1; way >= 0; way--) begin
      if (issue_pending[way]) begin
        issue_way = WAY_W'(way);
      end
      if (receive_pending[way]) begin
        receive_way = WAY_W'(way);
      end
    end
  end

  // row fields
  assign row_occupied = row_data[MAC_ROW_VALID];
  assign row_key = row_data[MAC_ROW_VALID-1:IP_W];
  assign row_vtep = row_data[IP_W-1:0];
  assign new_row = {{(ROW_W-MAC_ROW_VALID-1){1'b0}}, 1'b1, new_key, new_vtep};

  assign read_ready = read_room && (outstanding_pipes & ~PIPES'(1)) == '0;
  assign row_in = state == READ && row_valid;
  assign abort_now = !master_in_mask && state inside {HASH, SELECT, READ, EVALUATE, BACK_READ, BACK_WRITE, FINAL_WRITE};

  // messages: reads of pipe 0, writes to the whole mask
  always_comb begin
    message_valid = 1'b0;
    message_target = '1;
    message_final = 1'b0;
    message = {OP_NOP, 4'd0, 8'd0, {ROW_W{1'b0}}};
    if (master_in_mask) begin
      case (state)
        READ: begin
          message_valid = issue_pending != '0 && read_ready;
          message_target = PIPES'(1);
          message = {OP_READ, T_MAC0 + 4'(issue_way), hash_of(issue_way), {ROW_W{1'b0}}};
        end
        BACK_READ: begin
          message_valid = read_ready;
          message_target = PIPES'(1);
          message = {OP_READ, T_MAC0 + 4'(path_way[back_step]), path_index[back_step], {ROW_W{1'b0}}};
        end
        BACK_WRITE: begin
          message_valid = row_valid;
          message = {OP_WRITE, T_MAC0 + 4'(destination_way), destination_index, row_data};
        end
        FINAL_WRITE: begin
          message_valid = !draining;
          message_final = 1'b1;
          message = {OP_WRITE, T_MAC0 + 4'(destination_way), destination_index, new_row};
        end
        default: begin
        end
      endcase
    end
  end

  assign row_pop = row_in || (state == BACK_WRITE && message_taken);
  assign read_abort = abort_now;

  // pending table handshakes
  // the engine moves on to the next entry while the last one drains, and retires it when the port is free
  assign take = state == TAKE;
  assign own_retire = state inside {RETIRE, FAIL, ABORT};
  assign drain_retire = draining && final_retired && !own_retire && !take;
  assign retire = own_retire || drain_retire;
  assign retire_keep = state == ABORT;
  assign retire_drop = state == FAIL;
  assign retire_index = own_retire ? entry : draining_entry;
  assign hold = take || retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (state == FINAL_WRITE && message_taken) begin
      draining <= 1'b1;
    end else if (drain_retire) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINAL_WRITE && message_taken) begin
      draining_entry <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort_now) begin
      state <= ABORT;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          state <= HASH;
        end
        HASH: begin
          state <= SELECT;
        end
        SELECT: begin
          if (candidate == '0) begin
            state <= FAIL;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          if (receive_pending == '0) begin
            state <= EVALUATE;
          end
        end
        EVALUATE: begin
          if (move == 4'd1 && hit_found) begin
            state <= hit_same ? RETIRE : FINAL_WRITE;
          end else if (empty_found) begin
            state <= (move == 4'd1) ? FINAL_WRITE : BACK_READ;
          end else if (move == 4'(MOVES)) begin
            state <= FAIL;
          end else begin
            state <= HASH;
          end
        end
        BACK_READ: begin
          if (message_taken) begin
            state <= BACK_WRITE;
          end
        end
        BACK_WRITE: begin
          if (message_taken) begin
            state <= (back_step == 3'd0) ? FINAL_WRITE : BACK_READ;
          end
        end
        FINAL_WRITE: begin
          if (message_taken) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // path search, where the occupant chosen at one move is the key of the next
  always_ff @(posedge clk) begin
    case (state)
      TAKE: begin
        entry <= head_index;
        new_key <= head_key;
        new_vtep <= head_vtep;
        move <= 4'd1;
        start_way <= '0;
      end
      HASH: begin
        for (int way = 0; way < MAC_WAYS; way++) begin
          hash[way] <= mac_index(3'(way), (move == 4'd1) ? new_key : chosen_key);
        end
      end
      SELECT: begin
        issue_pending <= candidate;
        receive_pending <= candidate;
        chosen_way <= first_candidate;
        hit_found <= 1'b0;
        empty_found <= 1'b0;
      end
      READ: begin
        if (message_taken) begin
          issue_pending[issue_way] <= 1'b0;
        end
        if (row_in) begin
          receive_pending[receive_way] <= 1'b0;
          if (move == 4'd1 && row_occupied && row_key == new_key && !hit_found) begin
            hit_found <= 1'b1;
            hit_way <= receive_way;
            hit_same <= row_vtep == new_vtep;
          end
          if (!row_occupied && !empty_found) begin
            empty_found <= 1'b1;
            empty_way <= receive_way;
          end
          if (receive_way == chosen_way) begin
            chosen_key <= row_key;
          end
        end
      end
      EVALUATE: begin
        final_move <= 1'b0;
        if (move == 4'd1 && hit_found) begin
          destination_way <= hit_way;
          destination_index <= hash_of(hit_way);
          final_move <= 1'b1;
        end else if (empty_found) begin
          destination_way <= empty_way;
          destination_index <= hash_of(empty_way);
          back_step <= 3'(move - 4'd2);
        end else begin
          path_way[move[2:0] - 3'd1] <= chosen_way;
          path_index[move[2:0] - 3'd1] <= hash_of(chosen_way);
          move <= move + 4'd1;
          start_way <= (int'(start_way) == MAC_WAYS - 1) ? '0 : start_way + WAY_W'(1);
        end
      end
      BACK_WRITE: begin
        if (message_taken) begin
          destination_way <= path_way[back_step];
          destination_index <= path_index[back_step];
          back_step <= back_step - 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_done <= 1'b0;
      move_done <= 1'b0;
      insert_fail <= 1'b0;
      finish <= 1'b0;
    end else begin
      insert_done <= state == FINAL_WRITE && message_taken && !final_move;
      move_done <= state == FINAL_WRITE && message_taken && final_move;
      insert_fail <= state == FAIL;
      finish <= own_retire || (state == FINAL_WRITE && message_taken);
    end
  end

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

  one_draining: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(state == FINAL_WRITE && message_taken && draining));
  path_slot_new: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (state == SELECT && candidate != '0) -> candidate[first_candidate]);

endmodule
