// PRIOR port with fixed priority: compounding engine, then APB
module pet_prior_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       req,
  input  logic [1:0]       we,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][63:0] wdata,
  output logic [1:0]       gnt,
  output logic [1:0]       rvalid,
  output logic             mem_req,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [63:0]      mem_wdata
);

  assign gnt[0] = req[0];
  assign gnt[1] = req[1] & ~req[0];

  assign mem_req = |req;
  assign mem_we = gnt[0] ? we[0] : we[1];
  assign mem_addr = gnt[0] ? addr[0] : addr[1];
  assign mem_wdata = gnt[0] ? wdata[0] : wdata[1];

  // Read valid three cycles after the grant
  logic [1:0] read_stage1;
  logic [1:0] read_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 2'b00;
      read_stage2 <= 2'b00;
      rvalid <= 2'b00;
    end else begin
      read_stage1 <= gnt & ~we;
      read_stage2 <= read_stage1;
      rvalid <= read_stage2;
    end
  end

endmodule
