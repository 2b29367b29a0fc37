module ovl_regs
  import ovl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // access from the bridge
  input  logic                      access_valid,
  input  logic [9:0]                access_addr,
  input  logic                      access_write,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic [31:0]               access_rdata,
  output logic                      access_error,

  // table control
  output logic [PIPES-1:0]          service_req,
  output logic                      learn_enable,
  output logic                      cmd_valid,
  input  logic                      cmd_ready,
  output logic [1:0]                cmd_op,
  output logic [2:0]                cmd_pipe,
  output logic [3:0]                cmd_table,
  output logic [7:0]                cmd_index,
  output logic [ROW_W-1:0]          cmd_data,
  input  logic                      cmd_done,
  input  logic                      cmd_error,
  input  logic [ROW_W-1:0]          cmd_rdata,
  input  logic [PIPES-1:0]          in_service,
  input  logic [PIPES-1:0]          bc_mask,
  input  logic                      engine_busy,
  input  logic                      pending_full,
  input  logic [PIPES-1:0]          lrn_drop,
  input  logic                      insert_done,
  input  logic                      move_done,
  input  logic                      insert_fail,
  input  logic                      merge_done,
  input  logic                      redo_done,
  input  logic [PIPES-1:0]          pipe_ready,

  // power sequencer
  output logic                      power_request,
  input  logic [2:0]                power_state,
  input  logic                      power_good,
  input  logic                      power_clamped,
  input  logic                      power_vdd_req,
  input  logic                      power_fault,
  input  logic                      power_done,

  // memory BIST access
  output logic                      mbist_request,
  output logic [PIPES-1:0]          mbist_pipes,
  input  logic                      mbist_refused,
  input  logic [PIPES-1:0]          mbist_finished,
  input  logic [PIPES-1:0]          mbist_failed,
  input  logic [PIPES-1:0]          mbist_running,
  input  logic [PIPES-1:0][MACROS-1:0] mbist_fail_bits,
  input  logic                      mbist_event,

  output logic                      irq
);

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_DECODE,
    REG_FINISH,
    REG_COMMAND,
    REG_WAIT
  } reg_state_t;

  // word offsets
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_PARAMS = 10'h001;
  localparam logic [9:0] A_SERVICE = 10'h004;
  localparam logic [9:0] A_STATUS = 10'h005;
  localparam logic [9:0] A_PWR_CTRL = 10'h008;
  localparam logic [9:0] A_PWR_STATUS = 10'h009;
  localparam logic [9:0] A_IRQ_STATUS = 10'h00A;
  localparam logic [9:0] A_IRQ_ENABLE = 10'h00B;
  localparam logic [9:0] A_MBIST_START = 10'h00C;
  localparam logic [9:0] A_MBIST_STATUS = 10'h00D;
  localparam logic [9:0] A_MBIST_FAIL = 10'h010;
  localparam logic [9:0] A_TBL_ADDR = 10'h018;
  localparam logic [9:0] A_TBL_CMD = 10'h019;
  localparam logic [9:0] A_TBL_WDATA = 10'h01C;
  localparam logic [9:0] A_TBL_RDATA = 10'h020;
  localparam logic [9:0] A_LOCAL_VTEP = 10'h040;
  localparam logic [9:0] A_VTEP_VALID = 10'h050;
  localparam logic [9:0] A_VXLAN_PORT = 10'h051;
  localparam logic [9:0] A_GENEVE_PORT = 10'h052;
  localparam logic [9:0] A_LRN_DROP = 10'h060;
  localparam logic [9:0] A_INSERTS = 10'h068;
  localparam logic [9:0] A_MOVES = 10'h069;
  localparam logic [9:0] A_INSERT_FAILS = 10'h06A;
  localparam logic [9:0] A_MERGES = 10'h06B;
  localparam logic [9:0] A_REDOS = 10'h06C;

  localparam logic [31:0] ID_VALUE = 32'h4F564C01;
  localparam logic [31:0] PARAMS_VALUE = {20'd0, 4'(PENDING), 4'(PIPES), 4'(MAC_WAYS)};
  localparam int COUNTERS = PIPES + 5;
  localparam int IRQS = 4;

  reg_state_t                   state;
  logic [31:0]                  read_value;
  logic                         mapped;
  logic [8:0]                   service;
  logic [IRQS-1:0]              irq_status;
  logic [IRQS-1:0]              irq_enable;
  logic [IRQS-1:0]              irq_set;
  logic [18:0]                  tbl_addr;
  logic [3:0][31:0]             tbl_wdata;
  logic [3:0][31:0]             tbl_rdata;
  logic [LOCAL_VTEPS-1:0][31:0] local_vtep;
  logic [15:0]                  vtep_valid;
  logic [15:0]                  vxlan_port;
  logic [15:0]                  geneve_port;
  logic [COUNTERS-1:0]          count_event;
  logic [COUNTERS-1:0][15:0]    counter_low;
  logic [COUNTERS-1:0][15:0]    counter_high;
  logic [COUNTERS-1:0]          counter_carry;
  logic [COUNTERS-1:0][31:0]    counter;
  logic                         counter_read;
  logic [PIPES-1:0]             pipe_ready_reg;
  logic [3:0]                   counter_index;
  logic                         write_strobe;
  logic                         config_write;
  logic [4:0]                   config_index;
  logic                         table_command;
  logic [1:0]                   command_kind;

  // read mux and map
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    if (access_addr[9:4] == A_MBIST_FAIL[9:4] && access_addr[3] == 1'b0) begin
      read_value = 32'(mbist_fail_bits[access_addr[2:0]]);
    end else if (access_addr[9:2] == A_TBL_WDATA[9:2]) begin
      read_value = tbl_wdata[access_addr[1:0]];
    end else if (access_addr[9:2] == A_TBL_RDATA[9:2]) begin
      read_value = tbl_rdata[access_addr[1:0]];
    end else if (access_addr[9:4] == A_LOCAL_VTEP[9:4]) begin
      read_value = local_vtep[access_addr[3:0]];
    end else if (access_addr[9:3] == A_LRN_DROP[9:3]) begin
      read_value = counter[access_addr[2:0]];
    end else begin
      case (access_addr)
        A_ID: read_value = ID_VALUE;
        A_PARAMS: read_value = PARAMS_VALUE;
        A_SERVICE: read_value = 32'(service);
        A_STATUS: read_value = {6'd0, pending_full, engine_busy, pipe_ready_reg, bc_mask, in_service};
        A_PWR_CTRL: read_value = 32'(power_request);
        A_PWR_STATUS: read_value = {25'd0, power_vdd_req, power_clamped, power_good, 1'b0, power_state};
        A_IRQ_STATUS: read_value = 32'(irq_status);
        A_IRQ_ENABLE: read_value = 32'(irq_enable);
        A_MBIST_START: read_value = '0;
        A_MBIST_STATUS: read_value = {8'd0, mbist_running, mbist_failed, mbist_finished};
        A_TBL_ADDR: read_value = 32'(tbl_addr);
        A_TBL_CMD: read_value = '0;
        A_VTEP_VALID: read_value = 32'(vtep_valid);
        A_VXLAN_PORT: read_value = 32'(vxlan_port);
        A_GENEVE_PORT: read_value = 32'(geneve_port);
        A_INSERTS: read_value = counter[PIPES];
        A_MOVES: read_value = counter[PIPES + 1];
        A_INSERT_FAILS: read_value = counter[PIPES + 2];
        A_MERGES: read_value = counter[PIPES + 3];
        A_REDOS: read_value = counter[PIPES + 4];
        default: mapped = 1'b0;
      endcase
    end
  end

  // write decode
  assign write_strobe = (state == REG_DECODE) & access_write & mapped;
  assign config_write = (access_addr[9:4] == A_LOCAL_VTEP[9:4])
                      | (access_addr == A_VTEP_VALID)
                      | (access_addr == A_VXLAN_PORT)
                      | (access_addr == A_GENEVE_PORT);
  assign config_index = (access_addr[9:4] == A_LOCAL_VTEP[9:4]) ? {1'b0, access_addr[3:0]}
                      : (access_addr == A_VXLAN_PORT) ? 5'(CFG_VXLAN_PORT)
                      : (access_addr == A_GENEVE_PORT) ? 5'(CFG_GENEVE_PORT)
                      : 5'(CFG_VTEP_VALID);
  assign table_command = (access_addr == A_TBL_CMD) & ((access_wdata == 32'd1) | (access_wdata == 32'd2));
  assign command_kind = (access_wdata == 32'd2) ? 2'd1 : 2'd0;

  assign mbist_pipes = access_wdata[PIPES-1:0];
  assign mbist_request = write_strobe & (access_addr == A_MBIST_START) & !mbist_refused & (mbist_pipes != '0);

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REG_IDLE;
      access_done <= 1'b0;
      access_error <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        REG_IDLE: begin
          if (access_valid) begin
            state <= REG_DECODE;
          end
        end
        REG_DECODE: begin
          access_rdata <= access_write ? 32'd0 : read_value;
          if (!mapped) begin
            access_done <= 1'b1;
            access_error <= 1'b1;
            state <= REG_IDLE;
          end else if (!access_write) begin
            state <= REG_FINISH;
          end else if (table_command || config_write) begin
            cmd_valid <= 1'b1;
            state <= REG_COMMAND;
          end else begin
            access_done <= 1'b1;
            access_error <= (access_addr == A_MBIST_START) & mbist_refused;
            state <= REG_IDLE;
          end
        end
        REG_FINISH: begin
          if (counter_read) begin
            access_rdata[31:16] <= counter_high[counter_index];
          end
          access_done <= 1'b1;
          access_error <= 1'b0;
          state <= REG_IDLE;
        end
        REG_COMMAND: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            if (cmd_done) begin
              access_done <= 1'b1;
              access_error <= cmd_error;
              state <= REG_IDLE;
            end else begin
              state <= REG_WAIT;
            end
          end
        end
        REG_WAIT: begin
          if (cmd_done) begin
            access_done <= 1'b1;
            access_error <= cmd_error;
            state <= REG_IDLE;
          end
        end
        default: begin
          cmd_valid <= 1'b0;
          state <= REG_IDLE;
        end
      endcase
    end
  end

  // command to table control
  always_ff @(posedge clk) begin
    if (state == REG_DECODE) begin
      if (table_command) begin
        cmd_op <= command_kind;
        cmd_pipe <= tbl_addr[18:16];
        cmd_table <= tbl_addr[11:8];
        cmd_index <= tbl_addr[7:0];
        cmd_data <= {tbl_wdata[3], tbl_wdata[2], tbl_wdata[1], tbl_wdata[0]};
      end else begin
        cmd_op <= 2'd2;
        cmd_pipe <= '0;
        cmd_table <= '0;
        cmd_index <= 8'(config_index);
        cmd_data <= (access_addr[9:4] == A_LOCAL_VTEP[9:4]) ? ROW_W'(access_wdata) : ROW_W'(access_wdata[15:0]);
      end
    end
  end

  // read data of a table command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else if (cmd_done && !cmd_error && cmd_op == 2'd0 && (state == REG_COMMAND || state == REG_WAIT)) begin
      tbl_rdata <= cmd_rdata;
    end
  end

  // plain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service <= '0;
      power_request <= 1'b0;
      irq_enable <= '0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else begin
      if (write_strobe) begin
        case (access_addr)
          A_SERVICE: service <= access_wdata[8:0];
          A_PWR_CTRL: power_request <= access_wdata[0];
          A_IRQ_ENABLE: irq_enable <= access_wdata[IRQS-1:0];
          A_TBL_ADDR: tbl_addr <= {access_wdata[18:16], 4'd0, access_wdata[11:0]};
          default: ;
        endcase
        if (access_addr[9:2] == A_TBL_WDATA[9:2]) begin
          tbl_wdata[access_addr[1:0]] <= access_wdata;
        end
      end
      if (power_fault) begin
        power_request <= 1'b0;
      end
    end
  end

  // partition pins are registered before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_ready_reg <= '0;
    end else begin
      pipe_ready_reg <= pipe_ready;
    end
  end

  assign service_req = service[PIPES-1:0];
  assign learn_enable = service[8];

  // configuration copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_vtep <= '0;
      vtep_valid <= '0;
      vxlan_port <= VXLAN_PORT_RESET;
      geneve_port <= GENEVE_PORT_RESET;
    end else if (write_strobe && config_write) begin
      if (access_addr[9:4] == A_LOCAL_VTEP[9:4]) begin
        local_vtep[access_addr[3:0]] <= access_wdata;
      end
      if (access_addr == A_VTEP_VALID) begin
        vtep_valid <= access_wdata[15:0];
      end
      if (access_addr == A_VXLAN_PORT) begin
        vxlan_port <= access_wdata[15:0];
      end
      if (access_addr == A_GENEVE_PORT) begin
        geneve_port <= access_wdata[15:0];
      end
    end
  end

  // interrupts
  assign irq_set = {insert_fail, mbist_event, power_done, power_fault};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_strobe && access_addr == A_IRQ_STATUS) begin
        irq_status <= (irq_status & ~access_wdata[IRQS-1:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // event counters, inputs registered first
  // The upper half takes the carry one cycle after the lower half wraps. A read takes the
  // lower half in REG_DECODE and the upper half one cycle later, which gives a consistent value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      counter_low <= '0;
      counter_high <= '0;
      counter_carry <= '0;
    end else begin
      count_event <= {redo_done, merge_done, insert_fail, move_done, insert_done, lrn_drop};
      for (int i = 0; i < COUNTERS; i++) begin
        counter_carry[i] <= count_event[i] & (counter_low[i] == 16'hFFFF);
        if (count_event[i]) begin
          counter_low[i] <= counter_low[i] + 16'd1;
        end
        if (counter_carry[i]) begin
          counter_high[i] <= counter_high[i] + 16'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter[i] = {counter_high[i], counter_low[i]};
  end

  assign counter_read = (access_addr[9:3] == A_LRN_DROP[9:3])
                      | ((access_addr >= A_INSERTS) & (access_addr <= A_REDOS));
  assign counter_index = (access_addr[9:3] == A_LRN_DROP[9:3]) ? {1'b0, access_addr[2:0]}
                       : 4'(access_addr - A_INSERTS + 10'(PIPES));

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

  command_held: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ($past(rst_n) === 1'b1 && $past(cmd_valid && !cmd_ready)) -> (cmd_valid && cmd_op === $past(cmd_op)
      && cmd_index === $past(cmd_index) && cmd_data === $past(cmd_data)));

endmodule
