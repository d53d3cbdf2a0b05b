// Control unit

module ctrl_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      phase,

  // control cell from ingress port 0
  input  logic            control_start,
  input  logic [31:0]     control_data,

  // table access through the lookup unit
  output logic            table_enable,
  output logic            table_write,
  output logic [9:0]      table_address,
  output logic [22:0]     table_wdata,
  input  logic [22:0]     table_rdata,

  // reply as the ninth crossbar source
  input  logic            reply_slot_free,
  output logic            reply_wait,
  output logic            reply_valid,
  output logic            reply_first,
  output logic [31:0]     reply_data,

  // counters and packet status read back
  input  logic [7:0][15:0] ingress_errors,
  input  logic [7:0][15:0] output_drops,
  output logic [9:0]      status_flow,
  input  logic [7:0]      status_unmerged,
  input  logic [7:0]      status_merged,

  output logic [6:0]      thr_clp,
  output logic [6:0]      thr_nrt,
  output logic [6:0]      thr_clp_cong,
  output logic [6:0]      thr_nrt_cong,
  output logic [6:0]      thr_serve,
  output logic [6:0]      merge_cap,
  output logic [6:0]      reassembly_cap,
  output logic [6:0]      thr_nrt_cell
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    EXECUTE,
    WAITING,
    SCHEDULED,
    CROSSING
  } state_t;

  localparam logic [3:0] OP_TABLE_WRITE = 4'd1;
  localparam logic [3:0] OP_TABLE_READ  = 4'd2;
  localparam logic [3:0] OP_REG_WRITE   = 4'd3;
  localparam logic [3:0] OP_REG_READ    = 4'd4;
  localparam logic [3:0] OP_STATUS      = 4'd5;

  state_t      state;
  logic [31:0] header;
  logic [3:0]  opcode;
  logic [11:0] tag;
  logic [9:0]  address;
  logic [31:0] data;
  logic [15:0] ctrl_refused;

  logic        accept;
  logic        access;
  logic        register_writable;
  logic        register_readable;
  logic        error;
  logic [15:0] register_value;
  logic [31:0] reply_beat1;

  // refuse a cell while the reply buffer is in use
  assign accept = control_start & (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_refused <= '0;
    end else if (control_start && (state != IDLE) && (ctrl_refused != 16'hFFFF)) begin
      ctrl_refused <= ctrl_refused + 16'd1;
    end
  end

  // sequence one command from arrival to the end of its reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:      if (accept) state <= CAPTURE;
        CAPTURE:   if (phase == 4'd15) state <= EXECUTE;
        EXECUTE:   if (phase == 4'd11) state <= WAITING;
        WAITING:   if ((phase == 4'd1) && reply_slot_free) state <= SCHEDULED;
        SCHEDULED: if (phase == 4'd0) state <= CROSSING;
        default:   if (phase == 4'd0) state <= IDLE;
      endcase
    end
  end

  // capture beats 0 to 2
  always_ff @(posedge clk) begin
    if (accept) begin
      header <= control_data;
    end
    if ((state == CAPTURE) && (phase == 4'd2)) begin
      opcode <= control_data[31:28];
      tag <= control_data[27:16];
      address <= control_data[9:0];
    end
    if ((state == CAPTURE) && (phase == 4'd3)) begin
      data <= control_data;
    end
    if ((state == EXECUTE) && (phase == 4'd11)) begin
      data <= error ? 32'd0 : (opcode == OP_TABLE_READ) ? {9'd0, table_rdata} : (opcode == OP_REG_READ) ? {16'd0, register_value} : (opcode == OP_STATUS) ? {16'd0, status_merged, status_unmerged} : data;
    end
  end

  // decode the command
  assign register_writable = address[9:3] == 7'd0;
  assign register_readable = register_writable || (address == 10'h008) || (address[9:4] == 6'h01);

  always_comb begin
    case (opcode)
      OP_TABLE_WRITE: error = address == 10'd1023;
      OP_TABLE_READ:  error = 1'b0;
      OP_REG_WRITE:   error = ~register_writable;
      OP_REG_READ:    error = ~register_readable;
      OP_STATUS:      error = 1'b0;
      default:        error = 1'b1;
    endcase
  end

  // access the table in phase 9 of the cell time after arrival
  assign access = (state == EXECUTE) && (phase == 4'd9) && ~error;
  assign table_enable = access && ((opcode == OP_TABLE_WRITE) || (opcode == OP_TABLE_READ));
  assign table_write = opcode == OP_TABLE_WRITE;
  assign table_address = address;
  assign table_wdata = data[22:0];

  // The output modules compare the flow with their packet states and
  // register the result, which is taken in phase 11 with the table data.
  assign status_flow = address;

  // write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_clp <= 7'd24;
      thr_nrt <= 7'd28;
      thr_clp_cong <= 7'd16;
      thr_nrt_cong <= 7'd20;
      thr_serve <= 7'd16;
      merge_cap <= 7'd8;
      reassembly_cap <= 7'd16;
      thr_nrt_cell <= 7'd28;
    end else if (access && (opcode == OP_REG_WRITE)) begin
      case (address[2:0])
        3'd0:    thr_clp <= data[6:0];
        3'd1:    thr_nrt <= data[6:0];
        3'd2:    thr_clp_cong <= data[6:0];
        3'd3:    thr_nrt_cong <= data[6:0];
        3'd4:    thr_serve <= data[6:0];
        3'd5:    merge_cap <= data[6:0];
        3'd6:    reassembly_cap <= data[6:0];
        default: thr_nrt_cell <= data[6:0];
      endcase
    end
  end

  // read the registers
  always_comb begin
    if (address[4]) begin
      register_value = address[3] ? output_drops[address[2:0]] : ingress_errors[address[2:0]];
    end else if (address[3]) begin
      register_value = ctrl_refused;
    end else begin
      case (address[2:0])
        3'd0:    register_value = {9'd0, thr_clp};
        3'd1:    register_value = {9'd0, thr_nrt};
        3'd2:    register_value = {9'd0, thr_clp_cong};
        3'd3:    register_value = {9'd0, thr_nrt_cong};
        3'd4:    register_value = {9'd0, thr_serve};
        3'd5:    register_value = {9'd0, merge_cap};
        3'd6:    register_value = {9'd0, reassembly_cap};
        default: register_value = {9'd0, thr_nrt_cell};
      endcase
    end
  end

  // send the reply beats in phases 1 to 0 of the crossing cell time
  assign reply_wait = (state == WAITING) && reply_slot_free;
  assign reply_valid = state == CROSSING;
  assign reply_first = (state == CROSSING) && (phase == 4'd1);
  assign reply_beat1 = {opcode, tag, error, 5'd0, address};

  always_comb begin
    case (phase)
      4'd1:    reply_data = header;
      4'd2:    reply_data = reply_beat1;
      4'd3:    reply_data = data;
      default: reply_data = '0;
    endcase
  end

endmodule
