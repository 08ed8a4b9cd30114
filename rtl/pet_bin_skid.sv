// Input skid buffer. Bins are registered at the pins and written into a FIFO that the averager pops whenever its
// bank lets it fold, since the input cannot be stalled. The oldest bin waits in an output register, so that the
// averager's burst checks start from a flip-flop. The bins held after each cycle feed a high-water mark.
module pet_bin_skid #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_axis_bin_tvalid,
  input  logic [31:0] s_axis_bin_tdata,
  input  logic [10:0] s_axis_bin_tuser,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic [10:0] head_user,
  input  logic        pop,
  output logic [3:0]  high_water,
  input  logic        high_water_clear
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // Pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic [10:0] pin_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_bin_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= s_axis_bin_tdata;
    pin_user <= s_axis_bin_tuser;
  end

  // FIFO pointers and fill level
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic [POINTER_WIDTH:0]   fill_next;
  logic                     push;
  logic                     pop_taken;
  logic                     load;
  logic [POINTER_WIDTH+1:0] held_next;

  assign push = pin_valid;
  assign pop_taken = pop & head_valid;
  assign load = (fill != '0) & (~head_valid | pop_taken);
  assign fill_next = fill + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(load);
  assign held_next = (POINTER_WIDTH+2)'(fill_next) + (POINTER_WIDTH+2)'(load | (head_valid & ~pop_taken));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      high_water <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill_next;
      if (high_water_clear) begin
        high_water <= 4'(held_next);
      end else if (4'(held_next) > high_water) begin
        high_water <= 4'(held_next);
      end
    end
  end

  // Storage, clocked only when a bin is written
  logic                     storage_clk;
  logic [DEPTH-1:0][42:0]   storage;

  pet_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_pointer] <= {pin_user, pin_data};
  end

  // Output register
  logic [42:0] read_entry;

  assign read_entry = storage[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load | (head_valid & ~pop_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_user <= read_entry[42:32];
      head_data <= read_entry[31:0];
    end
  end

  // A bin arriving on a full buffer would be lost
  assert property (@(posedge clk) disable iff (!rst_n) !push || load || (fill < (POINTER_WIDTH+1)'(DEPTH)));

endmodule
