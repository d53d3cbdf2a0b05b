// Slot descriptor file

module out_descriptors #(
  parameter int SLOTS = 32,
  parameter int SW    = $clog2(SLOTS)
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              admit_write,
  input  logic [SW-1:0]     admit_slot,
  input  logic [19:0]       admit_label,
  input  logic              admit_eop,
  input  logic              admit_merged,
  input  logic [3:0]        admit_tag,
  input  logic              link_write,
  input  logic [SW-1:0]     link_slot,
  input  logic [SW-1:0]     link_next,
  input  logic [SW-1:0]     head_slot   [2],
  output logic [SW-1:0]     head_next   [2],
  input  logic [SW-1:0]     read_slot,
  output logic [19:0]       read_label,
  output logic              read_eop,
  output logic              read_merged,
  input  logic [3:0]        match_tag,
  output logic [SLOTS-1:0]  tag_match
);

  logic [SW-1:0] next_all   [SLOTS];
  logic [19:0]   label_all  [SLOTS];
  logic          eop_all    [SLOTS];
  logic          merged_all [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic          admit_clk;
    logic          link_clk;
    logic [SW-1:0] next;
    logic [19:0]   label;
    logic          eop;
    logic          merged;
    logic [3:0]    tag;

    // gate each slot on its own write
    clock_gate u_admit_gate (
      .clk       (clk),
      .enable    (admit_write && admit_slot == SW'(slot)),
      .scan_en   (scan_en),
      .gated_clk (admit_clk)
    );

    clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_write && link_slot == SW'(slot)),
      .scan_en   (scan_en),
      .gated_clk (link_clk)
    );

    // fields written at admission
    always_ff @(posedge admit_clk) begin
      label  <= admit_label;
      eop    <= admit_eop;
      merged <= admit_merged;
      tag    <= admit_tag;
    end

    // next pointer written at link
    always_ff @(posedge link_clk) begin
      next <= link_next;
    end

    assign next_all[slot]   = next;
    assign label_all[slot]  = label;
    assign eop_all[slot]    = eop;
    assign merged_all[slot] = merged;
    assign tag_match[slot]  = tag == match_tag;
  end

  // Next pointers are read for both queue heads, so the egress choice
  // selects between them instead of addressing the file.
  assign head_next[0] = next_all[head_slot[0]];
  assign head_next[1] = next_all[head_slot[1]];

  // read port for the cell leaving
  assign read_label  = label_all[read_slot];
  assign read_eop    = eop_all[read_slot];
  assign read_merged = merged_all[read_slot];

endmodule
