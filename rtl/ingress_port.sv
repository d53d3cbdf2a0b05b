// Ingress port

module ingress_port #(
  parameter bit CONTROL_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [3:0]  phase,

  // pins
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_eop,
  input  logic [15:0] in_request,
  output logic        grant,
  output logic [2:0]  grant_output,
  output logic        grant_rt,

  // scheduler
  output logic [15:0] request,
  input  logic        match_valid,
  input  logic [2:0]  match_output,
  input  logic        match_rt,

  // crossbar leg source
  output logic        cell_valid,
  output logic        cell_first,
  output logic        cell_eop,
  output logic [31:0] cell_data,

  // table lookup
  output logic        lookup_request,
  output logic [9:0]  flow_id,

  // control cells, port 0 only
  output logic        control_start,

  output logic [15:0] errors
);

  logic [31:0] data_q;
  logic        valid_q;
  logic        eop_q;
  logic        sampled_running;
  logic        grant_pending;
  logic        granted;
  logic        cell_active;
  logic        cell_eop_q;
  logic        control_active;
  logic        breach_seen;

  logic        beat0;
  logic        start;
  logic        is_control;
  logic        in_cell;
  logic        in_control;
  logic        breach;

  // register the pins
  always_ff @(posedge clk) begin
    data_q <= in_data;
    eop_q <= in_eop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      request <= '0;
      sampled_running <= 1'b0;
    end else begin
      valid_q <= in_valid;
      request <= in_request;
      sampled_running <= running;
    end
  end

  // take the flow ID from the pins with beat 0
  always_ff @(posedge clk) begin
    if (phase == 4'd0) begin
      flow_id <= in_data[9:0];
    end
  end

  // drive the grant in phase 7 and keep it for the next cell time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      grant_output <= '0;
      grant_rt <= 1'b0;
      grant_pending <= 1'b0;
      granted <= 1'b0;
    end else begin
      grant <= (phase == 4'd6) & match_valid;
      if (phase == 4'd6) begin
        grant_output <= match_output;
        grant_rt <= match_rt;
        grant_pending <= match_valid;
      end
      if (phase == 4'd0) begin
        granted <= grant_pending;
      end
    end
  end

  // frame the cell, beat 0 being in the pin register in phase 1
  assign beat0 = phase == 4'd1;
  assign start = beat0 & granted & valid_q;
  assign is_control = CONTROL_PORT && (flow_id == 10'd1023);
  assign in_cell = beat0 ? start : cell_active;
  assign in_control = beat0 ? is_control : control_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_active <= 1'b0;
      control_active <= 1'b0;
    end else if (beat0) begin
      cell_active <= start;
      control_active <= is_control;
    end else if (phase == 4'd0) begin
      cell_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat0) begin
      cell_eop_q <= eop_q;
    end
  end

  // replace missing beats by zero words
  assign cell_valid = in_cell & ~in_control;
  assign cell_first = start & ~is_control;
  assign cell_eop = beat0 ? eop_q : cell_eop_q;
  assign cell_data = valid_q ? data_q : 32'd0;

  assign lookup_request = start & ~is_control;
  assign control_start = start & is_control;

  // count a breach once per cell time
  assign breach = sampled_running & (in_cell ^ valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      breach_seen <= 1'b0;
      errors <= '0;
    end else begin
      breach_seen <= beat0 ? breach : (breach_seen | breach);
      if (breach && (beat0 || !breach_seen) && (errors != 16'hFFFF)) begin
        errors <= errors + 16'd1;
      end
    end
  end

endmodule
