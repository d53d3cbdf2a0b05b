// Label table and lookup arbiter

module label_lookup (
  input  logic            clk,
  input  logic            rst_n,
  output logic            ready,

  // lookups, one per cell, raised in phase 1
  input  logic [7:0]      lookup_request,
  input  logic [7:0][9:0] flow_id,

  // control access
  input  logic            control_enable,
  input  logic            control_write,
  input  logic [9:0]      control_address,
  input  logic [22:0]     control_wdata,
  output logic [22:0]     table_rdata,

  // result broadcast to the output modules
  output logic            lkp_valid,
  output logic [2:0]      lkp_port,
  output logic [22:0]     lkp_entry
);

  logic [10:0]      clear_count;
  logic             clearing;
  logic [7:0]       pending;
  logic [7:0]       candidates;
  logic [7:0]       serve;
  logic [9:0]       lookup_address;
  logic [2:0]       serve_port;
  logic             sram_enable;
  logic             sram_write;
  logic [9:0]       sram_address;
  logic [31:0]      sram_wdata;
  logic [31:0]      sram_rdata;
  logic             read_valid;
  logic [2:0]       read_port;
  logic             data_valid;
  logic [2:0]       data_port;

  // clear the table after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 11'd1;
    end
  end

  assign clearing = ~clear_count[10];
  assign ready = clear_count[10];

  // serve the lowest pending port each cycle
  assign candidates = lookup_request | pending;

  always_comb begin
    logic seen;
    seen = 1'b0;
    lookup_address = '0;
    serve_port = '0;
    for (int k = 0; k < 8; k++) begin
      serve[k] = candidates[k] & ~seen;
      seen = seen | candidates[k];
      if (serve[k]) begin
        lookup_address = lookup_address | flow_id[k];
        serve_port = serve_port | 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= candidates & ~serve;
    end
  end

  // Control accesses come only in phase 9, after the last lookup of the
  // cell time, so the table port needs no arbitration between them.
  assign sram_enable = clearing | (|candidates) | control_enable;
  assign sram_write = clearing | (control_enable & control_write);
  assign sram_address = clearing ? clear_count[9:0] : (control_enable ? control_address : lookup_address);
  assign sram_wdata = clearing ? 32'd0 : {9'd0, control_wdata};

  sram_1p u_table (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // register the read data at the macro pins
  always_ff @(posedge clk) begin
    table_rdata <= sram_rdata[22:0];
  end

  // carry the port number beside the read to the broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      lkp_valid <= 1'b0;
    end else begin
      read_valid <= |candidates;
      data_valid <= read_valid;
      lkp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= serve_port;
    data_port <= read_port;
    lkp_port <= data_port;
    lkp_entry <= table_rdata;
  end

endmodule
