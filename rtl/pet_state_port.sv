// STATE port with fixed priority: averager, compounding engine, APB
module pet_state_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       req,
  input  logic [2:0]       we,
  input  logic [2:0][5:0]  addr,
  input  logic [2:0][63:0] wdata,
  output logic [2:0]       gnt,
  output logic [2:0]       rvalid,
  output logic             mem_req,
  output logic             mem_we,
  output logic [5:0]       mem_addr,
  output logic [63:0]      mem_wdata
);

  assign gnt[0] = req[0];
  assign gnt[1] = req[1] & ~req[0];
  assign gnt[2] = req[2] & ~req[1] & ~req[0];

  assign mem_req = |req;
  assign mem_we = |(gnt & we);
  assign mem_addr = ({6{gnt[0]}} & addr[0]) | ({6{gnt[1]}} & addr[1]) | ({6{gnt[2]}} & addr[2]);
  assign mem_wdata = ({64{gnt[0]}} & wdata[0]) | ({64{gnt[1]}} & wdata[1]) | ({64{gnt[2]}} & wdata[2]);

  // Read valid three cycles after the grant
  logic [2:0] read_stage1;
  logic [2:0] read_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 3'b000;
      read_stage2 <= 3'b000;
      rvalid <= 3'b000;
    end else begin
      read_stage1 <= gnt & ~we;
      read_stage2 <= read_stage1;
      rvalid <= read_stage2;
    end
  end

endmodule
