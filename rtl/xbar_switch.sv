// Registered crossbar

module xbar_switch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][7:0]  select,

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
  logic [7:0][2:0]  mux_source;
  logic [7:0][31:0] mux_data;

  // and-or multiplexer per output on the held match
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      mux_valid[o] = 1'b0;
      mux_first[o] = 1'b0;
      mux_eop[o] = 1'b0;
      mux_source[o] = '0;
      mux_data[o] = '0;
      for (int i = 0; i < 8; i++) begin
        mux_valid[o] = mux_valid[o] | (select[o][i] & in_valid[i]);
        mux_first[o] = mux_first[o] | (select[o][i] & in_first[i]);
        mux_eop[o] = mux_eop[o] | (select[o][i] & in_eop[i]);
        mux_source[o] = mux_source[o] | (select[o][i] ? 3'(i) : 3'd0);
        mux_data[o] = mux_data[o] | (select[o][i] ? in_data[i] : 32'd0);
      end
    end
  end

  // control legs; the reply takes output 0, which the match left free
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

  // data legs
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (o == 0) begin
        leg_eop[o] <= mux_eop[o] | reply_valid;
        leg_data[o] <= reply_valid ? reply_data : mux_data[o];
      end else begin
        leg_eop[o] <= mux_eop[o];
        leg_data[o] <= mux_data[o];
      end
      leg_source[o] <= mux_source[o];
    end
  end

endmodule
