// 256x64 single-port SRAM with registered request and read data
module pet_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [1:0]  mask,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [1:0]  mask_q;
  logic [63:0] macro_dout;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
    mask_q <= mask;
  end

  // The macro is disabled during scan shift so that shifting never writes it
  assign macro_enable = req_q & ~scan_en;
  assign macro_write = req_q & we_q;
  assign macro_read = req_q & ~we_q;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(macro_read),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({{32{mask_q[1]}}, {32{mask_q[0]}}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Read data register at the macro pins
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
