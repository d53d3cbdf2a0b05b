// iSLIP scheduler

module islip_sched (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       phase,
  input  logic [7:0][15:0] request,
  input  logic             reply_wait,
  output logic [7:0]       match_valid,
  output logic [7:0][2:0]  match_output,
  output logic [7:0]       match_rt,
  output logic [7:0]       switch_valid,
  output logic [7:0][2:0]  switch_source
);

  // pick the first candidate at or after the pointer
  function automatic logic [7:0] round_robin(input logic [7:0] candidates, input logic [2:0] pointer);
    logic [7:0] upper;
    logic [7:0] pick_upper;
    logic [7:0] pick_any;
    logic       seen_upper;
    logic       seen_any;
    upper = candidates & (8'hFF << pointer);
    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int j = 0; j < 8; j++) begin
      pick_upper[j] = upper[j] & ~seen_upper;
      pick_any[j] = candidates[j] & ~seen_any;
      seen_upper = seen_upper | upper[j];
      seen_any = seen_any | candidates[j];
    end
    return (|upper) ? pick_upper : pick_any;
  endfunction

  // encode a one-hot vector
  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int j = 0; j < 8; j++) begin
      if (one_hot[j]) begin
        index = index | 3'(j);
      end
    end
    return index;
  endfunction

  logic [7:0][7:0] rt_request;
  logic [7:0][7:0] nrt_request;
  logic [7:0][7:0] matched;
  logic [7:0]      matched_rt;
  logic [7:0][2:0] rt_grant_pointer;
  logic [7:0][2:0] nrt_grant_pointer;
  logic [7:0][2:0] rt_accept_pointer;
  logic [7:0][2:0] nrt_accept_pointer;

  logic            iterate;
  logic            first_iteration;
  logic [7:0]      input_busy;
  logic [7:0]      output_busy;
  logic [7:0][7:0] rt_grant;
  logic [7:0][7:0] nrt_grant;
  logic [7:0]      grant_is_rt;
  logic [7:0][7:0] rt_offer;
  logic [7:0][7:0] nrt_offer;
  logic [7:0][7:0] accept;
  logic [7:0]      accept_is_rt;
  logic [7:0][7:0] accept_by_output;

  // snapshot the phase 0 requests, dropping output 0 while a reply waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_request <= '0;
      nrt_request <= '0;
    end else if (phase == 4'd1) begin
      for (int i = 0; i < 8; i++) begin
        for (int o = 0; o < 8; o++) begin
          rt_request[i][o] <= request[i][o] & ~(o == 0 && reply_wait);
          nrt_request[i][o] <= ~request[i][o] & request[i][8+o] & ~(o == 0 && reply_wait);
        end
      end
    end
  end

  // flag phases 2 to 5, one request-grant-accept iteration per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterate <= 1'b0;
      first_iteration <= 1'b0;
    end else begin
      iterate <= (phase >= 4'd1) && (phase <= 4'd4);
      first_iteration <= phase == 4'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      input_busy[i] = ~first_iteration & (|matched[i]);
    end
    for (int o = 0; o < 8; o++) begin
      output_busy[o] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        output_busy[o] = output_busy[o] | (~first_iteration & matched[i][o]);
      end
    end
  end

  // grant per output, real-time requests first
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      logic [7:0] rt_column;
      logic [7:0] nrt_column;
      for (int i = 0; i < 8; i++) begin
        rt_column[i] = rt_request[i][o] & ~input_busy[i] & ~output_busy[o];
        nrt_column[i] = nrt_request[i][o] & ~input_busy[i] & ~output_busy[o];
      end
      rt_grant[o] = round_robin(rt_column, rt_grant_pointer[o]);
      nrt_grant[o] = round_robin(nrt_column, nrt_grant_pointer[o]);
      grant_is_rt[o] = |rt_column;
    end
  end

  // accept per input, real-time grants first
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int o = 0; o < 8; o++) begin
        rt_offer[i][o] = grant_is_rt[o] & rt_grant[o][i];
        nrt_offer[i][o] = ~grant_is_rt[o] & nrt_grant[o][i];
      end
      accept_is_rt[i] = |rt_offer[i];
      accept[i] = accept_is_rt[i] ? round_robin(rt_offer[i], rt_accept_pointer[i]) : round_robin(nrt_offer[i], nrt_accept_pointer[i]);
    end
    for (int o = 0; o < 8; o++) begin
      for (int i = 0; i < 8; i++) begin
        accept_by_output[o][i] = accept[i][o];
      end
    end
  end

  // add accepted pairs to the match
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= '0;
      matched_rt <= '0;
    end else if (iterate) begin
      for (int i = 0; i < 8; i++) begin
        if (first_iteration || (|accept[i])) begin
          matched[i] <= accept[i];
          matched_rt[i] <= accept_is_rt[i];
        end
      end
    end
  end

  // Move the pointers of the accepted class past first-iteration accepts
  // only. A shared pointer would let real-time accepts pull it back past a
  // non-real-time input, which could then wait for ever.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_grant_pointer <= '0;
      nrt_grant_pointer <= '0;
      rt_accept_pointer <= '0;
      nrt_accept_pointer <= '0;
    end else if (first_iteration) begin
      for (int o = 0; o < 8; o++) begin
        if ((|accept_by_output[o]) && grant_is_rt[o]) begin
          rt_grant_pointer[o] <= encode(accept_by_output[o]) + 3'd1;
        end
        if ((|accept_by_output[o]) && !grant_is_rt[o]) begin
          nrt_grant_pointer[o] <= encode(accept_by_output[o]) + 3'd1;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if ((|accept[i]) && accept_is_rt[i]) begin
          rt_accept_pointer[i] <= encode(accept[i]) + 3'd1;
        end
        if ((|accept[i]) && !accept_is_rt[i]) begin
          nrt_accept_pointer[i] <= encode(accept[i]) + 3'd1;
        end
      end
    end
  end

  // report the match to the ingress ports
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match_valid[i] = |matched[i];
      match_output[i] = encode(matched[i]);
      match_rt[i] = matched_rt[i];
    end
  end

  // hold the match to steer the crossbar through the next cell time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_valid <= '0;
      switch_source <= '0;
    end else if (phase == 4'd0) begin
      for (int o = 0; o < 8; o++) begin
        logic [7:0] column;
        for (int i = 0; i < 8; i++) begin
          column[i] = matched[i][o];
        end
        switch_valid[o] <= |column;
        switch_source[o] <= encode(column);
      end
    end
  end

endmodule
