// Averaging bank port. Round-robin between the averager (0), the weight pipeline (1) and APB (2), starting at the
// pointer, with the weight pipeline yielding to the averager: while the averager requests, the weight pipeline's
// request waits until two accesses of others have gone before it, and then it goes first. Read data comes from the
// wrapper, and each requester gets its own valid three cycles after the grant.
module pet_bank_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      req,
  input  logic [2:0]      we,
  input  logic [2:0][7:0] addr,
  input  logic [2:0][63:0] wdata,
  input  logic [2:0][1:0] mask,
  output logic [2:0]      gnt,
  output logic [2:0]      rvalid,
  output logic            mem_req,
  output logic            mem_we,
  output logic [7:0]      mem_addr,
  output logic [63:0]     mem_wdata,
  output logic [1:0]      mem_mask
);

  localparam int AVERAGER = 0;
  localparam int WEIGHT = 1;
  localparam int APB = 2;

  logic [1:0] next;

  // Grants to others while each requester waits, from the cycle it raises its request
  logic [2:0][1:0] others_granted;

  // The averager folds bins that cannot be stalled, so the weight pipeline, which asks once every two cycles, takes
  // at most one access in four while the averager requests. It waits behind two accesses of others at most, the
  // bound of every requester, and then goes first whatever the pointer.
  logic weight_first;
  logic weight_eligible;

  assign weight_first = req[WEIGHT] & (others_granted[WEIGHT] == 2'd2);
  assign weight_eligible = req[WEIGHT] & (~req[AVERAGER] | weight_first);

  // Search from the pointer
  always_comb begin
    gnt = 3'b000;
    if (weight_first) begin
      gnt = 3'b010;
    end else begin
      case (next)
        2'd1: begin
          if (weight_eligible) begin
            gnt = 3'b010;
          end else if (req[2]) begin
            gnt = 3'b100;
          end else if (req[0]) begin
            gnt = 3'b001;
          end
        end
        2'd2: begin
          if (req[2]) begin
            gnt = 3'b100;
          end else if (req[0]) begin
            gnt = 3'b001;
          end else if (weight_eligible) begin
            gnt = 3'b010;
          end
        end
        default: begin
          if (req[0]) begin
            gnt = 3'b001;
          end else if (weight_eligible) begin
            gnt = 3'b010;
          end else if (req[2]) begin
            gnt = 3'b100;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next <= 2'd0;
    end else begin
      if (gnt[AVERAGER]) begin
        next <= 2'd1;
      end else if (gnt[WEIGHT]) begin
        next <= 2'd2;
      end else if (gnt[APB]) begin
        next <= 2'd0;
      end
    end
  end

  // Memory request
  assign mem_req = |gnt;
  assign mem_we = |(gnt & we);
  assign mem_addr = ({8{gnt[0]}} & addr[0]) | ({8{gnt[1]}} & addr[1]) | ({8{gnt[2]}} & addr[2]);
  assign mem_wdata = ({64{gnt[0]}} & wdata[0]) | ({64{gnt[1]}} & wdata[1]) | ({64{gnt[2]}} & wdata[2]);
  assign mem_mask = ({2{gnt[0]}} & mask[0]) | ({2{gnt[1]}} & mask[1]) | ({2{gnt[2]}} & mask[2]);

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

  // Fairness at the bank: a requester sees at most two grants to others before its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      others_granted <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (!req[i] || gnt[i]) begin
          others_granted[i] <= 2'd0;
        end else if (|gnt && others_granted[i] != 2'd3) begin
          others_granted[i] <= others_granted[i] + 2'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_fairness
    assert property (@(posedge clk) disable iff (!rst_n) !(req[i] && !gnt[i] && (|gnt)) || (others_granted[i] < 2'd2));
  end

  // A requester holds its request until it is granted, and its write data with a write
  logic [2:0]       waiting;
  logic [2:0][74:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 3'b000;
      held <= '0;
    end else begin
      waiting <= req & ~gnt;
      for (int i = 0; i < 3; i++) begin
        held[i] <= {we[i], addr[i], mask[i], wdata[i]};
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_hold
    assert property (@(posedge clk) disable iff (!rst_n)
                     !waiting[i] || (req[i] && {we[i], addr[i]} == held[i][74:66]
                                     && (!we[i] || {mask[i], wdata[i]} == held[i][65:0])));
  end

endmodule
