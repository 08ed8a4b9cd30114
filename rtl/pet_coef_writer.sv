// Coefficient stream master. A two-entry register slice between the compounding engine and the m_axis_coef
// port, so that every output comes from a flip-flop and tready only steers the slice's own registers.
module pet_coef_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [31:0] tap_data,
  input  logic [4:0]  tap_terminal,
  input  logic [3:0]  tap_index,
  input  logic        tap_last,
  output logic        busy,
  output logic        last_accepted,
  output logic        m_axis_coef_tvalid,
  input  logic        m_axis_coef_tready,
  output logic [31:0] m_axis_coef_tdata,
  output logic [8:0]  m_axis_coef_tuser,
  output logic        m_axis_coef_tlast
);

  logic        spare_valid;
  logic [41:0] spare_beat;
  logic        tap_taken;
  logic        out_taken;
  logic        load_spare;
  logic        load_out;
  logic [41:0] tap_beat;

  assign tap_beat = {tap_last, tap_terminal, tap_index, tap_data};
  assign tap_ready = ~spare_valid;
  assign tap_taken = tap_valid & ~spare_valid;
  assign out_taken = m_axis_coef_tvalid & m_axis_coef_tready;

  // A tap goes to the output register when it is empty or moving, else to the spare
  assign load_out = out_taken | ~m_axis_coef_tvalid;
  assign load_spare = tap_taken & ~load_out;
  assign busy = m_axis_coef_tvalid | spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_coef_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= out_taken & m_axis_coef_tlast;
      if (load_out) begin
        m_axis_coef_tvalid <= spare_valid | tap_taken;
      end
      if (load_spare) begin
        spare_valid <= 1'b1;
      end else if (load_out) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // Beat registers
  logic data_clk;

  pet_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (tap_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The output beat is reset so that the port is never unknown after reset
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_coef_tlast <= 1'b0;
      m_axis_coef_tuser <= 9'd0;
      m_axis_coef_tdata <= 32'd0;
    end else if (load_out && (spare_valid || tap_taken)) begin
      m_axis_coef_tlast <= spare_valid ? spare_beat[41] : tap_beat[41];
      m_axis_coef_tuser <= spare_valid ? spare_beat[40:32] : tap_beat[40:32];
      m_axis_coef_tdata <= spare_valid ? spare_beat[31:0] : tap_beat[31:0];
    end
  end

  always_ff @(posedge data_clk) begin
    if (load_spare) begin
      spare_beat <= tap_beat;
    end
  end

endmodule
