module ovl_table_port
  import ovl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic                           message_valid,
  input  logic [BC_W-1:0]                message,
  output logic                           credit,
  input  logic                           ready,
  input  logic                           bist_start,
  output logic                           in_service,
  input  logic                           accept,
  input  logic                           pipeline_busy,
  input  logic                           vni_busy,
  input  logic                           mac_destination_busy,
  input  logic                           mac_source_due,
  input  logic                           endpoint_busy,
  input  logic                           group_busy,
  input  logic                           member_busy,
  output logic                           port_enable,
  output logic                           port_write,
  output logic [3:0]                     port_table,
  output logic [7:0]                     port_index,
  output logic [ROW_W-1:0]               port_data,
  output logic                           port_steal,
  output logic                           config_write,
  output logic                           pending_write,
  input  logic [1:0][33:0]               vni_read_data,
  input  logic [MAC_WAYS-1:0][ROW_W-1:0] mac_read_data,
  input  logic [1:0][63:0]               endpoint_read_data,
  input  logic [31:0]                    group_read_data,
  input  logic [63:0]                    member_read_data,
  output logic [7:0]                     status_index,
  input  logic [31:0]                    status_value,
  output logic                           read_valid,
  output logic [ROW_W-1:0]               read_data
);

  localparam int DEPTH = 4;
  localparam logic [2:0] FULL = 3'(DEPTH);
  localparam logic [2:0] STEAL_AFTER = 3'd4;

  logic [DEPTH-1:0][BC_W-1:0] queue;
  logic [DEPTH-1:0]           entry_clock;
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic [2:0]                 count;
  logic [BC_W-1:0]            head;
  logic [2:0]                 head_op;
  logic                       head_active;
  logic                       is_vni;
  logic                       is_mac;
  logic                       is_endpoint;
  logic                       is_group;
  logic                       is_member;
  logic                       is_macro;
  logic                       mac_free;
  logic                       target_free;
  logic                       read_start;
  logic                       read_pending;
  logic [3:0]                 read_table;
  logic                       retire_now;
  logic                       retire;
  logic                       service_set;
  logic                       service_clear;
  logic                       mac_waiting;
  logic [2:0]                 wait_count;
  logic [ROW_W-1:0]           selected_data;
  logic                       read_clock;

  // message queue
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    ovl_clock_gate u_gate (
      .clk        (clk),
      .enable     (message_valid && write_pointer == entry),
      .test_enable(test_enable),
      .gclk       (entry_clock[entry])
    );

    logic [BC_W-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= message;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (message_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(message_valid) - 3'(retire);
    end
  end

  // head decode
  assign head = queue[read_pointer];
  assign head_op = head[BC_OP_LO+:3];
  assign port_table = head[BC_TABLE_LO+:4];
  assign port_index = head[BC_INDEX_LO+:8];
  assign port_data = head[BC_DATA_LO+:ROW_W];

  assign is_vni = port_table == T_VNI0 || port_table == T_VNI1;
  assign is_mac = port_table >= T_MAC0 && port_table < T_MAC0 + 4'(MAC_WAYS);
  assign is_endpoint = port_table == T_EP0 || port_table == T_EP1;
  assign is_group = port_table == T_GROUP;
  assign is_member = port_table == T_MEMBER;
  assign is_macro = is_vni || is_mac || is_endpoint || is_group || is_member;

  // free cycles
  // a mac message that has waited for four accepted descriptors may take a source slot
  assign mac_free = !mac_destination_busy && (!mac_source_due || wait_count == STEAL_AFTER);

  always_comb begin
    if (is_vni) begin
      target_free = !vni_busy;
    end else if (is_mac) begin
      target_free = mac_free;
    end else if (is_endpoint) begin
      target_free = !endpoint_busy;
    end else if (is_group) begin
      target_free = !group_busy;
    end else begin
      target_free = !member_busy;
    end
  end

  // one message at a time, none before the tables are cleared
  assign head_active = count != '0 && ready && !read_pending;

  always_comb begin
    port_enable = 1'b0;
    port_write = 1'b0;
    config_write = 1'b0;
    pending_write = 1'b0;
    read_start = 1'b0;
    retire_now = 1'b0;
    service_set = 1'b0;
    service_clear = 1'b0;
    if (head_active) begin
      case (head_op)
        OP_WRITE: begin
          port_enable = is_macro && target_free;
          port_write = 1'b1;
          retire_now = !is_macro || target_free;
        end
        OP_READ: begin
          port_enable = is_macro && target_free;
          read_start = !is_macro || target_free;
        end
        OP_NOP: begin
          retire_now = 1'b1;
        end
        OP_PENDING: begin
          pending_write = port_index < 8'(PENDING);
          retire_now = 1'b1;
        end
        OP_CONFIG: begin
          config_write = 1'b1;
          retire_now = 1'b1;
        end
        OP_IN_SERVICE: begin
          service_set = 1'b1;
          retire_now = 1'b1;
        end
        OP_OUT_OF_SERVICE: begin
          service_clear = 1'b1;
          retire_now = !pipeline_busy;
        end
        default: begin
          retire_now = 1'b1;
        end
      endcase
    end
  end

  assign port_steal = port_enable && is_mac && mac_source_due;
  assign retire = retire_now || read_pending;

  // descriptors accepted while a mac message waits
  assign mac_waiting = head_active && (head_op == OP_WRITE || head_op == OP_READ) && is_mac && !port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || !mac_waiting) begin
      wait_count <= '0;
    end else if (accept && wait_count != STEAL_AFTER) begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // service state
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start || service_clear) begin
      in_service <= 1'b0;
    end else if (service_set) begin
      in_service <= 1'b1;
    end
  end

  // read-back, data is taken one cycle after the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_table <= port_table;
      status_index <= port_index;
    end
  end

  always_comb begin
    selected_data = '0;
    if (read_table == T_VNI0 || read_table == T_VNI1) begin
      selected_data = ROW_W'(vni_read_data[read_table[0]]);
    end else if (read_table == T_EP0 || read_table == T_EP1) begin
      selected_data = ROW_W'(endpoint_read_data[read_table[0]]);
    end else if (read_table == T_GROUP) begin
      selected_data = ROW_W'(group_read_data);
    end else if (read_table == T_MEMBER) begin
      selected_data = ROW_W'(member_read_data);
    end else if (read_table == T_STATUS) begin
      selected_data = ROW_W'(status_value);
    end else begin
      for (int way = 0; way < MAC_WAYS; way++) begin
        if (read_table == T_MAC0 + 4'(way)) begin
          selected_data = mac_read_data[way];
        end
      end
    end
  end

  ovl_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending || !rst_n),
    .test_enable(test_enable),
    .gclk       (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= selected_data;
    end
  end

  // the read data and its credit leave together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      read_valid <= read_pending;
      credit <= retire;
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

  queue_not_full: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) message_valid -> count != FULL);
  retire_from_queue: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) retire -> count != '0);

endmodule
