// Behavioural clock gate for the proofs, in place of the kit cell: a latch open while clk is low, then an AND
module pet_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  always_latch begin
    if (!clk) begin
      open_gate = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_gate;

endmodule
