// The weight pipeline under its sequencer, with a bank that answers a grant three cycles later

module weight_start_proof (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        ifft_busy,
  input  logic        ifft_done,
  input  logic [5:0]  ifft_cursor,
  input  logic        compound_busy,
  input  logic        window_done,
  input  logic        compound_done,
  input  logic        taps_flag_set,
  input  logic [4:0]  taps_flag_terminal,
  input  logic        coef_busy,
  input  logic        update_completed,
  input  logic        err_clear,
  input  logic        drop_clear,
  input  logic        update_clear,
  input  logic        bank_gnt,
  input  logic        bank_rvalid_free,
  input  logic [63:0] bank_rdata
);

  logic        weight_start;
  logic [4:0]  weight_terminal;
  logic [31:0] weight_noise;
  logic [5:0]  weight_gain;
  logic        weight_slot;
  logic        weight_busy;
  logic        weight_done;
  logic [1:0]  bank_sel;
  logic        bank_req;
  logic [7:0]  bank_addr;

  pet_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .update_valid        (update_valid),
    .update_superseded   (update_superseded),
    .update_terminal     (update_terminal),
    .update_noise        (update_noise),
    .update_gain         (update_gain),
    .update_blend        (update_blend),
    .burst_open          (burst_open),
    .burst_opened        (burst_opened),
    .burst_terminal      (burst_terminal),
    .burst_error         (burst_error),
    .avg_flag_set        (avg_flag_set),
    .avg_flag_terminal   (avg_flag_terminal),
    .averager_busy       (averager_busy),
    .avg_flags           (),
    .taps_flags          (),
    .weight_start        (weight_start),
    .weight_terminal     (weight_terminal),
    .weight_noise        (weight_noise),
    .weight_gain         (weight_gain),
    .weight_slot         (weight_slot),
    .weight_busy         (weight_busy),
    .weight_done         (weight_done),
    .ifft_start          (),
    .ifft_slot           (),
    .ifft_busy           (ifft_busy),
    .ifft_done           (ifft_done),
    .ifft_cursor         (ifft_cursor),
    .compound_start      (),
    .compound_terminal   (),
    .compound_slot       (),
    .compound_cursor     (),
    .compound_blend      (),
    .compound_taps_valid (),
    .compound_busy       (compound_busy),
    .window_done         (window_done),
    .compound_done       (compound_done),
    .taps_flag_set       (taps_flag_set),
    .taps_flag_terminal  (taps_flag_terminal),
    .coef_busy           (coef_busy),
    .update_completed    (update_completed),
    .ifft_apb_allowed    (),
    .status              (),
    .err_count           (),
    .drop_count          (),
    .update_count        (),
    .err_clear           (err_clear),
    .drop_clear          (drop_clear),
    .update_clear        (update_clear)
  );

  pet_weight u_weight (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (weight_start),
    .start_terminal (weight_terminal),
    .start_noise    (weight_noise),
    .start_gain     (weight_gain),
    .start_slot     (weight_slot),
    .busy           (weight_busy),
    .done           (weight_done),
    .bank_sel       (bank_sel),
    .bank_req       (bank_req),
    .bank_addr      (bank_addr),
    .bank_gnt       (bank_gnt),
    .bank_rvalid    (bank_rvalid_free),
    .bank_rdata     (bank_rdata),
    .x_req          (),
    .x_addr         (),
    .x_wdata        ()
  );

  // Start from a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Bank port as the weight pipeline sees it: any grant delay, and read valid three cycles after the grant, which
  // the check below assumes
`ifndef FREE_BANK
  always_comb begin
    assume (!bank_gnt || bank_req);
  end
`endif

endmodule

// The clear at a start must find the word counter where its own step would leave it, so that leaving the clear
// out changes nothing. The other assertions are the invariants that make the proof inductive.
module weight_start_check (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        busy,
  input logic        done,
  input logic        bank_req,
  input logic        bank_gnt,
  input logic        bank_rvalid,
  input logic        read_active,
  input logic        odd_pending,
  input logic [13:0] valid,
  input logic        write_odd,
  input logic [4:0]  write_word,
  input logic [7:0]  bank_addr
);

  // Grants still on their way back from the bank
  logic [2:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'b000;
    end else begin
      in_flight <= {in_flight[1:0], bank_gnt};
    end
  end

  // Bins of this update: granted, on their way, in the pipeline and written
  logic [7:0] granted;
  logic [7:0] pending;
  logic [7:0] written;

  always_comb begin
    granted = read_active ? {2'b00, bank_addr[4:0], 1'b0} : 8'd64;
    pending = 8'(odd_pending) + 8'(2 * (int'(in_flight[0]) + int'(in_flight[1]) + int'(in_flight[2])));
    for (int stage = 0; stage < 14; stage++) begin
      pending = pending + 8'(valid[stage]);
    end
    written = (done ? 8'd64 : 8'd0) + {2'b00, write_word, write_odd};
  end

  always_comb begin
    assume (bank_rvalid == (rst_n && in_flight[2]));
  end

  always_comb begin
    if (rst_n) begin
      if (start) begin
        assert (5'(write_word + 5'(valid[13] & write_odd)) == 5'd0);
      end
      if (!busy) begin
        assert (!done && !bank_req && !read_active && !odd_pending && valid == '0 && in_flight == '0
                && !write_odd && write_word == '0);
      end else begin
        assert (granted == written + pending);
      end
      if (done) begin
        assert (busy && !read_active && !bank_req && !odd_pending && valid == '0 && in_flight == '0 && !write_odd
                && write_word == '0);
      end
      if (bank_req) begin
        assert (read_active && !in_flight[0]);
      end
      if (read_active) begin
        assert (busy);
      end
      assert (!(in_flight[0] && in_flight[1]) && !(in_flight[1] && in_flight[2]));
      assert (!(odd_pending && in_flight[2]));
    end
  end

  // A second start, after a whole update, must be reachable
  logic finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else if (done) begin
      finished <= 1'b1;
    end
  end

  always_comb begin
    cover (rst_n && start && finished);
  end

endmodule

bind pet_weight weight_start_check u_start_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .busy        (busy),
  .done        (done),
  .bank_req    (bank_req),
  .bank_gnt    (bank_gnt),
  .bank_rvalid (bank_rvalid),
  .read_active (read_active),
  .odd_pending (odd_pending),
  .valid       (valid),
  .write_odd   (write_odd),
  .write_word  (write_word),
  .bank_addr   (bank_addr)
);

// The sequencer starts the weight pipeline only while it is idle
module weight_idle_check (
  input logic rst_n,
  input logic weight_start,
  input logic weight_busy,
  input logic weight_active
);

  always_comb begin
    if (rst_n) begin
      assert (!(weight_start || weight_busy) || weight_active);
      assert (!(weight_start && weight_busy));
    end
  end

endmodule

bind pet_sequencer weight_idle_check u_idle_check (
  .rst_n         (rst_n),
  .weight_start  (weight_start),
  .weight_busy   (weight_busy),
  .weight_active (weight_active)
);
