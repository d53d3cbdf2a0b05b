// Scan shift and reset testbench

`timescale 1ns/1ps

module xbar_check_tb;

  localparam int PORTS = 8;
  localparam int CHAINS = 20;

  logic clk = 0;
  logic rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] ig_data [PORTS];
  logic ig_valid [PORTS];
  logic ig_eop [PORTS];
  logic [15:0] ig_req [PORTS];
  wire ig_gnt [PORTS];
  wire [2:0] ig_gnt_out [PORTS];
  wire ig_gnt_rt [PORTS];
  wire [31:0] eg_data [PORTS];
  wire eg_valid [PORTS];
  wire eg_first [PORTS];
  wire eg_eop [PORTS];
  logic eg_ready [PORTS];

  xbar dut (
    .clk, .rst_n, .test_mode, .scan_en, .scan_in, .scan_out,
    .ig0_data(ig_data[0]), .ig0_valid(ig_valid[0]), .ig0_eop(ig_eop[0]), .ig0_req(ig_req[0]),
    .ig0_gnt(ig_gnt[0]), .ig0_gnt_out(ig_gnt_out[0]), .ig0_gnt_rt(ig_gnt_rt[0]),
    .ig1_data(ig_data[1]), .ig1_valid(ig_valid[1]), .ig1_eop(ig_eop[1]), .ig1_req(ig_req[1]),
    .ig1_gnt(ig_gnt[1]), .ig1_gnt_out(ig_gnt_out[1]), .ig1_gnt_rt(ig_gnt_rt[1]),
    .ig2_data(ig_data[2]), .ig2_valid(ig_valid[2]), .ig2_eop(ig_eop[2]), .ig2_req(ig_req[2]),
    .ig2_gnt(ig_gnt[2]), .ig2_gnt_out(ig_gnt_out[2]), .ig2_gnt_rt(ig_gnt_rt[2]),
    .ig3_data(ig_data[3]), .ig3_valid(ig_valid[3]), .ig3_eop(ig_eop[3]), .ig3_req(ig_req[3]),
    .ig3_gnt(ig_gnt[3]), .ig3_gnt_out(ig_gnt_out[3]), .ig3_gnt_rt(ig_gnt_rt[3]),
    .ig4_data(ig_data[4]), .ig4_valid(ig_valid[4]), .ig4_eop(ig_eop[4]), .ig4_req(ig_req[4]),
    .ig4_gnt(ig_gnt[4]), .ig4_gnt_out(ig_gnt_out[4]), .ig4_gnt_rt(ig_gnt_rt[4]),
    .ig5_data(ig_data[5]), .ig5_valid(ig_valid[5]), .ig5_eop(ig_eop[5]), .ig5_req(ig_req[5]),
    .ig5_gnt(ig_gnt[5]), .ig5_gnt_out(ig_gnt_out[5]), .ig5_gnt_rt(ig_gnt_rt[5]),
    .ig6_data(ig_data[6]), .ig6_valid(ig_valid[6]), .ig6_eop(ig_eop[6]), .ig6_req(ig_req[6]),
    .ig6_gnt(ig_gnt[6]), .ig6_gnt_out(ig_gnt_out[6]), .ig6_gnt_rt(ig_gnt_rt[6]),
    .ig7_data(ig_data[7]), .ig7_valid(ig_valid[7]), .ig7_eop(ig_eop[7]), .ig7_req(ig_req[7]),
    .ig7_gnt(ig_gnt[7]), .ig7_gnt_out(ig_gnt_out[7]), .ig7_gnt_rt(ig_gnt_rt[7]),
    .eg0_data(eg_data[0]), .eg0_valid(eg_valid[0]), .eg0_first(eg_first[0]), .eg0_eop(eg_eop[0]),
    .eg0_ready(eg_ready[0]),
    .eg1_data(eg_data[1]), .eg1_valid(eg_valid[1]), .eg1_first(eg_first[1]), .eg1_eop(eg_eop[1]),
    .eg1_ready(eg_ready[1]),
    .eg2_data(eg_data[2]), .eg2_valid(eg_valid[2]), .eg2_first(eg_first[2]), .eg2_eop(eg_eop[2]),
    .eg2_ready(eg_ready[2]),
    .eg3_data(eg_data[3]), .eg3_valid(eg_valid[3]), .eg3_first(eg_first[3]), .eg3_eop(eg_eop[3]),
    .eg3_ready(eg_ready[3]),
    .eg4_data(eg_data[4]), .eg4_valid(eg_valid[4]), .eg4_first(eg_first[4]), .eg4_eop(eg_eop[4]),
    .eg4_ready(eg_ready[4]),
    .eg5_data(eg_data[5]), .eg5_valid(eg_valid[5]), .eg5_first(eg_first[5]), .eg5_eop(eg_eop[5]),
    .eg5_ready(eg_ready[5]),
    .eg6_data(eg_data[6]), .eg6_valid(eg_valid[6]), .eg6_first(eg_first[6]), .eg6_eop(eg_eop[6]),
    .eg6_ready(eg_ready[6]),
    .eg7_data(eg_data[7]), .eg7_valid(eg_valid[7]), .eg7_first(eg_first[7]), .eg7_eop(eg_eop[7]),
    .eg7_ready(eg_ready[7])
  );

  // Idle ports
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      ig_data[port] = '0;
      ig_valid[port] = 1'b0;
      ig_eop[port] = 1'b0;
      ig_req[port] = '0;
      eg_ready[port] = 1'b1;
    end
  end

  int period_ns = 10;
  always #(period_ns / 2.0) clk = ~clk;

  int errors = 0;

  // Scan shift

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];

  // A bit applied before edge t must be on scan_out after edge t + length - 1.
  task automatic scan_shift();
    int longest = 0;
    int edges;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        errors++;
        return;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    edges = 3 * longest;
    $display("scan shift: %0d chains of up to %0d flip-flops, %0d shift edges", CHAINS, longest, edges);

    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    period_ns = 40;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = edge_count - length[chain];
        if (position >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][position]) begin
            if (wrong[chain] < 3) begin
              $display("scan shift: chain %0d, edge %0d, scan_out %b, wanted %b", chain, edge_count,
                       scan_out[chain], pattern[chain][position]);
            end
            wrong[chain]++;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][edge_count];
      end
      if (edge_count % 500 == 0) begin
        $display("scan shift: edge %0d", edge_count);
      end
    end
    @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flip-flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] > 0) begin
        errors++;
      end
    end
  endtask

  // Reset

  int reset_cycles = 4000;

  task automatic check_known(string name, logic [31:0] value, int cycle);
    if ($isunknown(value)) begin
      if (errors < 20) begin
        $display("reset x: %s is %0b in cycle %0d after the release", name, value, cycle);
      end
      errors++;
    end
  endtask

  task automatic reset_x();
    void'($value$plusargs("cycles=%d", reset_cycles));
    $display("reset x: reset asserted for 8 cycles, then %0d cycles with idle inputs", reset_cycles);
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < reset_cycles; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        check_known($sformatf("ig%0d_gnt", port), 32'(ig_gnt[port]), cycle);
        check_known($sformatf("ig%0d_gnt_out", port), 32'(ig_gnt_out[port]), cycle);
        check_known($sformatf("ig%0d_gnt_rt", port), 32'(ig_gnt_rt[port]), cycle);
        check_known($sformatf("eg%0d_valid", port), 32'(eg_valid[port]), cycle);
        check_known($sformatf("eg%0d_first", port), 32'(eg_first[port]), cycle);
        check_known($sformatf("eg%0d_eop", port), 32'(eg_eop[port]), cycle);
        if (eg_valid[port] === 1'b1) begin
          check_known($sformatf("eg%0d_data", port), eg_data[port], cycle);
        end
      end
      if (cycle % 1000 == 0) begin
        $display("reset x: cycle %0d", cycle);
      end
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
    end
    if (test == "scan_shift") begin
      scan_shift();
    end else if (test == "reset_x") begin
      reset_x();
    end else begin
      $display("FAIL %s: no such test, use +test=scan_shift or +test=reset_x", test);
      errors++;
    end
    if (errors == 0) begin
      $display("%s PASS", test);
    end else begin
      $display("%s FAIL, %0d errors", test, errors);
      $fatal(1, "%s failed", test);
    end
    $finish;
  end

endmodule
