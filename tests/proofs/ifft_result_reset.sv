// The IFFT with every input free, started from a reset

module ifft_result_reset_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_slot,
  input  logic        wx_req,
  input  logic [5:0]  wx_addr,
  input  logic [63:0] wx_wdata,
  input  logic        cx_req,
  input  logic [5:0]  cx_addr,
  input  logic        apb_req,
  input  logic        apb_sel,
  input  logic        apb_we,
  input  logic [5:0]  apb_addr,
  input  logic [63:0] apb_wdata,
  input  logic [63:0] x_mem_rdata,
  input  logic [63:0] y_mem_rdata
);

  pet_ifft u_ifft (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .start_slot  (start_slot),
    .busy        (),
    .done        (),
    .cursor      (),
    .wx_req      (wx_req),
    .wx_addr     (wx_addr),
    .wx_wdata    (wx_wdata),
    .cx_req      (cx_req),
    .cx_addr     (cx_addr),
    .cx_rvalid   (),
    .cx_rdata    (),
    .apb_req     (apb_req),
    .apb_sel     (apb_sel),
    .apb_we      (apb_we),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rvalid  (),
    .apb_rdata   (),
    .x_mem_req   (),
    .x_mem_we    (),
    .x_mem_addr  (),
    .x_mem_wdata (),
    .x_mem_rdata (x_mem_rdata),
    .y_mem_req   (),
    .y_mem_we    (),
    .y_mem_addr  (),
    .y_mem_wdata (),
    .y_mem_rdata (y_mem_rdata)
  );

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

endmodule

// result_high without its reset holds its value while the core reset is asserted and loads butterfly_high[4]
// at every other edge. Wherever result_valid is high it equals the RTL's result_high, and every use of
// result_high in pet_ifft is qualified by result_valid, so the lost reset changes no output.
module ifft_result_reset_check (
  input logic clk,
  input logic rst_n,
  input logic butterfly_high_last,
  input logic result_high,
  input logic result_valid
);

  logic lost_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      lost_reset <= butterfly_high_last;
    end
  end

  always_comb begin
`ifdef UNQUALIFIED
    assert (lost_reset == result_high);
`else
    assert (!result_valid || lost_reset == result_high);
`endif
  end

  // The two differ in reset, and result_valid rises with result_high set after one
  logic differed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n && lost_reset != result_high) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    cover (!rst_n && lost_reset != result_high);
    cover (rst_n && differed && result_valid && result_high);
  end

endmodule

bind pet_ifft ifft_result_reset_check u_result_reset_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .butterfly_high_last (butterfly_high[4]),
  .result_high         (result_high),
  .result_valid        (result_valid)
);
