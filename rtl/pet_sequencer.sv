// Update sequencer. Updates from the averager wait in a two-entry queue, and the head starts the weight pipeline
// when that is idle and IFFT_X is free. IFFT_X stays held from that start until the compounding engine has read
// its window, the IFFT starts on the last weight write, and the compounding engine starts on the IFFT's done
// once it is idle. It also keeps the two flags per terminal and the error, drop and update counters.
module pet_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic        update_superseded,
  input  logic [4:0]  update_terminal,
  input  logic [31:0] update_noise,
  input  logic [5:0]  update_gain,
  input  logic [2:0]  update_blend,
  input  logic        burst_open,
  input  logic        burst_opened,
  input  logic [4:0]  burst_terminal,
  input  logic        burst_error,
  input  logic        avg_flag_set,
  input  logic [4:0]  avg_flag_terminal,
  input  logic        averager_busy,
  output logic [31:0] avg_flags,
  output logic [31:0] taps_flags,
  output logic        weight_start,
  output logic [4:0]  weight_terminal,
  output logic [31:0] weight_noise,
  output logic [5:0]  weight_gain,
  output logic        weight_slot,
  input  logic        weight_busy,
  input  logic        weight_done,
  output logic        ifft_start,
  output logic        ifft_slot,
  input  logic        ifft_busy,
  input  logic        ifft_done,
  input  logic [5:0]  ifft_cursor,
  output logic        compound_start,
  output logic [4:0]  compound_terminal,
  output logic        compound_slot,
  output logic [5:0]  compound_cursor,
  output logic [2:0]  compound_blend,
  output logic        compound_taps_valid,
  input  logic        compound_busy,
  input  logic        window_done,
  input  logic        compound_done,
  input  logic        taps_flag_set,
  input  logic [4:0]  taps_flag_terminal,
  input  logic        coef_busy,
  input  logic        update_completed,
  output logic        ifft_apb_allowed,
  output logic [4:0]  status,
  output logic [15:0] err_count,
  output logic [15:0] drop_count,
  output logic [31:0] update_count,
  input  logic        err_clear,
  input  logic        drop_clear,
  input  logic        update_clear
);

  // Queue entries: {terminal, noise, gain, blend}
  typedef struct packed {
    logic [4:0]  terminal;
    logic [31:0] noise;
    logic [5:0]  gain;
    logic [2:0]  blend;
  } update_t;

  logic [1:0]    entry_valid;
  update_t [1:0] entry;
  update_t       incoming;

  logic weight_active;
  logic ifft_active;
  logic compound_waiting;
  logic compound_active;
  logic buffers_held;
  logic next_slot;
  logic start_weight_now;
  logic start_compound_now;

  assign incoming = {update_terminal, update_noise, update_gain, update_blend};

  // Stage hand-offs
  assign start_weight_now = entry_valid[0] & ~weight_active & ~buffers_held;
  assign start_compound_now = compound_waiting & ~compound_active;

  // APB may use the IFFT buffers only while they are free, and loses to a weight start in the same cycle
  assign ifft_apb_allowed = ~buffers_held & ~start_weight_now;

  // Queue update: removals, then the start, then the push
  logic [1:0]    removed;
  logic [1:0]    kept;
  logic          push;
  logic          push_dropped;
  logic [1:0]    entry_valid_next;
  update_t [1:0] entry_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      removed[i] = burst_opened & entry_valid[i] & (entry[i].terminal == burst_terminal);
    end
    removed[0] = removed[0] & ~start_weight_now;
    kept[0] = entry_valid[0] & ~removed[0] & ~start_weight_now;
    kept[1] = entry_valid[1] & ~removed[1];
    push = update_valid & ~update_superseded;
    push_dropped = push & kept[0] & kept[1];

    entry_next = entry;
    entry_valid_next = 2'b00;
    if (kept[0]) begin
      entry_valid_next[0] = 1'b1;
      if (kept[1]) begin
        entry_valid_next[1] = 1'b1;
      end else if (push) begin
        entry_valid_next[1] = 1'b1;
        entry_next[1] = incoming;
      end
    end else if (kept[1]) begin
      entry_valid_next[0] = 1'b1;
      entry_next[0] = entry[1];
      if (push) begin
        entry_valid_next[1] = 1'b1;
        entry_next[1] = incoming;
      end
    end else if (push) begin
      entry_valid_next[0] = 1'b1;
      entry_next[0] = incoming;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      weight_start <= 1'b0;
      weight_active <= 1'b0;
      buffers_held <= 1'b0;
      next_slot <= 1'b0;
      ifft_start <= 1'b0;
      ifft_active <= 1'b0;
      compound_waiting <= 1'b0;
      compound_start <= 1'b0;
      compound_active <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      weight_start <= start_weight_now;
      ifft_start <= weight_done;
      compound_start <= start_compound_now;

      if (start_weight_now) begin
        weight_active <= 1'b1;
        buffers_held <= 1'b1;
        next_slot <= ~next_slot;
      end else begin
        if (weight_done) begin
          weight_active <= 1'b0;
        end
        if (window_done) begin
          buffers_held <= 1'b0;
        end
      end

      if (weight_done) begin
        ifft_active <= 1'b1;
      end else if (ifft_done) begin
        ifft_active <= 1'b0;
      end

      if (ifft_done) begin
        compound_waiting <= 1'b1;
      end else if (start_compound_now) begin
        compound_waiting <= 1'b0;
      end

      if (start_compound_now) begin
        compound_active <= 1'b1;
      end else if (compound_done) begin
        compound_active <= 1'b0;
      end
    end
  end

  // Queue entries and stage contexts
  logic datapath_clk;
  logic [4:0] ifft_terminal;
  logic [2:0] ifft_blend;
  logic [2:0] weight_blend;

  pet_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (update_valid | burst_opened | start_weight_now | weight_done | start_compound_now),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    entry <= entry_next;
    if (start_weight_now) begin
      weight_terminal <= entry[0].terminal;
      weight_noise <= entry[0].noise;
      weight_gain <= entry[0].gain;
      weight_blend <= entry[0].blend;
      weight_slot <= next_slot;
    end
    if (weight_done) begin
      ifft_terminal <= weight_terminal;
      ifft_blend <= weight_blend;
      ifft_slot <= weight_slot;
    end
    if (start_compound_now) begin
      compound_terminal <= ifft_terminal;
      compound_blend <= ifft_blend;
      compound_slot <= ifft_slot;
      compound_cursor <= ifft_cursor;
      compound_taps_valid <= taps_flags[ifft_terminal] | (taps_flag_set & (taps_flag_terminal == ifft_terminal));
    end
  end

  // Flags per terminal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_flags <= 32'd0;
      taps_flags <= 32'd0;
    end else begin
      if (avg_flag_set) begin
        avg_flags[avg_flag_terminal] <= 1'b1;
      end
      if (taps_flag_set) begin
        taps_flags[taps_flag_terminal] <= 1'b1;
      end
    end
  end

  // A clearing write keeps the counter events of its own cycle
  logic [1:0] drop_events;
  logic [3:0][16:0] drop_sums;
  logic [16:0] drop_sum;
  logic [16:0] err_sum;

  // A burst's bin 0 decides the removals late in the cycle, so the four possible sums are formed ahead of the
  // drop events, which only select one
  assign drop_events = 2'(removed[0]) + 2'(removed[1]) + 2'(push_dropped) + 2'(update_valid & update_superseded);
  for (genvar step = 0; step < 4; step++) begin : g_drop_sum
    assign drop_sums[step] = (drop_clear ? 17'd0 : {1'b0, drop_count}) + 17'(step);
  end
  assign drop_sum = drop_sums[drop_events];
  assign err_sum = (err_clear ? 17'd0 : {1'b0, err_count}) + 17'(burst_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_count <= 16'd0;
      drop_count <= 16'd0;
      update_count <= 32'd0;
    end else begin
      err_count <= err_sum[16] ? 16'hffff : err_sum[15:0];
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      update_count <= (update_clear ? 32'd0 : update_count) + 32'(update_completed);
    end
  end

  // Status
  logic queue_busy;
  logic units_busy;

  assign queue_busy = |entry_valid;
  assign units_busy = averager_busy | weight_active | weight_busy | ifft_active | ifft_busy | compound_waiting
                    | compound_active | compound_busy | coef_busy;
  assign status = {burst_open, 2'(entry_valid[0]) + 2'(entry_valid[1]), buffers_held, queue_busy | units_busy};

endmodule
