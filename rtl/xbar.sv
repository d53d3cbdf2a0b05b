// Crossbar top level

module xbar #(
  parameter int SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic [31:0] ig0_data,
  input  logic        ig0_valid,
  input  logic        ig0_eop,
  input  logic [15:0] ig0_req,
  output logic        ig0_gnt,
  output logic [2:0]  ig0_gnt_out,
  output logic        ig0_gnt_rt,

  input  logic [31:0] ig1_data,
  input  logic        ig1_valid,
  input  logic        ig1_eop,
  input  logic [15:0] ig1_req,
  output logic        ig1_gnt,
  output logic [2:0]  ig1_gnt_out,
  output logic        ig1_gnt_rt,

  input  logic [31:0] ig2_data,
  input  logic        ig2_valid,
  input  logic        ig2_eop,
  input  logic [15:0] ig2_req,
  output logic        ig2_gnt,
  output logic [2:0]  ig2_gnt_out,
  output logic        ig2_gnt_rt,

  input  logic [31:0] ig3_data,
  input  logic        ig3_valid,
  input  logic        ig3_eop,
  input  logic [15:0] ig3_req,
  output logic        ig3_gnt,
  output logic [2:0]  ig3_gnt_out,
  output logic        ig3_gnt_rt,

  input  logic [31:0] ig4_data,
  input  logic        ig4_valid,
  input  logic        ig4_eop,
  input  logic [15:0] ig4_req,
  output logic        ig4_gnt,
  output logic [2:0]  ig4_gnt_out,
  output logic        ig4_gnt_rt,

  input  logic [31:0] ig5_data,
  input  logic        ig5_valid,
  input  logic        ig5_eop,
  input  logic [15:0] ig5_req,
  output logic        ig5_gnt,
  output logic [2:0]  ig5_gnt_out,
  output logic        ig5_gnt_rt,

  input  logic [31:0] ig6_data,
  input  logic        ig6_valid,
  input  logic        ig6_eop,
  input  logic [15:0] ig6_req,
  output logic        ig6_gnt,
  output logic [2:0]  ig6_gnt_out,
  output logic        ig6_gnt_rt,

  input  logic [31:0] ig7_data,
  input  logic        ig7_valid,
  input  logic        ig7_eop,
  input  logic [15:0] ig7_req,
  output logic        ig7_gnt,
  output logic [2:0]  ig7_gnt_out,
  output logic        ig7_gnt_rt,

  output logic [31:0] eg0_data,
  output logic        eg0_valid,
  output logic        eg0_first,
  output logic        eg0_eop,
  input  logic        eg0_ready,

  output logic [31:0] eg1_data,
  output logic        eg1_valid,
  output logic        eg1_first,
  output logic        eg1_eop,
  input  logic        eg1_ready,

  output logic [31:0] eg2_data,
  output logic        eg2_valid,
  output logic        eg2_first,
  output logic        eg2_eop,
  input  logic        eg2_ready,

  output logic [31:0] eg3_data,
  output logic        eg3_valid,
  output logic        eg3_first,
  output logic        eg3_eop,
  input  logic        eg3_ready,

  output logic [31:0] eg4_data,
  output logic        eg4_valid,
  output logic        eg4_first,
  output logic        eg4_eop,
  input  logic        eg4_ready,

  output logic [31:0] eg5_data,
  output logic        eg5_valid,
  output logic        eg5_first,
  output logic        eg5_eop,
  input  logic        eg5_ready,

  output logic [31:0] eg6_data,
  output logic        eg6_valid,
  output logic        eg6_first,
  output logic        eg6_eop,
  input  logic        eg6_ready,

  output logic [31:0] eg7_data,
  output logic        eg7_valid,
  output logic        eg7_first,
  output logic        eg7_eop,
  input  logic        eg7_ready
);

  logic              rst_sync_n;
  logic              running;
  logic [3:0]        phase;
  logic [7:0][15:0]  request;
  logic [7:0]        match_valid;
  logic [7:0][2:0]   match_output;
  logic [7:0]        match_rt;
  logic [7:0]        switch_valid;
  logic [7:0][2:0]   switch_source;
  logic [7:0]        cell_valid;
  logic [7:0]        cell_first;
  logic [7:0]        cell_eop;
  logic [7:0][31:0]  cell_data;
  logic [7:0]        lookup_request;
  logic [7:0][9:0]   flow_id;
  logic [7:0]        control_start;
  logic [7:0][15:0]  ingress_errors;
  logic [7:0][15:0]  output_drops;
  logic              table_enable;
  logic              table_write;
  logic [9:0]        table_address;
  logic [22:0]       table_wdata;
  logic [22:0]       table_rdata;
  logic              lkp_valid;
  logic [2:0]        lkp_port;
  logic [22:0]       lkp_entry;
  logic              reply_slot_free;
  logic              reply_wait;
  logic              reply_valid;
  logic              reply_first;
  logic [31:0]       reply_data;
  logic [7:0]        leg_valid;
  logic [7:0]        leg_first;
  logic [7:0]        leg_eop;
  logic [7:0]        leg_reply;
  logic [7:0][2:0]   leg_source;
  logic [7:0][31:0]  leg_data;
  logic [6:0]        thr_clp;
  logic [6:0]        thr_nrt;
  logic [6:0]        thr_clp_cong;
  logic [6:0]        thr_nrt_cong;
  logic [6:0]        thr_serve;
  logic [6:0]        merge_cap;
  logic [6:0]        reassembly_cap;
  logic [6:0]        thr_nrt_cell;
  logic [9:0]        status_flow;
  logic [7:0]        status_unmerged;
  logic [7:0]        status_merged;

  // tie off the scan outputs, the chains being stitched in the layout
  assign scan_out = '0;

  // synchronize the reset
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // count phases once the table is clear
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      phase <= '0;
    end else if (running) begin
      phase <= phase + 4'd1;
    end
  end

  // ingress ports
  ingress_port #(
    .CONTROL_PORT (1'b1)
  ) u_ig0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig0_data),
    .in_valid       (ig0_valid),
    .in_eop         (ig0_eop),
    .in_request     (ig0_req),
    .grant          (ig0_gnt),
    .grant_output   (ig0_gnt_out),
    .grant_rt       (ig0_gnt_rt),
    .request        (request[0]),
    .match_valid    (match_valid[0]),
    .match_output   (match_output[0]),
    .match_rt       (match_rt[0]),
    .cell_valid     (cell_valid[0]),
    .cell_first     (cell_first[0]),
    .cell_eop       (cell_eop[0]),
    .cell_data      (cell_data[0]),
    .lookup_request (lookup_request[0]),
    .flow_id        (flow_id[0]),
    .control_start  (control_start[0]),
    .errors         (ingress_errors[0])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig1_data),
    .in_valid       (ig1_valid),
    .in_eop         (ig1_eop),
    .in_request     (ig1_req),
    .grant          (ig1_gnt),
    .grant_output   (ig1_gnt_out),
    .grant_rt       (ig1_gnt_rt),
    .request        (request[1]),
    .match_valid    (match_valid[1]),
    .match_output   (match_output[1]),
    .match_rt       (match_rt[1]),
    .cell_valid     (cell_valid[1]),
    .cell_first     (cell_first[1]),
    .cell_eop       (cell_eop[1]),
    .cell_data      (cell_data[1]),
    .lookup_request (lookup_request[1]),
    .flow_id        (flow_id[1]),
    .control_start  (control_start[1]),
    .errors         (ingress_errors[1])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig2 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig2_data),
    .in_valid       (ig2_valid),
    .in_eop         (ig2_eop),
    .in_request     (ig2_req),
    .grant          (ig2_gnt),
    .grant_output   (ig2_gnt_out),
    .grant_rt       (ig2_gnt_rt),
    .request        (request[2]),
    .match_valid    (match_valid[2]),
    .match_output   (match_output[2]),
    .match_rt       (match_rt[2]),
    .cell_valid     (cell_valid[2]),
    .cell_first     (cell_first[2]),
    .cell_eop       (cell_eop[2]),
    .cell_data      (cell_data[2]),
    .lookup_request (lookup_request[2]),
    .flow_id        (flow_id[2]),
    .control_start  (control_start[2]),
    .errors         (ingress_errors[2])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig3 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig3_data),
    .in_valid       (ig3_valid),
    .in_eop         (ig3_eop),
    .in_request     (ig3_req),
    .grant          (ig3_gnt),
    .grant_output   (ig3_gnt_out),
    .grant_rt       (ig3_gnt_rt),
    .request        (request[3]),
    .match_valid    (match_valid[3]),
    .match_output   (match_output[3]),
    .match_rt       (match_rt[3]),
    .cell_valid     (cell_valid[3]),
    .cell_first     (cell_first[3]),
    .cell_eop       (cell_eop[3]),
    .cell_data      (cell_data[3]),
    .lookup_request (lookup_request[3]),
    .flow_id        (flow_id[3]),
    .control_start  (control_start[3]),
    .errors         (ingress_errors[3])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig4 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig4_data),
    .in_valid       (ig4_valid),
    .in_eop         (ig4_eop),
    .in_request     (ig4_req),
    .grant          (ig4_gnt),
    .grant_output   (ig4_gnt_out),
    .grant_rt       (ig4_gnt_rt),
    .request        (request[4]),
    .match_valid    (match_valid[4]),
    .match_output   (match_output[4]),
    .match_rt       (match_rt[4]),
    .cell_valid     (cell_valid[4]),
    .cell_first     (cell_first[4]),
    .cell_eop       (cell_eop[4]),
    .cell_data      (cell_data[4]),
    .lookup_request (lookup_request[4]),
    .flow_id        (flow_id[4]),
    .control_start  (control_start[4]),
    .errors         (ingress_errors[4])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig5 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig5_data),
    .in_valid       (ig5_valid),
    .in_eop         (ig5_eop),
    .in_request     (ig5_req),
    .grant          (ig5_gnt),
    .grant_output   (ig5_gnt_out),
    .grant_rt       (ig5_gnt_rt),
    .request        (request[5]),
    .match_valid    (match_valid[5]),
    .match_output   (match_output[5]),
    .match_rt       (match_rt[5]),
    .cell_valid     (cell_valid[5]),
    .cell_first     (cell_first[5]),
    .cell_eop       (cell_eop[5]),
    .cell_data      (cell_data[5]),
    .lookup_request (lookup_request[5]),
    .flow_id        (flow_id[5]),
    .control_start  (control_start[5]),
    .errors         (ingress_errors[5])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig6 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig6_data),
    .in_valid       (ig6_valid),
    .in_eop         (ig6_eop),
    .in_request     (ig6_req),
    .grant          (ig6_gnt),
    .grant_output   (ig6_gnt_out),
    .grant_rt       (ig6_gnt_rt),
    .request        (request[6]),
    .match_valid    (match_valid[6]),
    .match_output   (match_output[6]),
    .match_rt       (match_rt[6]),
    .cell_valid     (cell_valid[6]),
    .cell_first     (cell_first[6]),
    .cell_eop       (cell_eop[6]),
    .cell_data      (cell_data[6]),
    .lookup_request (lookup_request[6]),
    .flow_id        (flow_id[6]),
    .control_start  (control_start[6]),
    .errors         (ingress_errors[6])
  );

  ingress_port #(
    .CONTROL_PORT (1'b0)
  ) u_ig7 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .running        (running),
    .phase          (phase),
    .in_data        (ig7_data),
    .in_valid       (ig7_valid),
    .in_eop         (ig7_eop),
    .in_request     (ig7_req),
    .grant          (ig7_gnt),
    .grant_output   (ig7_gnt_out),
    .grant_rt       (ig7_gnt_rt),
    .request        (request[7]),
    .match_valid    (match_valid[7]),
    .match_output   (match_output[7]),
    .match_rt       (match_rt[7]),
    .cell_valid     (cell_valid[7]),
    .cell_first     (cell_first[7]),
    .cell_eop       (cell_eop[7]),
    .cell_data      (cell_data[7]),
    .lookup_request (lookup_request[7]),
    .flow_id        (flow_id[7]),
    .control_start  (control_start[7]),
    .errors         (ingress_errors[7])
  );

  // scheduler
  islip_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .phase         (phase),
    .request       (request),
    .reply_wait    (reply_wait),
    .match_valid   (match_valid),
    .match_output  (match_output),
    .match_rt      (match_rt),
    .switch_valid  (switch_valid),
    .switch_source (switch_source)
  );

  // crossbar
  xbar_switch u_switch (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .select_valid  (switch_valid),
    .select_source (switch_source),
    .in_valid      (cell_valid),
    .in_first      (cell_first),
    .in_eop        (cell_eop),
    .in_data       (cell_data),
    .reply_valid   (reply_valid),
    .reply_first   (reply_first),
    .reply_data    (reply_data),
    .leg_valid     (leg_valid),
    .leg_first     (leg_first),
    .leg_eop       (leg_eop),
    .leg_reply     (leg_reply),
    .leg_source    (leg_source),
    .leg_data      (leg_data)
  );

  // label table
  label_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .ready           (running),
    .lookup_request  (lookup_request),
    .flow_id         (flow_id),
    .control_enable  (table_enable),
    .control_write   (table_write),
    .control_address (table_address),
    .control_wdata   (table_wdata),
    .table_rdata     (table_rdata),
    .lkp_valid       (lkp_valid),
    .lkp_port        (lkp_port),
    .lkp_entry       (lkp_entry)
  );

  // control unit
  ctrl_unit u_ctrl (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .phase           (phase),
    .control_start   (control_start[0]),
    .control_data    (cell_data[0]),
    .table_enable    (table_enable),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .reply_slot_free (reply_slot_free),
    .reply_wait      (reply_wait),
    .reply_valid     (reply_valid),
    .reply_first     (reply_first),
    .reply_data      (reply_data),
    .ingress_errors  (ingress_errors),
    .output_drops    (output_drops),
    .status_flow     (status_flow),
    .status_unmerged (status_unmerged),
    .status_merged   (status_merged),
    .thr_clp         (thr_clp),
    .thr_nrt         (thr_nrt),
    .thr_clp_cong    (thr_clp_cong),
    .thr_nrt_cong    (thr_nrt_cong),
    .thr_serve       (thr_serve),
    .merge_cap       (merge_cap),
    .reassembly_cap  (reassembly_cap),
    .thr_nrt_cell    (thr_nrt_cell)
  );

  // output modules, the reply slot at output 0
  out_module #(
    .SLOTS (SLOTS)
  ) u_out0 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b1),
    .leg_valid         (leg_valid[0]),
    .leg_first         (leg_first[0]),
    .leg_eop           (leg_eop[0]),
    .leg_reply         (leg_reply[0]),
    .leg_source        (leg_source[0]),
    .leg_data          (leg_data[0]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[0]),
    .status_merged     (status_merged[0]),
    .eg_data           (eg0_data),
    .eg_valid          (eg0_valid),
    .eg_first          (eg0_first),
    .eg_eop            (eg0_eop),
    .eg_ready          (eg0_ready),
    .reply_slot_free   (reply_slot_free),
    .drops             (output_drops[0])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out1 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[1]),
    .leg_first         (leg_first[1]),
    .leg_eop           (leg_eop[1]),
    .leg_reply         (leg_reply[1]),
    .leg_source        (leg_source[1]),
    .leg_data          (leg_data[1]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[1]),
    .status_merged     (status_merged[1]),
    .eg_data           (eg1_data),
    .eg_valid          (eg1_valid),
    .eg_first          (eg1_first),
    .eg_eop            (eg1_eop),
    .eg_ready          (eg1_ready),
    .reply_slot_free   (),
    .drops             (output_drops[1])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out2 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[2]),
    .leg_first         (leg_first[2]),
    .leg_eop           (leg_eop[2]),
    .leg_reply         (leg_reply[2]),
    .leg_source        (leg_source[2]),
    .leg_data          (leg_data[2]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[2]),
    .status_merged     (status_merged[2]),
    .eg_data           (eg2_data),
    .eg_valid          (eg2_valid),
    .eg_first          (eg2_first),
    .eg_eop            (eg2_eop),
    .eg_ready          (eg2_ready),
    .reply_slot_free   (),
    .drops             (output_drops[2])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out3 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[3]),
    .leg_first         (leg_first[3]),
    .leg_eop           (leg_eop[3]),
    .leg_reply         (leg_reply[3]),
    .leg_source        (leg_source[3]),
    .leg_data          (leg_data[3]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[3]),
    .status_merged     (status_merged[3]),
    .eg_data           (eg3_data),
    .eg_valid          (eg3_valid),
    .eg_first          (eg3_first),
    .eg_eop            (eg3_eop),
    .eg_ready          (eg3_ready),
    .reply_slot_free   (),
    .drops             (output_drops[3])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out4 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[4]),
    .leg_first         (leg_first[4]),
    .leg_eop           (leg_eop[4]),
    .leg_reply         (leg_reply[4]),
    .leg_source        (leg_source[4]),
    .leg_data          (leg_data[4]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[4]),
    .status_merged     (status_merged[4]),
    .eg_data           (eg4_data),
    .eg_valid          (eg4_valid),
    .eg_first          (eg4_first),
    .eg_eop            (eg4_eop),
    .eg_ready          (eg4_ready),
    .reply_slot_free   (),
    .drops             (output_drops[4])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out5 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[5]),
    .leg_first         (leg_first[5]),
    .leg_eop           (leg_eop[5]),
    .leg_reply         (leg_reply[5]),
    .leg_source        (leg_source[5]),
    .leg_data          (leg_data[5]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[5]),
    .status_merged     (status_merged[5]),
    .eg_data           (eg5_data),
    .eg_valid          (eg5_valid),
    .eg_first          (eg5_first),
    .eg_eop            (eg5_eop),
    .eg_ready          (eg5_ready),
    .reply_slot_free   (),
    .drops             (output_drops[5])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out6 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[6]),
    .leg_first         (leg_first[6]),
    .leg_eop           (leg_eop[6]),
    .leg_reply         (leg_reply[6]),
    .leg_source        (leg_source[6]),
    .leg_data          (leg_data[6]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[6]),
    .status_merged     (status_merged[6]),
    .eg_data           (eg6_data),
    .eg_valid          (eg6_valid),
    .eg_first          (eg6_first),
    .eg_eop            (eg6_eop),
    .eg_ready          (eg6_ready),
    .reply_slot_free   (),
    .drops             (output_drops[6])
  );

  out_module #(
    .SLOTS (SLOTS)
  ) u_out7 (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .reply_slot_enable (1'b0),
    .leg_valid         (leg_valid[7]),
    .leg_first         (leg_first[7]),
    .leg_eop           (leg_eop[7]),
    .leg_reply         (leg_reply[7]),
    .leg_source        (leg_source[7]),
    .leg_data          (leg_data[7]),
    .lkp_valid         (lkp_valid),
    .lkp_port          (lkp_port),
    .lkp_entry         (lkp_entry),
    .thr_clp           (thr_clp),
    .thr_nrt           (thr_nrt),
    .thr_clp_cong      (thr_clp_cong),
    .thr_nrt_cong      (thr_nrt_cong),
    .thr_serve         (thr_serve),
    .merge_cap         (merge_cap),
    .reassembly_cap    (reassembly_cap),
    .thr_nrt_cell      (thr_nrt_cell),
    .status_flow       (status_flow),
    .status_unmerged   (status_unmerged[7]),
    .status_merged     (status_merged[7]),
    .eg_data           (eg7_data),
    .eg_valid          (eg7_valid),
    .eg_first          (eg7_first),
    .eg_eop            (eg7_eop),
    .eg_ready          (eg7_ready),
    .reply_slot_free   (),
    .drops             (output_drops[7])
  );

endmodule
