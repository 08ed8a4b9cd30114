// The averager behind its reset synchronizer, with the units around it quiet while the core reset is asserted

module averager_reset_proof (
  input  logic             clk,
  input  logic             rst_in_n,
  input  logic             bin_valid,
  input  logic [31:0]      bin_data,
  input  logic [10:0]      bin_user,
  input  logic             cfg_enable,
  input  logic [2:0]       cfg_avg_shift,
  input  logic [2:0]       cfg_blend_shift,
  input  logic [5:0]       cfg_gain,
  input  logic [31:0]      cfg_noise_init,
  input  logic [31:0]      avg_flags,
  input  logic [3:0]       bank_gnt,
  input  logic [3:0]       bank_rvalid,
  input  logic [3:0][63:0] bank_rdata,
  input  logic [3:0]       apb_write,
  input  logic [7:0]       apb_write_addr,
  input  logic             state_gnt,
  input  logic             state_rvalid,
  input  logic [63:0]      state_rdata
);

  logic rst_n;

  pet_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  pet_averager u_averager (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .bin_valid         (bin_valid),
    .bin_data          (bin_data),
    .bin_user          (bin_user),
    .bin_pop           (),
    .cfg_enable        (cfg_enable),
    .cfg_avg_shift     (cfg_avg_shift),
    .cfg_blend_shift   (cfg_blend_shift),
    .cfg_gain          (cfg_gain),
    .cfg_noise_init    (cfg_noise_init),
    .avg_flags         (avg_flags),
    .avg_flag_set      (),
    .avg_flag_terminal (),
    .burst_open        (),
    .burst_opened      (),
    .burst_terminal    (),
    .burst_error       (),
    .busy              (),
    .bank_req          (),
    .bank_we           (),
    .bank_addr         (),
    .bank_wdata        (),
    .bank_gnt          (bank_gnt),
    .bank_rvalid       (bank_rvalid),
    .bank_rdata        (bank_rdata),
    .apb_write         (apb_write),
    .apb_write_addr    (apb_write_addr),
    .state_req         (),
    .state_we          (),
    .state_addr        (),
    .state_wdata       (),
    .state_gnt         (state_gnt),
    .state_rvalid      (state_rvalid),
    .state_rdata       (state_rdata),
    .update_valid      (),
    .update_superseded (),
    .update_terminal   (),
    .update_noise      (),
    .update_gain       (),
    .update_blend      ()
  );

  // Start from a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  // The skid buffer, the bank ports and the STATE port share the core reset
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_in_n);
    end
`ifndef BUSY_RESET
    if (!rst_n) begin
      assume (!bin_valid && bank_gnt == '0 && bank_rvalid == '0 && !state_gnt && !state_rvalid);
    end
`endif
  end

endmodule

// A lost reset on product_odd leaves it at its old value only while the core reset is asserted. There it opens
// the datapath clock gate at most once more, which can load the square and energy stages with stale values
// and nothing else, and those stages are loaded again before the energy sum reads them.
module averager_reset_check (
  input logic       clk,
  input logic       rst_n,
  input logic       datapath_clk,
  input logic       operand_odd,
  input logic       product_odd,
  input logic       opening,
  input logic       folding,
  input logic       completing,
  input logic [3:0] bank_rvalid,
  input logic       state_rvalid,
  input logic       capture_valid,
  input logic       difference_valid,
  input logic       product_even,
  input logic       energy_even,
  input logic       energy_odd,
  input logic [3:0] job_state
);

  // product_odd as the mutant has it
  logic lost_reset = 1'b0;

  always_ff @(posedge clk) begin
    lost_reset <= operand_odd;
  end

  // Stages that an extra tick during reset may have loaded
  logic stale_square;
  logic stale_energy;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_square <= 1'b1;
      stale_energy <= 1'b1;
    end else begin
      stale_square <= 1'b0;
      stale_energy <= stale_square;
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (lost_reset == product_odd);
      assert (!((product_even || product_odd) && stale_square));
      assert (!((energy_even || energy_odd) && stale_energy));
    end else begin
      assert (!opening && !folding && !completing && bank_rvalid == '0 && !state_rvalid && !capture_valid
              && !difference_valid && !energy_even && !energy_odd && job_state == 4'd0);
    end
  end

  // The stale case must be reachable: product_odd high as a reset is asserted, and the energy sum used after it
  logic stale_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n && lost_reset) begin
      stale_reset <= 1'b1;
    end
  end

  always_comb begin
    cover (!rst_n && lost_reset);
    cover (rst_n && energy_odd && stale_reset);
  end

endmodule

bind pet_averager averager_reset_check u_reset_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .datapath_clk     (datapath_clk),
  .operand_odd      (operand_odd),
  .product_odd      (product_odd),
  .opening          (opening),
  .folding          (folding),
  .completing       (completing),
  .bank_rvalid      (bank_rvalid),
  .state_rvalid     (state_rvalid),
  .capture_valid    (capture_valid),
  .difference_valid (difference_valid),
  .product_even     (product_even),
  .energy_even      (energy_even),
  .energy_odd       (energy_odd),
  .job_state        (job_state)
);
