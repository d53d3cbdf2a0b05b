// Registered crossbar

module xbar_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       select_valid,
  input  logic [7:0][2:0]  select_source,

  input  logic [7:0]       in_valid,
  input  logic [7:0]       in_first,
  input  logic [7:0]       in_eop,
  input  logic [7:0][31:0] in_data,

  input  logic             reply_valid,
  input  logic             reply_first,
  input  logic [31:0]      reply_data,

  output logic [7:0]       leg_valid,
  output logic [7:0]       leg_first,
  output logic [7:0]       leg_eop,
  output logic [7:0]       leg_reply,
  output logic [7:0][2:0]  leg_source,
  output logic [7:0][31:0] leg_data
);

  logic [7:0]       mux_valid;
  logic [7:0]       mux_first;
  logic [7:0]       mux_eop;
  logic [7:0][31:0] mux_data;

  // select each output's source from the held match
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      mux_valid[o] = select_valid[o] & in_valid[select_source[o]];
      mux_first[o] = select_valid[o] & in_first[select_source[o]];
      mux_eop[o] = in_eop[select_source[o]];
      mux_data[o] = in_data[select_source[o]];
    end
  end

  // register the control bits, the reply taking output 0 that the match left free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_valid <= '0;
      leg_first <= '0;
      leg_reply <= '0;
    end else begin
      for (int o = 0; o < 8; o++) begin
        leg_valid[o] <= (o == 0) ? (mux_valid[o] | reply_valid) : mux_valid[o];
        leg_first[o] <= (o == 0) ? (mux_first[o] | reply_first) : mux_first[o];
        leg_reply[o] <= (o == 0) ? reply_valid : 1'b0;
      end
    end
  end

  // register the data
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (o == 0) begin
        leg_eop[o] <= mux_eop[o] | reply_valid;
        leg_data[o] <= reply_valid ? reply_data : mux_data[o];
      end else begin
        leg_eop[o] <= mux_eop[o];
        leg_data[o] <= mux_data[o];
      end
      leg_source[o] <= select_source[o];
    end
  end

endmodule
