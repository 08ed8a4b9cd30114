// APB4 slave and its crossing into the core clock. Each access is handed over by a four-phase request and
// acknowledge with two-flop synchronizers both ways, and the holding registers in both directions carry no reset,
// so a reset of one side can stop or finish an access but never change what the other side samples. Accesses
// that begin while the core is in reset, as seen on the APB side, complete at once with an error. rst_n reaches
// the APB side as data through one synchronizer, so every decision at an edge sees the same value of it.
module pet_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        rst_n,
  input  logic        test_mode,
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
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // APB-side resets, and the core reset as the APB side sees it
  logic apb_rst_n;
  logic core_ready;

  pet_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // No reset, so that the core's state is already known at the first edge after an APB reset
  pet_sync u_core_state_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  // Handshake
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;

  // The acknowledge synchronizer resets to 1, so after an APB reset no request starts before the core has
  // finished whatever it had already taken
  pet_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  pet_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // APB side. An acknowledge is taken only while the core is out of reset as seen here, so an access whose
  // acknowledge has not been taken when the core reset is seen is done again once the core is back.
  logic setup_phase;
  logic refuse;
  logic launch;
  logic [31:0] response_rdata;
  logic        response_error;

  assign setup_phase = apb_psel & ~apb_penable;
  assign refuse = setup_phase & ~core_ready;
  assign launch = apb_psel & ~apb_pready & ~request & ~acknowledge_seen & ~refuse;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      if (request && acknowledge_seen && core_ready) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_rdata;
      end else if (refuse) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (launch) begin
        request <= 1'b1;
      end
    end
  end

  // Request holding registers
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      access_write <= apb_pwrite;
      access_addr <= apb_paddr[11:2];
      access_wdata <= apb_pwdata;
      access_strb <= apb_pstrb;
    end
  end

  // Core side. If the request drops while an access is still running (an APB reset), acknowledge is raised at
  // once and held until the access ends, so the APB side waits for it.
  logic running;

  assign access_start = request_seen & ~acknowledge & ~running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (access_start) begin
        running <= 1'b1;
      end else if (access_done) begin
        running <= 1'b0;
      end

      if (access_done || (running && !request_seen)) begin
        acknowledge <= 1'b1;
      end else if (!running && !request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response holding registers, left alone by an access whose request has gone
  always_ff @(posedge clk) begin
    if (access_done && request_seen) begin
      response_rdata <= access_error ? 32'd0 : access_rdata;
      response_error <= access_error;
    end
  end

  // Holding registers stay put while they can be sampled across
  logic [46:0] request_hold;
  logic [32:0] response_hold;

  assign request_hold = {access_write, access_addr, access_wdata, access_strb};
  assign response_hold = {response_rdata, response_error};

  assert property (@(posedge apb_pclk) disable iff (!apb_rst_n)
    !$past(request || acknowledge_seen) || (request_hold == $past(request_hold)));
  assert property (@(posedge clk) disable iff (!core_rst_n)
    !$past(acknowledge) || (response_hold == $past(response_hold)));

endmodule
