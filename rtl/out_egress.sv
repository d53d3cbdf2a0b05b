// Egress read pipeline

module out_egress #(
  parameter int SW = 5
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  output logic          cell_request,
  input  logic          cell_start,
  input  logic [SW-1:0] cell_slot,
  input  logic [19:0]   cell_label,
  input  logic          cell_eop,
  input  logic          cell_rewrite,
  output logic          read_enable,
  output logic [SW+3:0] read_address,
  input  logic [31:0]   read_data,
  output logic          slot_done,
  output logic [SW-1:0] done_slot,
  output logic [31:0]   eg_data,
  output logic          eg_valid,
  output logic          eg_first,
  output logic          eg_eop,
  input  logic          eg_ready
);

  // Beats issued and not yet departed. Four is the room behind the
  // macro (read register and three output places), so issue needs no
  // look at eg_ready and a beat never meets a full pipeline.
  localparam logic [2:0] CREDITS = 3'd4;

  logic          active;
  logic [SW-1:0] slot;
  logic [3:0]    beat;
  logic          slot_eop;
  logic [19:0]   label;
  logic          rewrite;
  logic [2:0]    credit;
  logic          can_issue;
  logic          issue;

  logic          fetch_valid;
  logic          fetch_first;
  logic          fetch_eop;

  logic          read_clk;
  logic [31:0]   read_beat;
  logic          read_valid;
  logic          read_first;
  logic          read_eop;
  logic [31:0]   incoming;

  logic [31:0]   place_data  [3];
  logic [2:0]    place_valid;
  logic [2:0]    place_first;
  logic [2:0]    place_eop;
  logic [2:0]    place_load;
  logic [2:0]    shifted;
  logic [2:0]    insert_at;
  logic          depart;
  logic          moved;

  // issue one beat a cycle while credit lasts
  assign can_issue    = credit != CREDITS;
  assign cell_request = !active && can_issue;
  assign issue        = can_issue && (active || cell_start);
  assign read_enable  = issue;
  assign read_address = active ? {slot, beat} : {cell_slot, 4'd0};

  // release the slot with its last read
  assign slot_done = active && can_issue && beat == 4'd15;
  assign done_slot = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      beat   <= 4'd0;
    end else if (issue) begin
      active <= !active || beat != 4'd15;
      beat   <= beat + 4'd1;
    end
  end

  // cell fields taken at the first read
  always_ff @(posedge clk) begin
    if (issue && !active) begin
      slot     <= cell_slot;
      slot_eop <= cell_eop;
      label    <= cell_label;
      rewrite  <= cell_rewrite;
    end
  end

  // count credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd0;
    end else begin
      credit <= credit + {2'b00, issue} - {2'b00, depart};
    end
  end

  // track the beat inside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_eop   <= 1'b0;
    end else begin
      fetch_valid <= issue;
      fetch_first <= issue && !active;
      fetch_eop   <= active ? slot_eop : cell_eop;
    end
  end

  // Read data register: macro output straight in, clocked only when a
  // beat arrives, so it holds a beat that cannot move on.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_beat <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_eop   <= 1'b0;
    end else begin
      read_valid <= fetch_valid || (read_valid && !moved);
      if (fetch_valid) begin
        read_first <= fetch_first;
        read_eop   <= fetch_eop;
      end
    end
  end

  // rewrite the outgoing label
  assign incoming = (read_first && rewrite) ? {read_beat[31:20], label} : read_beat;

  // Output places: place 0 is the pin register, places 1 and 2 the skid.
  // Beats shift down on departure and the read beat joins behind them.
  assign depart     = place_valid[0] && eg_ready;
  assign shifted    = depart ? {1'b0, place_valid[2:1]} : place_valid;
  assign moved      = read_valid && !shifted[2];
  assign insert_at  = {shifted[1] && !shifted[2], shifted[0] && !shifted[1], !shifted[0]};

  for (genvar place = 0; place < 3; place++) begin : g_place
    logic        place_clk;
    logic        from_above;
    logic [31:0] data;
    logic        valid;
    logic        first;
    logic        eop;

    assign from_above        = place < 2 ? place_valid[(place + 1) % 3] : 1'b0;
    assign place_load[place] = (depart && place_valid[place]) || (moved && insert_at[place]);

    clock_gate u_place_gate (
      .clk       (clk),
      .enable    (place_load[place]),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    // A place that loads without a departure is empty, so the one above
    // is empty too, and the select needs no look at eg_ready. Place 0
    // drives eg_data, which must read 0 during reset.
    if (place == 0) begin : g_pin
      always_ff @(posedge place_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= '0;
        end else begin
          data <= from_above ? place_data[1] : incoming;
        end
      end
    end else begin : g_skid
      always_ff @(posedge place_clk) begin
        data <= from_above ? place_data[(place + 1) % 3] : incoming;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        first <= 1'b0;
        eop   <= 1'b0;
      end else if (place_load[place]) begin
        valid <= shifted[place] || (moved && insert_at[place]);
        first <= from_above ? place_first[(place + 1) % 3] : read_first;
        eop   <= from_above ? place_eop[(place + 1) % 3] : read_eop;
      end
    end

    assign place_data[place]  = data;
    assign place_valid[place] = valid;
    assign place_first[place] = first;
    assign place_eop[place]   = eop;
  end

  assign eg_data  = place_data[0];
  assign eg_valid = place_valid[0];
  assign eg_first = place_first[0];
  assign eg_eop   = place_eop[0];

endmodule
