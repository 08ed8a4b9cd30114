// Window and compounding engine. It reads WINDOW_TAPS taps around the cursor from IFFT_X and the terminal's prior
// taps from PRIOR, then computes the 16 kept outputs of their convolution at one complex multiply-accumulate per
// cycle. Each output is blended with its prior tap, written back to PRIOR in pairs and streamed out as soon as it
// is ready. STATE gets the cursor and the update count at the end.
module pet_compound #(
  parameter int WINDOW_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  start_terminal,
  input  logic        start_slot,
  input  logic [5:0]  start_cursor,
  input  logic [2:0]  start_blend,
  input  logic        start_taps_valid,
  output logic        busy,
  output logic        window_done,
  output logic        done,
  output logic        taps_flag_set,
  output logic [4:0]  taps_flag_terminal,
  output logic        x_req,
  output logic [5:0]  x_addr,
  input  logic        x_rvalid,
  input  logic [63:0] x_rdata,
  output logic        prior_req,
  output logic        prior_we,
  output logic [7:0]  prior_addr,
  output logic [63:0] prior_wdata,
  input  logic        prior_gnt,
  input  logic        prior_rvalid,
  input  logic [63:0] prior_rdata,
  output logic        state_req,
  output logic        state_we,
  output logic [5:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic        state_gnt,
  input  logic        state_rvalid,
  input  logic [63:0] state_rdata,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [4:0]  tap_terminal,
  output logic [3:0]  tap_index,
  output logic        tap_last
);

  localparam int PRE_CURSOR = WINDOW_TAPS / 4;
  localparam logic [3:0] LAST_WINDOW = 4'(WINDOW_TAPS - 1);

  logic datapath_clk;

  pet_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Update parameters
  logic [4:0]  terminal;
  logic        slot;
  logic [5:0]  cursor;
  logic [2:0]  blend;
  logic        taps_valid;
  logic [15:0] count;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      terminal <= start_terminal;
      slot <= start_slot;
      cursor <= start_cursor;
      blend <= start_blend;
      taps_valid <= start_taps_valid;
    end
  end

  assign taps_flag_terminal = terminal;
  assign tap_terminal = terminal;
  assign state_addr = {terminal, 1'b1};
  assign state_wdata = {32'd0, count, 10'd0, cursor};

  // Fetch control
  logic        fetching;
  logic        convolving;
  logic [3:0]  request_count;
  logic [3:0]  return_count;
  logic        window_received;
  logic [2:0]  prior_return_count;
  logic        prior_received;
  logic        count_known;
  logic        state_written;
  logic        prior_written;
  logic        stream_finished;
  logic [4:0]  results_ready;
  logic [4:0]  stream_next;
  logic        stream_load;
  logic        results_complete;
  logic        prior_write_stage;
  logic        prior_last_write;

  // Convolution control
  logic [3:0]  output_index;
  logic [3:0]  window_index;
  logic [4:0]  output_span;
  logic [3:0]  window_low;
  logic [3:0]  window_high;
  logic [3:0]  prior_index;
  logic        mac_first;
  logic        mac_last;
  logic [4:0]  tag_valid;
  logic [3:0]  tag_first;
  logic [4:0]  tag_last;
  logic        blend_valid;
  logic [3:0]  blend_index;
  logic        mixed_valid;
  logic [3:0]  mixed_index;

  // Outputs i take window taps j with 0 <= i + PRE_CURSOR - j <= 15
  assign output_span = {1'b0, output_index} + 5'(PRE_CURSOR);
  assign window_low = (output_span > 5'd15) ? 4'(output_span - 5'd15) : 4'd0;
  assign window_high = (output_span > 5'(LAST_WINDOW)) ? LAST_WINDOW : output_span[3:0];
  assign prior_index = 4'(output_span - {1'b0, window_index});
  assign mac_last = window_index == 4'(PRE_CURSOR);
  assign stream_load = (!tap_valid || tap_ready) && (stream_next < results_ready);
  assign results_complete = results_ready[4];
  assign prior_last_write = prior_req & prior_we & prior_gnt & (prior_addr[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      window_done <= 1'b0;
      taps_flag_set <= 1'b0;
      fetching <= 1'b0;
      convolving <= 1'b0;
      x_req <= 1'b0;
      request_count <= '0;
      return_count <= '0;
      window_received <= 1'b0;
      prior_req <= 1'b0;
      prior_we <= 1'b0;
      prior_return_count <= '0;
      prior_received <= 1'b0;
      state_req <= 1'b0;
      state_we <= 1'b0;
      count_known <= 1'b0;
      state_written <= 1'b0;
      prior_written <= 1'b0;
      stream_finished <= 1'b0;
      results_ready <= '0;
      stream_next <= '0;
      tap_valid <= 1'b0;
      mac_first <= 1'b0;
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      blend_valid <= 1'b0;
      mixed_valid <= 1'b0;
    end else begin
      done <= busy & !done & stream_finished & prior_written & state_written;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // Window reads, one per cycle
      if (start) begin
        x_req <= 1'b1;
        request_count <= '0;
      end else if (x_req) begin
        request_count <= request_count + 4'd1;
        if (request_count == LAST_WINDOW) begin
          x_req <= 1'b0;
        end
      end
      window_done <= x_rvalid & (return_count == LAST_WINDOW);
      if (start) begin
        return_count <= '0;
        window_received <= 1'b0;
      end else if (x_rvalid) begin
        return_count <= return_count + 4'd1;
        if (return_count == LAST_WINDOW) begin
          window_received <= 1'b1;
        end
      end

      // Prior taps, read at start and written back in pairs
      if (start) begin
        prior_req <= start_taps_valid;
        prior_we <= 1'b0;
      end else if (prior_req && prior_gnt) begin
        if (prior_we || prior_addr[2:0] == 3'd7) begin
          prior_req <= 1'b0;
        end
      end else if (prior_write_stage) begin
        prior_req <= 1'b1;
        prior_we <= 1'b1;
      end
      if (start) begin
        prior_return_count <= '0;
        prior_received <= !start_taps_valid;
      end else if (prior_rvalid) begin
        prior_return_count <= prior_return_count + 3'd1;
        if (prior_return_count == 3'd7) begin
          prior_received <= 1'b1;
        end
      end
      taps_flag_set <= prior_last_write;
      if (start) begin
        prior_written <= 1'b0;
      end else if (prior_last_write) begin
        prior_written <= 1'b1;
      end

      // Update count read, then cursor and count written back
      if (start) begin
        state_req <= start_taps_valid;
        state_we <= 1'b0;
        count_known <= !start_taps_valid;
        state_written <= 1'b0;
      end else if (state_req && state_gnt) begin
        state_req <= 1'b0;
        if (state_we) begin
          state_written <= 1'b1;
        end
      end else if (state_rvalid) begin
        count_known <= 1'b1;
      end else if (results_complete && count_known && !state_written && !state_req) begin
        state_req <= 1'b1;
        state_we <= 1'b1;
      end

      // Multiply-accumulate sequence
      if (fetching && window_received && prior_received) begin
        convolving <= 1'b1;
        mac_first <= 1'b1;
      end else if (convolving) begin
        mac_first <= mac_last;
        if (mac_last && output_index == 4'd15) begin
          convolving <= 1'b0;
        end
      end
      if (start) begin
        fetching <= 1'b1;
      end else if (window_received && prior_received) begin
        fetching <= 1'b0;
      end
      tag_valid <= {tag_valid[3:0], convolving};
      tag_first <= {tag_first[2:0], mac_first};
      tag_last <= {tag_last[3:0], mac_last};
      blend_valid <= tag_valid[4] & tag_last[4];
      mixed_valid <= blend_valid;

      // Results and stream
      if (start) begin
        results_ready <= '0;
        stream_next <= '0;
        stream_finished <= 1'b0;
      end else begin
        if (mixed_valid) begin
          results_ready <= results_ready + 5'd1;
        end
        if (stream_load) begin
          stream_next <= stream_next + 5'd1;
        end
        if (tap_valid && tap_ready && tap_last) begin
          stream_finished <= 1'b1;
        end
      end
      if (stream_load) begin
        tap_valid <= 1'b1;
      end else if (tap_ready) begin
        tap_valid <= 1'b0;
      end
    end
  end

  // The sweep of output i runs j = PRE_CURSOR + 1 up to its last window tap, then from its first one up to
  // PRE_CURSOR. The last product of each output then carries p[i], which the blend needs, so no second read
  // port on the prior taps is required. Output 0 has no taps past PRE_CURSOR and sweeps from 0.
  always_ff @(posedge datapath_clk) begin
    if (fetching) begin
      output_index <= '0;
      window_index <= '0;
    end else if (convolving) begin
      if (mac_last) begin
        output_index <= output_index + 4'd1;
        window_index <= 4'(PRE_CURSOR + 1);
      end else if (window_index == window_high) begin
        window_index <= window_low;
      end else begin
        window_index <= window_index + 4'd1;
      end
    end
  end

  // Tap arrays
  logic [31:0] window_taps[WINDOW_TAPS];
  logic [31:0] prior_taps[16];
  logic [31:0] result_taps[16];
  logic [2:0]  window_half;
  logic [31:0] window_data;
  logic [31:0] blend_data;
  logic [31:0] mixed_tap;
  logic [5:0]  window_tap;

  assign window_data = window_half[2] ? x_rdata[63:32] : x_rdata[31:0];

  for (genvar entry = 0; entry < WINDOW_TAPS; entry++) begin : g_window
    logic        entry_clk;
    logic [31:0] entry_tap;

    pet_clock_gate u_gate (
      .clk         (clk),
      .enable      (x_rvalid && return_count == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tap <= window_data;
    end

    assign window_taps[entry] = entry_tap;
  end

  for (genvar word = 0; word < 8; word++) begin : g_prior
    logic        word_clk;
    logic [63:0] word_taps;

    pet_clock_gate u_gate (
      .clk         (clk),
      .enable      (prior_rvalid && prior_return_count == 3'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_taps <= prior_rdata;
    end

    assign prior_taps[2 * word] = word_taps[31:0];
    assign prior_taps[2 * word + 1] = word_taps[63:32];
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_result
    logic        entry_clk;
    logic [31:0] entry_tap;

    pet_clock_gate u_gate (
      .clk         (clk),
      .enable      (mixed_valid && mixed_index == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tap <= mixed_tap;
    end

    assign result_taps[entry] = entry_tap;
  end

  // Window addresses, tap n at position bitrev(n)
  assign x_addr = {slot, window_tap[0], window_tap[1], window_tap[2], window_tap[3], window_tap[4]};

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      window_tap <= start_cursor - 6'(PRE_CURSOR);
    end else if (x_req) begin
      window_tap <= window_tap + 6'd1;
    end
    window_half <= {window_half[1:0], window_tap[5]};
  end

  // PRIOR and STATE words
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      prior_addr <= {start_terminal, 3'd0};
    end else if (prior_req && prior_gnt && !prior_we) begin
      prior_addr[2:0] <= prior_addr[2:0] + 3'd1;
    end else if (prior_write_stage) begin
      prior_addr <= {terminal, mixed_index[3:1]};
    end
    if (mixed_valid && !mixed_index[0]) begin
      prior_wdata[31:0] <= mixed_tap;
    end
    if (prior_write_stage) begin
      prior_wdata[63:32] <= mixed_tap;
    end
    if (start) begin
      count <= 16'd1;
    end else if (state_rvalid) begin
      count <= state_rdata[31:16] + 16'd1;
    end
  end

  assign prior_write_stage = mixed_valid & mixed_index[0];

  // Operands, with a unit tap at index 4 while the terminal has no taps
  logic [31:0] window_value;
  logic [31:0] prior_value;
  logic [31:0] operand_prior;
  logic [3:0]  operand_index;

  assign window_value = window_taps[window_index];

  always_comb begin
    if (taps_valid) begin
      prior_value = prior_taps[prior_index];
    end else if (prior_index == 4'd4) begin
      prior_value = {16'sd16384, 16'd0};
    end else begin
      prior_value = '0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    operand_prior <= prior_value;
    operand_index <= output_index;
  end

  // Real products ii, iq, qi and qq
  // Each product takes two cycles, the four products of the operand bytes (low byte unsigned, high byte signed)
  // and then their shifted sum. Every product registers its own copy of its two operands, kept through synthesis,
  // because merged copies leave each operand bit driving four byte multipliers through a long buffer tree.
  logic signed [31:0] products[4];
  logic [31:0] partial_prior;
  logic [3:0]  partial_index;

  for (genvar term = 0; term < 4; term++) begin : g_product
    localparam int WINDOW_LOW = 16 - 16 * (term / 2);
    localparam int PRIOR_LOW = 16 - 16 * (term % 2);

    logic [15:0] window_operand;
    logic [15:0] prior_operand;
    logic [15:0] partial_low_low;
    logic signed [15:0] partial_low_high;
    logic signed [15:0] partial_high_low;
    logic signed [15:0] partial_high_high;
    logic signed [31:0] product;

    (* keep *)
    always_ff @(posedge datapath_clk) begin
      window_operand <= window_value[WINDOW_LOW +: 16];
      prior_operand <= prior_value[PRIOR_LOW +: 16];
    end

    // Byte products, window byte first
    always_ff @(posedge datapath_clk) begin
      partial_low_low <= window_operand[7:0] * prior_operand[7:0];
      partial_low_high <= $signed({1'b0, window_operand[7:0]}) * $signed(prior_operand[15:8]);
      partial_high_low <= $signed(window_operand[15:8]) * $signed({1'b0, prior_operand[7:0]});
      partial_high_high <= $signed(window_operand[15:8]) * $signed(prior_operand[15:8]);
    end

    // High and low byte products occupy separate bits and are concatenated
    always_ff @(posedge datapath_clk) begin
      product <= $signed({partial_high_high, partial_low_low}) + (32'(partial_low_high) <<< 8)
                 + (32'(partial_high_low) <<< 8);
    end

    assign products[term] = product;
  end

  always_ff @(posedge datapath_clk) begin
    partial_prior <= operand_prior;
    partial_index <= operand_index;
  end

  // Product tags
  logic [31:0] blend_prior;
  logic [3:0]  product_index;

  always_ff @(posedge datapath_clk) begin
    product_index <= partial_index;
    if (tag_valid[1] && tag_last[1]) begin
      blend_prior <= partial_prior;
    end
  end

  // Complex terms
  logic signed [32:0] term_i;
  logic signed [32:0] term_q;
  logic [3:0]  term_index;

  always_ff @(posedge datapath_clk) begin
    term_i <= 33'(products[0]) - 33'(products[3]);
    term_q <= 33'(products[1]) + 33'(products[2]);
    term_index <= product_index;
  end

  // Accumulate
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] accumulator_i;
  logic signed [39:0] accumulator_q;
  logic [3:0]  accumulator_index;

  assign sum_i = (tag_first[3] ? 40'sd0 : accumulator_i) + 40'(term_i);
  assign sum_q = (tag_first[3] ? 40'sd0 : accumulator_q) + 40'(term_q);

  always_ff @(posedge datapath_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
    accumulator_index <= term_index;
  end

  // Truncation to 16 bits
  function automatic logic [15:0] truncate(logic signed [39:0] value);
    if (value[39:29] == '0 || value[39:29] == '1) begin
      truncate = value[29:14];
    end else begin
      truncate = value[39] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // Convolution result less its prior tap, c - p, one 17-bit difference per half. The subtraction
  // sits in this stage, after the short saturation, so that the blend stage keeps only the shift and
  // one add: subtract, shift and add in one stage made the worst path of run F4 (about 45 cell levels
  // from the convolution result into the blended tap). blend_prior holds p[i] from the last product
  // of output i until its blend, so it is the same value in both stages.
  logic [15:0]        convolved_i;
  logic [15:0]        convolved_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign convolved_i = truncate(accumulator_i);
  assign convolved_q = truncate(accumulator_q);

  always_ff @(posedge datapath_clk) begin
    difference_i <= $signed({convolved_i[15], convolved_i}) - $signed({blend_prior[31], blend_prior[31:16]});
    difference_q <= $signed({convolved_q[15], convolved_q}) - $signed({blend_prior[15], blend_prior[15:0]});
    blend_index <= accumulator_index;
  end

  // Blend, p + ((c - p) >>> B)
  function automatic logic [15:0] mix(logic signed [16:0] difference, logic [15:0] prior, logic [2:0] shift);
    mix = prior + 16'(difference >>> shift);
  endfunction

  assign blend_data = {mix(difference_i, blend_prior[31:16], blend), mix(difference_q, blend_prior[15:0], blend)};

  // Blended tap registered once before it fans out to the result array and PRIOR
  always_ff @(posedge datapath_clk) begin
    mixed_tap <= blend_data;
    mixed_index <= blend_index;
  end

  // Tap stream
  always_ff @(posedge datapath_clk) begin
    if (stream_load) begin
      tap_data <= result_taps[stream_next[3:0]];
      tap_index <= stream_next[3:0];
      tap_last <= stream_next[3:0] == 4'd15;
    end
  end

  // Write-back pacing
  assert property (@(posedge clk) disable iff (!rst_n) !(mixed_valid && prior_req));
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

endmodule
