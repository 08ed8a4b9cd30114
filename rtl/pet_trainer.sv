// Transmit pre-equalizer trainer. Preamble bins of each terminal are folded into running averages, turned into
// MMSE weights, transformed to taps, windowed around the cursor, compounded with the terminal's previous taps
// and streamed out. The sequencer hands each update from unit to unit, and the APB register file reaches the
// configuration, the counters and every memory.
module pet_trainer #(
  parameter int WINDOW_TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_bin_tvalid,
  input  logic [31:0] s_axis_bin_tdata,
  input  logic [10:0] s_axis_bin_tuser,
  output logic        m_axis_coef_tvalid,
  input  logic        m_axis_coef_tready,
  output logic [31:0] m_axis_coef_tdata,
  output logic [8:0]  m_axis_coef_tuser,
  output logic        m_axis_coef_tlast,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Core reset
  logic core_rst_n;

  pet_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Bin input
  logic        bin_valid;
  logic [31:0] bin_data;
  logic [10:0] bin_user;
  logic        bin_pop;
  logic [3:0]  skid_high_water;
  logic        skid_max_clear;

  pet_bin_skid #(
    .DEPTH (8)
  ) u_bin_skid (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_bin_tvalid (s_axis_bin_tvalid),
    .s_axis_bin_tdata  (s_axis_bin_tdata),
    .s_axis_bin_tuser  (s_axis_bin_tuser),
    .head_valid        (bin_valid),
    .head_data         (bin_data),
    .head_user         (bin_user),
    .pop               (bin_pop),
    .high_water        (skid_high_water),
    .high_water_clear  (skid_max_clear)
  );

  // Configuration and status between the register file and the units
  logic        cfg_enable;
  logic [2:0]  cfg_avg_shift;
  logic [2:0]  cfg_blend_shift;
  logic [5:0]  cfg_gain;
  logic [31:0] cfg_noise_init;
  logic [31:0] avg_flags;
  logic [31:0] taps_flags;
  logic [4:0]  status;
  logic [15:0] err_count;
  logic [15:0] drop_count;
  logic [31:0] update_count;
  logic        err_clear;
  logic        drop_clear;
  logic        update_clear;
  logic        ifft_apb_allowed;

  // Averager
  logic        burst_open;
  logic        burst_opened;
  logic [4:0]  burst_terminal;
  logic        burst_error;
  logic        avg_flag_set;
  logic [4:0]  avg_flag_terminal;
  logic        averager_busy;
  logic        update_valid;
  logic        update_superseded;
  logic [4:0]  update_terminal;
  logic [31:0] update_noise;
  logic [5:0]  update_gain;
  logic [2:0]  update_blend;

  logic [3:0]       averager_bank_req;
  logic [3:0]       averager_bank_we;
  logic [3:0][7:0]  averager_bank_addr;
  logic [63:0]      averager_bank_wdata;
  logic [1:0]       averager_bank_mask;
  logic [3:0]       averager_bank_gnt;
  logic [3:0]       averager_bank_rvalid;
  logic [3:0][63:0] bank_rdata;
  logic [3:0]       apb_bank_write;
  logic [7:0]       apb_write_addr;

  logic        averager_state_req;
  logic        averager_state_we;
  logic [5:0]  averager_state_addr;
  logic [63:0] averager_state_wdata;
  logic        averager_state_gnt;
  logic        averager_state_rvalid;
  logic [63:0] state_rdata;

  pet_averager u_averager (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bin_valid         (bin_valid),
    .bin_data          (bin_data),
    .bin_user          (bin_user),
    .bin_pop           (bin_pop),
    .cfg_enable        (cfg_enable),
    .cfg_avg_shift     (cfg_avg_shift),
    .cfg_blend_shift   (cfg_blend_shift),
    .cfg_gain          (cfg_gain),
    .cfg_noise_init    (cfg_noise_init),
    .avg_flags         (avg_flags),
    .avg_flag_set      (avg_flag_set),
    .avg_flag_terminal (avg_flag_terminal),
    .burst_open        (burst_open),
    .burst_opened      (burst_opened),
    .burst_terminal    (burst_terminal),
    .burst_error       (burst_error),
    .busy              (averager_busy),
    .bank_req          (averager_bank_req),
    .bank_we           (averager_bank_we),
    .bank_addr         (averager_bank_addr),
    .bank_wdata        (averager_bank_wdata),
    .bank_mask         (averager_bank_mask),
    .bank_gnt          (averager_bank_gnt),
    .bank_rvalid       (averager_bank_rvalid),
    .bank_rdata        (bank_rdata),
    .apb_write         (apb_bank_write),
    .apb_write_addr    (apb_write_addr),
    .state_req         (averager_state_req),
    .state_we          (averager_state_we),
    .state_addr        (averager_state_addr),
    .state_wdata       (averager_state_wdata),
    .state_gnt         (averager_state_gnt),
    .state_rvalid      (averager_state_rvalid),
    .state_rdata       (state_rdata),
    .update_valid      (update_valid),
    .update_superseded (update_superseded),
    .update_terminal   (update_terminal),
    .update_noise      (update_noise),
    .update_gain       (update_gain),
    .update_blend      (update_blend)
  );

  // Weight pipeline
  logic        weight_start;
  logic [4:0]  weight_terminal;
  logic [31:0] weight_noise;
  logic [5:0]  weight_gain;
  logic        weight_slot;
  logic        weight_busy;
  logic        weight_done;
  logic [1:0]  weight_bank_sel;
  logic        weight_bank_req;
  logic [7:0]  weight_bank_addr;
  logic        weight_bank_gnt;
  logic        weight_bank_rvalid;
  logic [63:0] weight_bank_rdata;
  logic        weight_x_req;
  logic [5:0]  weight_x_addr;
  logic [63:0] weight_x_wdata;
  logic [3:0]  weight_bank_gnt_each;
  logic [3:0]  weight_bank_rvalid_each;

  pet_weight u_weight (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (weight_start),
    .start_terminal (weight_terminal),
    .start_noise    (weight_noise),
    .start_gain     (weight_gain),
    .start_slot     (weight_slot),
    .busy           (weight_busy),
    .done           (weight_done),
    .bank_sel       (weight_bank_sel),
    .bank_req       (weight_bank_req),
    .bank_addr      (weight_bank_addr),
    .bank_gnt       (weight_bank_gnt),
    .bank_rvalid    (weight_bank_rvalid),
    .bank_rdata     (weight_bank_rdata),
    .x_req          (weight_x_req),
    .x_addr         (weight_x_addr),
    .x_wdata        (weight_x_wdata)
  );

  assign weight_bank_gnt = weight_bank_gnt_each[weight_bank_sel];
  assign weight_bank_rvalid = |weight_bank_rvalid_each;
  assign weight_bank_rdata = bank_rdata[weight_bank_sel];

  // APB memory requests
  logic [3:0]  apb_bank_req;
  logic        apb_bank_we;
  logic [7:0]  apb_bank_addr;
  logic [63:0] apb_bank_wdata;
  logic [3:0]  apb_bank_gnt;
  logic [3:0]  apb_bank_rvalid;

  // The averager drops its copies of a word while APB requests to write it, up to the grant, which keeps the
  // bank grant off the copies' path
  assign apb_bank_write = apb_bank_req & {4{apb_bank_we}};
  assign apb_write_addr = apb_bank_addr;

  // Averaging banks
  logic [3:0]       bank_mem_req;
  logic [3:0]       bank_mem_we;
  logic [3:0][7:0]  bank_mem_addr;
  logic [3:0][63:0] bank_mem_wdata;
  logic [3:0][1:0]  bank_mem_mask;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [2:0]  port_gnt;
    logic [2:0]  port_rvalid;

    pet_bank_port u_port (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .req         ({apb_bank_req[bank], weight_bank_req & (weight_bank_sel == 2'(bank)), averager_bank_req[bank]}),
      .we          ({apb_bank_we, 1'b0, averager_bank_we[bank]}),
      .addr        ({apb_bank_addr, weight_bank_addr, averager_bank_addr[bank]}),
      .wdata       ({apb_bank_wdata, 64'd0, averager_bank_wdata}),
      .mask        ({2'b11, 2'b11, averager_bank_mask}),
      .gnt         (port_gnt),
      .rvalid      (port_rvalid),
      .mem_req     (bank_mem_req[bank]),
      .mem_we      (bank_mem_we[bank]),
      .mem_addr    (bank_mem_addr[bank]),
      .mem_wdata   (bank_mem_wdata[bank]),
      .mem_mask    (bank_mem_mask[bank])
    );

    assign averager_bank_gnt[bank] = port_gnt[0];
    assign weight_bank_gnt_each[bank] = port_gnt[1];
    assign apb_bank_gnt[bank] = port_gnt[2];
    assign averager_bank_rvalid[bank] = port_rvalid[0];
    assign weight_bank_rvalid_each[bank] = port_rvalid[1];
    assign apb_bank_rvalid[bank] = port_rvalid[2];
  end

  pet_sram_256x64 u_mem_avg0 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (bank_mem_req[0]),
    .we      (bank_mem_we[0]),
    .addr    (bank_mem_addr[0]),
    .wdata   (bank_mem_wdata[0]),
    .mask    (bank_mem_mask[0]),
    .rdata   (bank_rdata[0])
  );

  pet_sram_256x64 u_mem_avg1 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (bank_mem_req[1]),
    .we      (bank_mem_we[1]),
    .addr    (bank_mem_addr[1]),
    .wdata   (bank_mem_wdata[1]),
    .mask    (bank_mem_mask[1]),
    .rdata   (bank_rdata[1])
  );

  pet_sram_256x64 u_mem_avg2 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (bank_mem_req[2]),
    .we      (bank_mem_we[2]),
    .addr    (bank_mem_addr[2]),
    .wdata   (bank_mem_wdata[2]),
    .mask    (bank_mem_mask[2]),
    .rdata   (bank_rdata[2])
  );

  pet_sram_256x64 u_mem_avg3 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (bank_mem_req[3]),
    .we      (bank_mem_we[3]),
    .addr    (bank_mem_addr[3]),
    .wdata   (bank_mem_wdata[3]),
    .mask    (bank_mem_mask[3]),
    .rdata   (bank_rdata[3])
  );

  // IFFT and its buffers
  logic        ifft_start;
  logic        ifft_slot;
  logic        ifft_busy;
  logic        ifft_done;
  logic [5:0]  ifft_cursor;
  logic        window_req;
  logic [5:0]  window_addr;
  logic        window_rvalid;
  logic [63:0] window_rdata;
  logic        ifft_apb_req;
  logic        ifft_apb_sel;
  logic        ifft_apb_we;
  logic [5:0]  ifft_apb_addr;
  logic [63:0] ifft_apb_wdata;
  logic        ifft_apb_rvalid;
  logic [63:0] ifft_apb_rdata;
  logic        x_mem_req;
  logic        x_mem_we;
  logic [5:0]  x_mem_addr;
  logic [63:0] x_mem_wdata;
  logic [63:0] x_mem_rdata;
  logic        y_mem_req;
  logic        y_mem_we;
  logic [5:0]  y_mem_addr;
  logic [63:0] y_mem_wdata;
  logic [63:0] y_mem_rdata;

  pet_ifft u_ifft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (ifft_start),
    .start_slot  (ifft_slot),
    .busy        (ifft_busy),
    .done        (ifft_done),
    .cursor      (ifft_cursor),
    .wx_req      (weight_x_req),
    .wx_addr     (weight_x_addr),
    .wx_wdata    (weight_x_wdata),
    .cx_req      (window_req),
    .cx_addr     (window_addr),
    .cx_rvalid   (window_rvalid),
    .cx_rdata    (window_rdata),
    .apb_req     (ifft_apb_req),
    .apb_sel     (ifft_apb_sel),
    .apb_we      (ifft_apb_we),
    .apb_addr    (ifft_apb_addr),
    .apb_wdata   (ifft_apb_wdata),
    .apb_rvalid  (ifft_apb_rvalid),
    .apb_rdata   (ifft_apb_rdata),
    .x_mem_req   (x_mem_req),
    .x_mem_we    (x_mem_we),
    .x_mem_addr  (x_mem_addr),
    .x_mem_wdata (x_mem_wdata),
    .x_mem_rdata (x_mem_rdata),
    .y_mem_req   (y_mem_req),
    .y_mem_we    (y_mem_we),
    .y_mem_addr  (y_mem_addr),
    .y_mem_wdata (y_mem_wdata),
    .y_mem_rdata (y_mem_rdata)
  );

  pet_sram_64x64 u_mem_ifft_x (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (x_mem_req),
    .we      (x_mem_we),
    .addr    (x_mem_addr),
    .wdata   (x_mem_wdata),
    .rdata   (x_mem_rdata)
  );

  pet_sram_64x64 u_mem_ifft_y (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (y_mem_req),
    .we      (y_mem_we),
    .addr    (y_mem_addr),
    .wdata   (y_mem_wdata),
    .rdata   (y_mem_rdata)
  );

  // Compounding engine
  logic        compound_start;
  logic [4:0]  compound_terminal;
  logic        compound_slot;
  logic [5:0]  compound_cursor;
  logic [2:0]  compound_blend;
  logic        compound_taps_valid;
  logic        compound_busy;
  logic        window_done;
  logic        compound_done;
  logic        taps_flag_set;
  logic [4:0]  taps_flag_terminal;
  logic        compound_prior_req;
  logic        compound_prior_we;
  logic [7:0]  compound_prior_addr;
  logic [63:0] compound_prior_wdata;
  logic        compound_prior_gnt;
  logic        compound_prior_rvalid;
  logic [63:0] prior_rdata;
  logic        compound_state_req;
  logic        compound_state_we;
  logic [5:0]  compound_state_addr;
  logic [63:0] compound_state_wdata;
  logic        compound_state_gnt;
  logic        compound_state_rvalid;
  logic        tap_valid;
  logic        tap_ready;
  logic [31:0] tap_data;
  logic [4:0]  tap_terminal;
  logic [3:0]  tap_index;
  logic        tap_last;

  pet_compound #(
    .WINDOW_TAPS (WINDOW_TAPS)
  ) u_compound (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (compound_start),
    .start_terminal     (compound_terminal),
    .start_slot         (compound_slot),
    .start_cursor       (compound_cursor),
    .start_blend        (compound_blend),
    .start_taps_valid   (compound_taps_valid),
    .busy               (compound_busy),
    .window_done        (window_done),
    .done               (compound_done),
    .taps_flag_set      (taps_flag_set),
    .taps_flag_terminal (taps_flag_terminal),
    .x_req              (window_req),
    .x_addr             (window_addr),
    .x_rvalid           (window_rvalid),
    .x_rdata            (window_rdata),
    .prior_req          (compound_prior_req),
    .prior_we           (compound_prior_we),
    .prior_addr         (compound_prior_addr),
    .prior_wdata        (compound_prior_wdata),
    .prior_gnt          (compound_prior_gnt),
    .prior_rvalid       (compound_prior_rvalid),
    .prior_rdata        (prior_rdata),
    .state_req          (compound_state_req),
    .state_we           (compound_state_we),
    .state_addr         (compound_state_addr),
    .state_wdata        (compound_state_wdata),
    .state_gnt          (compound_state_gnt),
    .state_rvalid       (compound_state_rvalid),
    .state_rdata        (state_rdata),
    .tap_valid          (tap_valid),
    .tap_ready          (tap_ready),
    .tap_data           (tap_data),
    .tap_terminal       (tap_terminal),
    .tap_index          (tap_index),
    .tap_last           (tap_last)
  );

  // STATE and PRIOR
  logic        apb_state_req;
  logic        apb_state_we;
  logic [5:0]  apb_state_addr;
  logic [63:0] apb_state_wdata;
  logic        apb_state_gnt;
  logic        apb_state_rvalid;
  logic        apb_prior_req;
  logic        apb_prior_we;
  logic [7:0]  apb_prior_addr;
  logic [63:0] apb_prior_wdata;
  logic        apb_prior_gnt;
  logic        apb_prior_rvalid;
  logic        state_mem_req;
  logic        state_mem_we;
  logic [5:0]  state_mem_addr;
  logic [63:0] state_mem_wdata;
  logic        prior_mem_req;
  logic        prior_mem_we;
  logic [7:0]  prior_mem_addr;
  logic [63:0] prior_mem_wdata;

  pet_state_port u_state_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req        ({apb_state_req, compound_state_req, averager_state_req}),
    .we         ({apb_state_we, compound_state_we, averager_state_we}),
    .addr       ({apb_state_addr, compound_state_addr, averager_state_addr}),
    .wdata      ({apb_state_wdata, compound_state_wdata, averager_state_wdata}),
    .gnt        ({apb_state_gnt, compound_state_gnt, averager_state_gnt}),
    .rvalid     ({apb_state_rvalid, compound_state_rvalid, averager_state_rvalid}),
    .mem_req    (state_mem_req),
    .mem_we     (state_mem_we),
    .mem_addr   (state_mem_addr),
    .mem_wdata  (state_mem_wdata)
  );

  pet_sram_64x64 u_mem_state (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (state_mem_req),
    .we      (state_mem_we),
    .addr    (state_mem_addr),
    .wdata   (state_mem_wdata),
    .rdata   (state_rdata)
  );

  pet_prior_port u_prior_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req        ({apb_prior_req, compound_prior_req}),
    .we         ({apb_prior_we, compound_prior_we}),
    .addr       ({apb_prior_addr, compound_prior_addr}),
    .wdata      ({apb_prior_wdata, compound_prior_wdata}),
    .gnt        ({apb_prior_gnt, compound_prior_gnt}),
    .rvalid     ({apb_prior_rvalid, compound_prior_rvalid}),
    .mem_req    (prior_mem_req),
    .mem_we     (prior_mem_we),
    .mem_addr   (prior_mem_addr),
    .mem_wdata  (prior_mem_wdata)
  );

  pet_sram_256x64 u_mem_prior (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .req     (prior_mem_req),
    .we      (prior_mem_we),
    .addr    (prior_mem_addr),
    .wdata   (prior_mem_wdata),
    .mask    (2'b11),
    .rdata   (prior_rdata)
  );

  // Coefficient output
  logic coef_busy;
  logic update_completed;

  pet_coef_writer u_coef_writer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tap_valid          (tap_valid),
    .tap_ready          (tap_ready),
    .tap_data           (tap_data),
    .tap_terminal       (tap_terminal),
    .tap_index          (tap_index),
    .tap_last           (tap_last),
    .busy               (coef_busy),
    .last_accepted      (update_completed),
    .m_axis_coef_tvalid (m_axis_coef_tvalid),
    .m_axis_coef_tready (m_axis_coef_tready),
    .m_axis_coef_tdata  (m_axis_coef_tdata),
    .m_axis_coef_tuser  (m_axis_coef_tuser),
    .m_axis_coef_tlast  (m_axis_coef_tlast)
  );

  // Update sequencing
  pet_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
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
    .avg_flags           (avg_flags),
    .taps_flags          (taps_flags),
    .weight_start        (weight_start),
    .weight_terminal     (weight_terminal),
    .weight_noise        (weight_noise),
    .weight_gain         (weight_gain),
    .weight_slot         (weight_slot),
    .weight_busy         (weight_busy),
    .weight_done         (weight_done),
    .ifft_start          (ifft_start),
    .ifft_slot           (ifft_slot),
    .ifft_busy           (ifft_busy),
    .ifft_done           (ifft_done),
    .ifft_cursor         (ifft_cursor),
    .compound_start      (compound_start),
    .compound_terminal   (compound_terminal),
    .compound_slot       (compound_slot),
    .compound_cursor     (compound_cursor),
    .compound_blend      (compound_blend),
    .compound_taps_valid (compound_taps_valid),
    .compound_busy       (compound_busy),
    .window_done         (window_done),
    .compound_done       (compound_done),
    .taps_flag_set       (taps_flag_set),
    .taps_flag_terminal  (taps_flag_terminal),
    .coef_busy           (coef_busy),
    .update_completed    (update_completed),
    .ifft_apb_allowed    (ifft_apb_allowed),
    .status              (status),
    .err_count           (err_count),
    .drop_count          (drop_count),
    .update_count        (update_count),
    .err_clear           (err_clear),
    .drop_clear          (drop_clear),
    .update_clear        (update_clear)
  );

  // APB crossing and register file
  logic        access_start;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  pet_apb_bridge u_apb_bridge (
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_strb  (access_strb),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  pet_apb_regs u_apb_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_strb       (access_strb),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .cfg_enable        (cfg_enable),
    .cfg_avg_shift     (cfg_avg_shift),
    .cfg_blend_shift   (cfg_blend_shift),
    .cfg_gain          (cfg_gain),
    .cfg_noise_init    (cfg_noise_init),
    .status            (status),
    .err_count         (err_count),
    .drop_count        (drop_count),
    .update_count      (update_count),
    .skid_high_water   (skid_high_water),
    .avg_flags         (avg_flags),
    .taps_flags        (taps_flags),
    .err_clear         (err_clear),
    .drop_clear        (drop_clear),
    .update_clear      (update_clear),
    .skid_max_clear    (skid_max_clear),
    .bank_req          (apb_bank_req),
    .bank_we           (apb_bank_we),
    .bank_addr         (apb_bank_addr),
    .bank_wdata        (apb_bank_wdata),
    .bank_gnt          (apb_bank_gnt),
    .bank_rvalid       (apb_bank_rvalid),
    .bank_rdata        (bank_rdata),
    .state_req         (apb_state_req),
    .state_we          (apb_state_we),
    .state_addr        (apb_state_addr),
    .state_wdata       (apb_state_wdata),
    .state_gnt         (apb_state_gnt),
    .state_rvalid      (apb_state_rvalid),
    .state_rdata       (state_rdata),
    .prior_req         (apb_prior_req),
    .prior_we          (apb_prior_we),
    .prior_addr        (apb_prior_addr),
    .prior_wdata       (apb_prior_wdata),
    .prior_gnt         (apb_prior_gnt),
    .prior_rvalid      (apb_prior_rvalid),
    .prior_rdata       (prior_rdata),
    .ifft_allowed      (ifft_apb_allowed),
    .ifft_req          (ifft_apb_req),
    .ifft_sel          (ifft_apb_sel),
    .ifft_we           (ifft_apb_we),
    .ifft_addr         (ifft_apb_addr),
    .ifft_wdata        (ifft_apb_wdata),
    .ifft_rvalid       (ifft_apb_rvalid),
    .ifft_rdata        (ifft_apb_rdata)
  );

endmodule
