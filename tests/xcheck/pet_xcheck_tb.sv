`timescale 1ns/1ps

// Four-state check that no control output of pet_trainer is unknown once the resets have acted
module pet_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axis_bin_tvalid = 1'b0;
  logic [31:0] s_axis_bin_tdata = '0;
  logic [10:0] s_axis_bin_tuser = '0;
  logic m_axis_coef_tvalid;
  logic m_axis_coef_tready = 1'b1;
  logic [31:0] m_axis_coef_tdata;
  logic [8:0] m_axis_coef_tuser;
  logic m_axis_coef_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pet_trainer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_bin_tvalid  (s_axis_bin_tvalid),
    .s_axis_bin_tdata   (s_axis_bin_tdata),
    .s_axis_bin_tuser   (s_axis_bin_tuser),
    .m_axis_coef_tvalid (m_axis_coef_tvalid),
    .m_axis_coef_tready (m_axis_coef_tready),
    .m_axis_coef_tdata  (m_axis_coef_tdata),
    .m_axis_coef_tuser  (m_axis_coef_tuser),
    .m_axis_coef_tlast  (m_axis_coef_tlast),
    .apb_pclk           (apb_pclk),
    .apb_presetn        (apb_presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #3.57 clk = ~clk;

  initial begin
    #1.003;
    forever #12.5 apb_pclk = ~apb_pclk;
  end

  // Control outputs, checked on every edge of either clock once both resets have been low for 100 ns
  wire [45:0] control = {m_axis_coef_tvalid, m_axis_coef_tlast, m_axis_coef_tuser, apb_pready, apb_pslverr, apb_prdata,
                         scan_out};
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_edges = 0;
  int beats = 0;

  always @(posedge clk or posedge apb_pclk) begin
    if (checking) begin
      checked_edges++;
      if ($isunknown(control)) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("UNKNOWN at %0t: tvalid %b tlast %b tuser %b pready %b pslverr %b prdata %h scan_out %b", $realtime,
                   m_axis_coef_tvalid, m_axis_coef_tlast, m_axis_coef_tuser, apb_pready, apb_pslverr, apb_prdata, scan_out);
      end
    end
  end

  always @(posedge clk)
    if (checking && m_axis_coef_tvalid === 1'b1 && m_axis_coef_tready)
      beats++;

  // APB transfer, inputs on the falling edge
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    for (int cycles = 0; cycles < 64 && apb_pready !== 1'b1; cycles++)
      @(negedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Both resets, every other input driven
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100;
    checking = 1'b1;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);

    // Registers and one memory word through APB
    apb(1'b0, 12'h000, '0);
    apb(1'b0, 12'h004, '0);
    apb(1'b1, 12'h008, 32'h0001_0000);
    apb(1'b0, 12'h00C, '0);
    apb(1'b0, 12'h028, '0);
    apb(1'b1, 12'h030, 32'h0000_0500);
    apb(1'b1, 12'h034, 32'h1234_5678);
    apb(1'b1, 12'h038, 32'h9ABC_DEF0);
    apb(1'b1, 12'h03C, 32'd2);
    apb(1'b1, 12'h03C, 32'd1);
    apb(1'b0, 12'h040, '0);
    apb(1'b0, 12'h044, '0);

    // One burst of 64 bins and its update, with the sink stalling now and then
    for (int bin = 0; bin < 64; bin++) begin
      @(negedge clk);
      s_axis_bin_tvalid = 1'b1;
      s_axis_bin_tuser = {5'd6, 6'(bin)};
      s_axis_bin_tdata = {16'(bin * 97 - 3000), 16'(2000 - bin * 61)};
      @(negedge clk);
      s_axis_bin_tvalid = 1'b0;
    end
    for (int cycles = 0; cycles < 1500 && beats < 16; cycles++) begin
      @(negedge clk);
      m_axis_coef_tready = cycles % 3 != 0;
    end
    m_axis_coef_tready = 1'b1;
    apb(1'b0, 12'h018, '0);
    repeat (50) @(negedge clk);

    if (beats != 16)
      $display("XCHECK FAIL: %0d output beats, expected 16", beats);
    if (unknown_count != 0)
      $display("XCHECK FAIL: a control output was unknown on %0d of %0d clock edges", unknown_count, checked_edges);
    if (beats != 16 || unknown_count != 0)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS: %0d clock edges checked", checked_edges);
    $finish;
  end

endmodule
