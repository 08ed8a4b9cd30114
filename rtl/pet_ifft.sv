// 64-point radix-2 decimation-in-frequency IFFT over the two transform buffers. Every stage reads one buffer and writes
// the other, one word per cycle each, and runs 32 butterflies at one per cycle. Except in the last stage the two
// positions of a butterfly sit in different words, so two read words are held until both of their butterflies are
// done and are written back in read order. The last stage also searches for the cursor, and the module gives the
// buffers to the weight pipeline, the compounding engine or the APB bridge while no transform runs.
module pet_ifft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_slot,
  output logic        busy,
  output logic        done,
  output logic [5:0]  cursor,
  input  logic        wx_req,
  input  logic [5:0]  wx_addr,
  input  logic [63:0] wx_wdata,
  input  logic        cx_req,
  input  logic [5:0]  cx_addr,
  output logic        cx_rvalid,
  output logic [63:0] cx_rdata,
  input  logic        apb_req,
  input  logic        apb_sel,
  input  logic        apb_we,
  input  logic [5:0]  apb_addr,
  input  logic [63:0] apb_wdata,
  output logic        apb_rvalid,
  output logic [63:0] apb_rdata,
  output logic        x_mem_req,
  output logic        x_mem_we,
  output logic [5:0]  x_mem_addr,
  output logic [63:0] x_mem_wdata,
  input  logic [63:0] x_mem_rdata,
  output logic        y_mem_req,
  output logic        y_mem_we,
  output logic [5:0]  y_mem_addr,
  output logic [63:0] y_mem_wdata,
  input  logic [63:0] y_mem_rdata
);

  // Q1.14 cosine and sine of 2 pi m / 64
  function automatic logic [30:0] twiddle(logic [4:0] m);
    case (m)
      5'd0: twiddle = {16'sd16384, 15'd0};
      5'd1: twiddle = {16'sd16305, 15'd1606};
      5'd2: twiddle = {16'sd16069, 15'd3196};
      5'd3: twiddle = {16'sd15679, 15'd4756};
      5'd4: twiddle = {16'sd15137, 15'd6270};
      5'd5: twiddle = {16'sd14449, 15'd7723};
      5'd6: twiddle = {16'sd13623, 15'd9102};
      5'd7: twiddle = {16'sd12665, 15'd10394};
      5'd8: twiddle = {16'sd11585, 15'd11585};
      5'd9: twiddle = {16'sd10394, 15'd12665};
      5'd10: twiddle = {16'sd9102, 15'd13623};
      5'd11: twiddle = {16'sd7723, 15'd14449};
      5'd12: twiddle = {16'sd6270, 15'd15137};
      5'd13: twiddle = {16'sd4756, 15'd15679};
      5'd14: twiddle = {16'sd3196, 15'd16069};
      5'd15: twiddle = {16'sd1606, 15'd16305};
      5'd16: twiddle = {16'sd0, 15'd16384};
      5'd17: twiddle = {-16'sd1606, 15'd16305};
      5'd18: twiddle = {-16'sd3196, 15'd16069};
      5'd19: twiddle = {-16'sd4756, 15'd15679};
      5'd20: twiddle = {-16'sd6270, 15'd15137};
      5'd21: twiddle = {-16'sd7723, 15'd14449};
      5'd22: twiddle = {-16'sd9102, 15'd13623};
      5'd23: twiddle = {-16'sd10394, 15'd12665};
      5'd24: twiddle = {-16'sd11585, 15'd11585};
      5'd25: twiddle = {-16'sd12665, 15'd10394};
      5'd26: twiddle = {-16'sd13623, 15'd9102};
      5'd27: twiddle = {-16'sd14449, 15'd7723};
      5'd28: twiddle = {-16'sd15137, 15'd6270};
      5'd29: twiddle = {-16'sd15679, 15'd4756};
      5'd30: twiddle = {-16'sd16069, 15'd3196};
      5'd31: twiddle = {-16'sd16305, 15'd1606};
    endcase
  endfunction

  // Word order of a stage. Before the last stage, reads 2k and 2k + 1 fetch the two words of pair k, which lie
  // 16 >> stage words apart.
  function automatic logic [4:0] word_order(logic [2:0] stage, logic [4:0] count);
    case (stage)
      3'd0: word_order = {count[0], count[4:1]};
      3'd1: word_order = {count[4], count[0], count[3:1]};
      3'd2: word_order = {count[4:3], count[0], count[2:1]};
      3'd3: word_order = {count[4:2], count[0], count[1]};
      default: word_order = count;
    endcase
  endfunction

  logic datapath_clk;

  pet_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Stage sequencing
  logic [2:0]  stage;
  logic        last_stage;
  logic        reading;
  logic [4:0]  read_count;
  logic [4:0]  write_count;
  logic [4:0]  butterfly_count;
  logic        slot;
  logic        read_from_x;
  logic [2:0]  read_valid;
  logic [2:0]  read_second;
  logic [2:0]  read_x;
  logic        load_first;
  logic        select_low;
  logic        select_high;
  logic        select_last;
  logic        write_second;
  logic        write_enable;
  logic        stage_end;
  logic        result_valid;
  logic        result_high;
  logic [4:0]  butterfly_valid;
  logic [4:0]  butterfly_high;
  logic        magnitude_valid;
  logic        magnitude_last;
  logic        pair_valid;
  logic        pair_last;
  logic        butterfly_start;

  assign butterfly_start = select_low | select_high | select_last;
  assign write_enable = last_stage ? result_valid : ((result_valid & result_high) | write_second);
  assign stage_end = write_enable & (write_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      stage <= '0;
      last_stage <= 1'b0;
      read_from_x <= 1'b1;
      reading <= 1'b0;
      read_count <= '0;
      write_count <= '0;
      butterfly_count <= '0;
      read_valid <= '0;
      read_second <= '0;
      read_x <= '0;
      load_first <= 1'b0;
      select_low <= 1'b0;
      select_high <= 1'b0;
      select_last <= 1'b0;
      butterfly_valid <= '0;
      butterfly_high <= '0;
      result_valid <= 1'b0;
      result_high <= 1'b0;
      write_second <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      done <= pair_valid & pair_last;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // Reads, one stage after the other
      if (start) begin
        stage <= '0;
        last_stage <= 1'b0;
        read_from_x <= 1'b1;
        reading <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'd31) begin
          reading <= 1'b0;
        end
      end else if (stage_end && !last_stage) begin
        stage <= stage + 3'd1;
        last_stage <= stage == 3'd4;
        read_from_x <= stage[0];
        reading <= 1'b1;
      end
      read_valid <= {read_valid[1:0], reading};
      read_second <= {read_second[1:0], read_count[0]};
      read_x <= {read_x[1:0], read_from_x};

      // Operand selects, decoded a cycle ahead of their read data
      load_first <= read_valid[1] & !read_second[1] & !last_stage;
      select_low <= read_valid[1] & read_second[1] & !last_stage;
      select_high <= select_low;
      select_last <= read_valid[1] & last_stage;

      // Butterflies
      if (start) begin
        butterfly_count <= '0;
      end else if (butterfly_start) begin
        butterfly_count <= butterfly_count + 5'd1;
      end
      butterfly_valid <= {butterfly_valid[3:0], butterfly_start};
      butterfly_high <= {butterfly_high[3:0], select_high};
      result_valid <= butterfly_valid[4];
      result_high <= butterfly_high[4];

      // Writes, in read order
      write_second <= result_valid & result_high & !last_stage;
      if (start) begin
        write_count <= '0;
      end else if (write_enable) begin
        write_count <= write_count + 5'd1;
      end

      // Cursor search tags
      magnitude_valid <= result_valid & last_stage;
      magnitude_last <= stage_end & last_stage;
      pair_valid <= magnitude_valid;
      pair_last <= magnitude_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      slot <= start_slot;
    end
  end

  // Buffer reads
  logic [5:0]  read_address;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  assign read_address = {slot, word_order(stage, read_count)};
  assign write_address = {slot, word_order(stage, write_count)};
  assign read_data = read_x[2] ? x_mem_rdata : y_mem_rdata;

  // Butterfly operands
  // The operands are registered, and every select ahead of them comes straight from a flip-flop, so the sums and
  // differences start from flip-flops and the stage counter never reaches the read-data mux.
  logic [63:0] first_word;
  logic [31:0] second_high;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge datapath_clk) begin
    if (load_first) begin
      first_word <= read_data;
    end
    second_high <= read_data[63:32];
    operand_a <= ({32{select_last}} & read_data[31:0]) | ({32{select_low}} & first_word[31:0]) | ({32{select_high}} & first_word[63:32]);
    operand_b <= ({32{select_last}} & read_data[63:32]) | ({32{select_low}} & read_data[31:0]) | ({32{select_high}} & second_high);
  end

  // Twiddle index (position mod span) << stage, registered with the operands. Butterfly k works on pair k / 2, on its
  // high half when k is odd.
  logic [4:0] twiddle_index;

  always_ff @(posedge datapath_clk) begin
    case (stage)
      3'd0: twiddle_index <= butterfly_count;
      3'd1: twiddle_index <= {butterfly_count[3:1], butterfly_count[0], 1'b0};
      3'd2: twiddle_index <= {butterfly_count[2:1], butterfly_count[0], 2'd0};
      3'd3: twiddle_index <= {butterfly_count[1], butterfly_count[0], 3'd0};
      3'd4: twiddle_index <= {butterfly_count[0], 4'd0};
      default: twiddle_index <= '0;
    endcase
  end

  // Sum and difference
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] cosine;
  logic [14:0] sine;
  logic [31:0] top0;
  logic [31:0] top1;
  logic [31:0] top2;
  logic [31:0] top3;

  assign sum_i = $signed({operand_a[31], operand_a[31:16]}) + $signed({operand_b[31], operand_b[31:16]});
  assign sum_q = $signed({operand_a[15], operand_a[15:0]}) + $signed({operand_b[15], operand_b[15:0]});

  always_ff @(posedge datapath_clk) begin
    top0 <= {sum_i[16:1], sum_q[16:1]};
    difference_i <= $signed({operand_a[31], operand_a[31:16]}) - $signed({operand_b[31], operand_b[31:16]});
    difference_q <= $signed({operand_a[15], operand_a[15:0]}) - $signed({operand_b[15], operand_b[15:0]});
    {cosine, sine} <= twiddle(twiddle_index);
  end

  // Twiddle partial products
  // Each product takes two cycles, a twiddle times the unsigned low byte and the signed high part of the
  // difference, then their sum. A full 17 x 16 multiply does not fit one stage with margin at the slow corner.
  logic signed [15:0] sine_signed;
  logic signed [24:0] partial_ic_low;
  logic signed [24:0] partial_ic_high;
  logic signed [24:0] partial_qs_low;
  logic signed [24:0] partial_qs_high;
  logic signed [24:0] partial_is_low;
  logic signed [24:0] partial_is_high;
  logic signed [24:0] partial_qc_low;
  logic signed [24:0] partial_qc_high;

  assign sine_signed = $signed({1'b0, sine});

  always_ff @(posedge datapath_clk) begin
    partial_ic_low <= cosine * $signed({1'b0, difference_i[7:0]});
    partial_ic_high <= cosine * $signed(difference_i[16:8]);
    partial_qs_low <= sine_signed * $signed({1'b0, difference_q[7:0]});
    partial_qs_high <= sine_signed * $signed(difference_q[16:8]);
    partial_is_low <= sine_signed * $signed({1'b0, difference_i[7:0]});
    partial_is_high <= sine_signed * $signed(difference_i[16:8]);
    partial_qc_low <= cosine * $signed({1'b0, difference_q[7:0]});
    partial_qc_high <= cosine * $signed(difference_q[16:8]);
    top1 <= top0;
  end

  // Twiddle products
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;

  always_ff @(posedge datapath_clk) begin
    product_ic <= 32'(partial_ic_low) + (32'(partial_ic_high) <<< 8);
    product_qs <= 32'(partial_qs_low) + (32'(partial_qs_high) <<< 8);
    product_is <= 32'(partial_is_low) + (32'(partial_is_high) <<< 8);
    product_qc <= 32'(partial_qc_low) + (32'(partial_qc_high) <<< 8);
    top2 <= top1;
  end

  // Rotation sums
  logic signed [32:0] rotated_i;
  logic signed [32:0] rotated_q;

  always_ff @(posedge datapath_clk) begin
    rotated_i <= 33'(product_ic) - 33'(product_qs);
    rotated_q <= 33'(product_is) + 33'(product_qc);
    top3 <= top2;
  end

  // Scale and saturation
  function automatic logic [15:0] scale(logic signed [32:0] value);
    if (value[32:30] == 3'b000 || value[32:30] == 3'b111) begin
      scale = value[30:15];
    end else begin
      scale = value[32] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic [31:0] result_top;
  logic [31:0] result_bottom;

  always_ff @(posedge datapath_clk) begin
    result_top <= top3;
    result_bottom <= {scale(rotated_i), scale(rotated_q)};
  end

  // Word assembly
  logic [31:0] low_top;
  logic [31:0] low_bottom;
  logic [31:0] high_bottom;

  always_ff @(posedge datapath_clk) begin
    if (result_valid && !result_high) begin
      low_top <= result_top;
      low_bottom <= result_bottom;
    end
    high_bottom <= result_bottom;
  end

  always_comb begin
    if (last_stage) begin
      write_data = {result_bottom, result_top};
    end else if (write_second) begin
      write_data = {high_bottom, low_bottom};
    end else begin
      write_data = {result_top, low_top};
    end
  end

  // Cursor search, smallest tap index of the largest |I| + |Q|
  // Word w of the last stage holds taps n and n + 32, with n the 5-bit reversal of w, and the lower one wins a tie.
  function automatic logic [16:0] magnitude(logic [31:0] sample);
    logic [15:0] magnitude_i;
    logic [15:0] magnitude_q;
    magnitude_i = sample[31] ? 16'd0 - sample[31:16] : sample[31:16];
    magnitude_q = sample[15] ? 16'd0 - sample[15:0] : sample[15:0];
    magnitude = {1'b0, magnitude_i} + {1'b0, magnitude_q};
  endfunction

  logic [16:0] magnitude_low;
  logic [16:0] magnitude_high;
  logic [4:0]  magnitude_tap;
  logic [16:0] pair_magnitude;
  logic [5:0]  pair_tap;
  logic [16:0] best_magnitude;

  always_ff @(posedge datapath_clk) begin
    magnitude_low <= magnitude(result_top);
    magnitude_high <= magnitude(result_bottom);
    magnitude_tap <= {write_count[0], write_count[1], write_count[2], write_count[3], write_count[4]};
    if (magnitude_high > magnitude_low) begin
      pair_magnitude <= magnitude_high;
      pair_tap <= {1'b1, magnitude_tap};
    end else begin
      pair_magnitude <= magnitude_low;
      pair_tap <= {1'b0, magnitude_tap};
    end
    if (start) begin
      best_magnitude <= '0;
      cursor <= 6'd63;
    end else if (pair_valid && ((pair_magnitude > best_magnitude) || (pair_magnitude == best_magnitude && pair_tap < cursor))) begin
      best_magnitude <= pair_magnitude;
      cursor <= pair_tap;
    end
  end

  // Buffer ports
  logic        apb_x;
  logic        apb_y;
  logic        transform_x;
  logic        transform_y;
  logic        transform_x_write;
  logic        transform_y_write;
  logic [2:0]  cx_pipe;
  logic [2:0]  apb_pipe;
  logic [2:0]  apb_sel_pipe;

  assign apb_x = apb_req & !apb_sel;
  assign apb_y = apb_req & apb_sel;
  assign transform_x_write = !read_from_x & write_enable;
  assign transform_y_write = read_from_x & write_enable;
  assign transform_x = (read_from_x & reading) | transform_x_write;
  assign transform_y = (!read_from_x & reading) | transform_y_write;

  always_comb begin
    x_mem_req = wx_req | cx_req | apb_x | transform_x;
    x_mem_we = wx_req | (apb_x & apb_we) | transform_x_write;
    x_mem_addr = ({6{wx_req}} & wx_addr) | ({6{cx_req}} & cx_addr) | ({6{apb_x}} & apb_addr) | ({6{transform_x}} & (transform_x_write ? write_address : read_address));
    x_mem_wdata = ({64{wx_req}} & wx_wdata) | ({64{apb_x}} & apb_wdata) | ({64{transform_x_write}} & write_data);
    y_mem_req = apb_y | transform_y;
    y_mem_we = (apb_y & apb_we) | transform_y_write;
    y_mem_addr = ({6{apb_y}} & apb_addr) | ({6{transform_y}} & (transform_y_write ? write_address : read_address));
    y_mem_wdata = ({64{apb_y}} & apb_wdata) | ({64{transform_y_write}} & write_data);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_pipe <= '0;
      apb_pipe <= '0;
      apb_sel_pipe <= '0;
    end else begin
      cx_pipe <= {cx_pipe[1:0], cx_req};
      apb_pipe <= {apb_pipe[1:0], apb_req & !apb_we};
      apb_sel_pipe <= {apb_sel_pipe[1:0], apb_sel};
    end
  end

  assign cx_rvalid = cx_pipe[2];
  assign cx_rdata = x_mem_rdata;
  assign apb_rvalid = apb_pipe[2];
  assign apb_rdata = apb_sel_pipe[2] ? y_mem_rdata : x_mem_rdata;

  // One owner per buffer
  logic [3:0] x_owners;

  assign x_owners = {wx_req, cx_req, apb_x, transform_x};

  assert property (@(posedge clk) disable iff (!rst_n) (x_owners & (x_owners - 4'd1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(apb_y && transform_y));

endmodule
