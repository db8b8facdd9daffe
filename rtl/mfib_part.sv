module mfib_part #(
  parameter int ENTRIES_PER_BUCKET = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         cmd_valid,
  input  logic         cmd_sel,
  input  logic [2:0]   cmd_op,
  input  logic [9:0]   cmd_index,
  input  logic [159:0] cmd_data,
  output logic         rtn_hit,
  output logic [12:0]  rtn_prio,
  output logic [9:0]   rtn_id,
  output logic         rtn_err,
  output logic [159:0] rtn_rd_data
);

  localparam logic [2:0] OpLookup     = 3'd0;
  localparam logic [2:0] OpEntryWrite = 3'd1;
  localparam logic [2:0] OpEntryRead  = 3'd2;
  localparam logic [2:0] OpPivotWrite = 3'd3;
  localparam logic [2:0] OpPivotRead  = 3'd4;

  logic rst_n_q;
  logic reset;

  logic         in_valid;
  logic         in_sel;
  logic [2:0]   in_op;
  logic [9:0]   in_index;
  logic [159:0] in_data;
  logic         in_config;
  logic         in_lookup;
  logic         in_entry_write;
  logic         in_entry_read;
  logic         in_pivot_write;
  logic         in_pivot_read;

  logic         s2_lookup;
  logic         s2_entry_write;
  logic         s2_entry_read;
  logic         s2_pivot_read;
  logic [9:0]   s2_index;
  logic         s2_key_clk;
  logic         s2_rest_clk;
  logic [71:0]  s2_key;
  logic [87:0]  s2_rest;
  logic [159:0] s2_data;
  logic [63:0]  pivot_match;
  logic [80:0]  pivot_read_data;
  logic         pivot_found;
  logic [5:0]   pivot_bucket;
  logic [1:0]   entry_parity;

  logic         s3_search;
  logic         s3_entry_read;
  logic         s3_pivot_read;
  logic [3:0]   s3_slot;
  logic [5:0]   s3_bucket;
  logic         s3_low_clk;
  logic         s3_high_clk;
  logic [80:0]  s3_low;
  logic [78:0]  s3_high;
  logic [159:0] s3_data;

  logic         s4_search;
  logic         s4_entry_read;
  logic         s4_pivot_read;
  logic [3:0]   s4_slot;
  logic [5:0]   s4_bucket;
  logic         s4_data_clk;
  logic [80:0]  s4_data;
  logic [160*ENTRIES_PER_BUCKET-1:0] bucket_data;
  logic [15:0][159:0] bucket_entry;
  logic [15:0]  entry_match;
  logic [15:0]  entry_error;

  logic         s5_search;
  logic         s5_read;
  logic         s5_search_clk;
  logic         s5_read_clk;
  logic [15:0]  s5_match;
  logic [15:0]  s5_error;
  logic [15:0][12:0] s5_priority;
  logic [5:0]   s5_bucket;
  logic [159:0] s5_read_data;
  logic [3:0]   group_hit;
  logic [3:0][3:0] group_select;
  logic [3:0][12:0] group_priority;
  logic [3:0][1:0] group_slot;

  logic         s6_search;
  logic         s6_read;
  logic         s6_search_clk;
  logic         s6_read_clk;
  logic [3:0]   s6_group_hit;
  logic [3:0][12:0] s6_group_priority;
  logic [3:0][1:0] s6_group_slot;
  logic         s6_error;
  logic [5:0]   s6_bucket;
  logic [159:0] s6_read_data;
  logic         winner_hit;
  logic [3:0]   winner_select;
  logic [12:0]  winner_priority;
  logic [1:0]   winner_slot;
  logic         result_hit;

  // reset, registered at the pin
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  assign scan_out = '0;

  // edge 1: input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sel   <= cmd_sel;
    in_op    <= cmd_op;
    in_index <= cmd_index;
    in_data  <= cmd_data;
  end

  assign in_config      = in_valid && in_sel;
  assign in_lookup      = in_valid && in_op == OpLookup;
  assign in_entry_write = in_config && in_op == OpEntryWrite;
  assign in_entry_read  = in_config && in_op == OpEntryRead;
  assign in_pivot_write = in_config && in_op == OpPivotWrite;
  assign in_pivot_read  = in_config && in_op == OpPivotRead;

  // edge 2: pivot match and pivot write
  mfib_part_pivots u_pivots (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .write_enable  (in_pivot_write),
    .write_index   (in_index[5:0]),
    .write_data    (in_data[80:0]),
    .search_enable (in_lookup),
    .search_key    ({in_data[71:64], in_data[31:16], in_data[63:48]}),
    .read_enable   (in_pivot_read),
    .read_index    (in_index[5:0]),
    .match         (pivot_match),
    .read_data     (pivot_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_lookup      <= 1'b0;
      s2_entry_write <= 1'b0;
      s2_entry_read  <= 1'b0;
      s2_pivot_read  <= 1'b0;
    end else begin
      s2_lookup      <= in_lookup;
      s2_entry_write <= in_entry_write;
      s2_entry_read  <= in_entry_read;
      s2_pivot_read  <= in_pivot_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= in_index;
  end

  mfib_icg u_s2_key_gate (
    .clk         (clk),
    .enable      (in_lookup || in_entry_write),
    .test_enable (scan_en),
    .gated_clk   (s2_key_clk)
  );

  mfib_icg u_s2_rest_gate (
    .clk         (clk),
    .enable      (in_entry_write),
    .test_enable (scan_en),
    .gated_clk   (s2_rest_clk)
  );

  always_ff @(posedge s2_key_clk) begin
    s2_key <= in_data[71:0];
  end

  always_ff @(posedge s2_rest_clk) begin
    s2_rest <= in_data[159:72];
  end

  assign s2_data = {s2_rest, s2_key};

  // edge 3: pivot encode and bucket access
  mfib_part_pivot_encoder u_encoder (
    .request (pivot_match),
    .found   (pivot_found),
    .index   (pivot_bucket)
  );

  assign entry_parity[0] = ^{s2_data[158], s2_data[78:0]};
  assign entry_parity[1] = ^{s2_data[159], s2_data[157:79]};

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_search     <= 1'b0;
      s3_entry_read <= 1'b0;
      s3_pivot_read <= 1'b0;
    end else begin
      s3_search     <= s2_lookup && pivot_found;
      s3_entry_read <= s2_entry_read;
      s3_pivot_read <= s2_pivot_read;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot <= s2_index[3:0];
  end

  // key, entry to write or pivot read data
  mfib_icg u_s3_low_gate (
    .clk         (clk),
    .enable      (s2_lookup || s2_entry_write || s2_pivot_read),
    .test_enable (scan_en),
    .gated_clk   (s3_low_clk)
  );

  mfib_icg u_s3_high_gate (
    .clk         (clk),
    .enable      (s2_entry_write),
    .test_enable (scan_en),
    .gated_clk   (s3_high_clk)
  );

  always_ff @(posedge s3_low_clk) begin
    s3_low <= s2_pivot_read ? pivot_read_data : s2_data[80:0];
  end

  always_ff @(posedge s3_high_clk) begin
    s3_high <= {entry_parity, s2_data[157:81]};
  end

  assign s3_data = {s3_high, s3_low};

  mfib_part_bucket_store #(
    .ENTRIES_PER_BUCKET (ENTRIES_PER_BUCKET)
  ) u_buckets (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .lookup        (s2_lookup),
    .pivot_found   (pivot_found),
    .pivot_bucket  (pivot_bucket),
    .entry_read    (s2_entry_read),
    .entry_write   (s2_entry_write),
    .entry_index   (s2_index),
    .write_entry   (s3_data),
    .capture       (s3_search || s3_entry_read),
    .access_bucket (s3_bucket),
    .bucket_data   (bucket_data)
  );

  // edge 4: bucket data
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_search     <= 1'b0;
      s4_entry_read <= 1'b0;
      s4_pivot_read <= 1'b0;
    end else begin
      s4_search     <= s3_search;
      s4_entry_read <= s3_entry_read;
      s4_pivot_read <= s3_pivot_read;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot   <= s3_slot;
    s4_bucket <= s3_bucket;
  end

  mfib_icg u_s4_data_gate (
    .clk         (clk),
    .enable      (s3_search || s3_pivot_read),
    .test_enable (scan_en),
    .gated_clk   (s4_data_clk)
  );

  always_ff @(posedge s4_data_clk) begin
    s4_data <= s3_data[80:0];
  end

  // edge 5: entry compare
  for (genvar slot = 0; slot < 16; slot++) begin : g_entry
    if (slot < ENTRIES_PER_BUCKET) begin : g_used
      assign bucket_entry[slot] = bucket_data[160*slot +: 160];

      mfib_part_entry_compare u_compare (
        .entry        (bucket_entry[slot]),
        .key          (s4_data[71:0]),
        .match        (entry_match[slot]),
        .parity_error (entry_error[slot])
      );
    end else begin : g_spare
      assign bucket_entry[slot] = '0;
      assign entry_match[slot]  = 1'b0;
      assign entry_error[slot]  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_search <= 1'b0;
      s5_read   <= 1'b0;
    end else begin
      s5_search <= s4_search;
      s5_read   <= s4_entry_read || s4_pivot_read;
    end
  end

  mfib_icg u_s5_search_gate (
    .clk         (clk),
    .enable      (s4_search),
    .test_enable (scan_en),
    .gated_clk   (s5_search_clk)
  );

  always_ff @(posedge s5_search_clk) begin
    s5_match  <= entry_match;
    s5_error  <= entry_error;
    s5_bucket <= s4_bucket;
    for (int slot = 0; slot < 16; slot++) begin
      s5_priority[slot] <= bucket_entry[slot][156:144];
    end
  end

  mfib_icg u_s5_read_gate (
    .clk         (clk),
    .enable      (s4_entry_read || s4_pivot_read),
    .test_enable (scan_en),
    .gated_clk   (s5_read_clk)
  );

  always_ff @(posedge s5_read_clk) begin
    if (s4_entry_read) begin
      s5_read_data <= bucket_entry[s4_slot];
    end else begin
      s5_read_data <= {79'b0, s4_data};
    end
  end

  // edge 6: best of each group of four
  for (genvar group = 0; group < 4; group++) begin : g_group
    mfib_part_priority_select u_select (
      .candidate_hit      (s5_match[4*group +: 4]),
      .candidate_priority (s5_priority[4*group +: 4]),
      .winner_hit         (group_hit[group]),
      .winner_select      (group_select[group]),
      .winner_priority    (group_priority[group])
    );

    assign group_slot[group] = {group_select[group][2] || group_select[group][3],
                                group_select[group][1] || group_select[group][3]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_search <= 1'b0;
      s6_read   <= 1'b0;
    end else begin
      s6_search <= s5_search;
      s6_read   <= s5_read;
    end
  end

  mfib_icg u_s6_search_gate (
    .clk         (clk),
    .enable      (s5_search),
    .test_enable (scan_en),
    .gated_clk   (s6_search_clk)
  );

  always_ff @(posedge s6_search_clk) begin
    s6_group_hit      <= group_hit;
    s6_group_priority <= group_priority;
    s6_group_slot     <= group_slot;
    s6_error          <= s5_error != '0;
    s6_bucket         <= s5_bucket;
  end

  mfib_icg u_s6_read_gate (
    .clk         (clk),
    .enable      (s5_read),
    .test_enable (scan_en),
    .gated_clk   (s6_read_clk)
  );

  always_ff @(posedge s6_read_clk) begin
    s6_read_data <= s5_read_data;
  end

  // edge 7: partition winner
  mfib_part_priority_select u_winner (
    .candidate_hit      (s6_group_hit),
    .candidate_priority (s6_group_priority),
    .winner_hit         (winner_hit),
    .winner_select      (winner_select),
    .winner_priority    (winner_priority)
  );

  always_comb begin
    winner_slot = '0;
    for (int group = 0; group < 4; group++) begin
      winner_slot = winner_slot | (s6_group_slot[group] & {2{winner_select[group]}});
    end
  end

  assign result_hit = s6_search && winner_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      rtn_hit      <= 1'b0;
      rtn_prio     <= '0;
      rtn_id       <= '0;
      rtn_err      <= 1'b0;
    end else begin
      rtn_hit      <= result_hit;
      rtn_prio     <= result_hit ? winner_priority : '0;
      rtn_id       <= result_hit ? {s6_bucket, winner_select[2] || winner_select[3],
                                    winner_select[1] || winner_select[3], winner_slot} : '0;
      rtn_err      <= s6_search && s6_error;
    end
  end

  // port register, left ungated to keep its clock early
  always_ff @(posedge clk) begin
    if (reset || !s6_read) begin
      rtn_rd_data <= '0;
    end else begin
      rtn_rd_data <= s6_read_data;
    end
  end

endmodule
