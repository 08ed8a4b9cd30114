// MMSE weight pipeline. It reads the 32 average words of one terminal from its bank, at most one read every two
// cycles, and splits each word into its two bins, so one bin enters the pipeline per cycle. Each bin goes through
// the squares, the noise add, leading-one normalization, a seed table and one Newton step for the reciprocal, and
// the product conj(H) * R1 is shifted by the gain. Two weights make one IFFT_X word.
module pet_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  start_terminal,
  input  logic [31:0] start_noise,
  input  logic [5:0]  start_gain,
  input  logic        start_slot,
  output logic        busy,
  output logic        done,
  output logic [1:0]  bank_sel,
  output logic        bank_req,
  output logic [7:0]  bank_addr,
  input  logic        bank_gnt,
  input  logic        bank_rvalid,
  input  logic [63:0] bank_rdata,
  output logic        x_req,
  output logic [5:0]  x_addr,
  output logic [63:0] x_wdata
);

  // Seed table, round(2^31 / (32768 + 512 i + 256))
  function automatic logic [15:0] seed(logic [5:0] index);
    case (index)
      6'd0: seed = 16'd65028;
      6'd1: seed = 16'd64035;
      6'd2: seed = 16'd63072;
      6'd3: seed = 16'd62138;
      6'd4: seed = 16'd61231;
      6'd5: seed = 16'd60350;
      6'd6: seed = 16'd59494;
      6'd7: seed = 16'd58662;
      6'd8: seed = 16'd57852;
      6'd9: seed = 16'd57065;
      6'd10: seed = 16'd56299;
      6'd11: seed = 16'd55554;
      6'd12: seed = 16'd54828;
      6'd13: seed = 16'd54120;
      6'd14: seed = 16'd53431;
      6'd15: seed = 16'd52759;
      6'd16: seed = 16'd52103;
      6'd17: seed = 16'd51464;
      6'd18: seed = 16'd50840;
      6'd19: seed = 16'd50231;
      6'd20: seed = 16'd49637;
      6'd21: seed = 16'd49056;
      6'd22: seed = 16'd48489;
      6'd23: seed = 16'd47935;
      6'd24: seed = 16'd47393;
      6'd25: seed = 16'd46864;
      6'd26: seed = 16'd46346;
      6'd27: seed = 16'd45839;
      6'd28: seed = 16'd45344;
      6'd29: seed = 16'd44859;
      6'd30: seed = 16'd44384;
      6'd31: seed = 16'd43919;
      6'd32: seed = 16'd43464;
      6'd33: seed = 16'd43019;
      6'd34: seed = 16'd42582;
      6'd35: seed = 16'd42154;
      6'd36: seed = 16'd41734;
      6'd37: seed = 16'd41323;
      6'd38: seed = 16'd40920;
      6'd39: seed = 16'd40525;
      6'd40: seed = 16'd40137;
      6'd41: seed = 16'd39756;
      6'd42: seed = 16'd39383;
      6'd43: seed = 16'd39017;
      6'd44: seed = 16'd38657;
      6'd45: seed = 16'd38304;
      6'd46: seed = 16'd37958;
      6'd47: seed = 16'd37617;
      6'd48: seed = 16'd37283;
      6'd49: seed = 16'd36954;
      6'd50: seed = 16'd36631;
      6'd51: seed = 16'd36314;
      6'd52: seed = 16'd36003;
      6'd53: seed = 16'd35696;
      6'd54: seed = 16'd35395;
      6'd55: seed = 16'd35099;
      6'd56: seed = 16'd34808;
      6'd57: seed = 16'd34521;
      6'd58: seed = 16'd34239;
      6'd59: seed = 16'd33962;
      6'd60: seed = 16'd33689;
      6'd61: seed = 16'd33421;
      6'd62: seed = 16'd33157;
      6'd63: seed = 16'd32897;
    endcase
  endfunction

  logic datapath_clk;

  pet_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Update control
  logic        read_active;
  logic        odd_pending;
  logic        write_odd;
  logic [4:0]  write_word;
  logic [13:0] valid;
  logic [31:0] noise;
  logic [5:0]  gain;
  logic        slot;
  logic        x_req_next;

  assign x_req_next = valid[13] & write_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bank_req <= 1'b0;
      read_active <= 1'b0;
    end else begin
      done <= x_req_next & (write_word == 5'd31);
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      // One read every two cycles, so a word is split into bins before the next one lands
      if (start) begin
        bank_req <= 1'b1;
        read_active <= 1'b1;
      end else if (bank_req && bank_gnt) begin
        bank_req <= 1'b0;
        if (bank_addr[4:0] == 5'd31) begin
          read_active <= 1'b0;
        end
      end else if (read_active) begin
        bank_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      bank_sel <= start_terminal[1:0];
      bank_addr <= {start_terminal[4:2], 5'd0};
      noise <= start_noise;
      gain <= start_gain;
      slot <= start_slot;
    end else if (bank_req && bank_gnt) begin
      bank_addr[4:0] <= bank_addr[4:0] + 5'd1;
    end
  end

  // Bin split
  logic [31:0] odd_bin;
  logic [15:0] h0_i;
  logic [15:0] h0_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_pending <= 1'b0;
      valid <= '0;
    end else begin
      odd_pending <= bank_rvalid;
      valid <= {valid[12:0], bank_rvalid | odd_pending};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (bank_rvalid) begin
      h0_i <= bank_rdata[31:16];
      h0_q <= bank_rdata[15:0];
      odd_bin <= bank_rdata[63:32];
    end else begin
      h0_i <= odd_bin[31:16];
      h0_q <= odd_bin[15:0];
    end
  end

  // Square partial products
  // Every multiply in this pipeline takes two cycles, partial products of one operand split into bytes, then
  // their sum. A full 16 x 16 multiply does not fit one stage with margin at the slow corner.
  logic signed [24:0] square_low_i;
  logic signed [24:0] square_high_i;
  logic signed [24:0] square_low_q;
  logic signed [24:0] square_high_q;
  logic [15:0] h1_i;
  logic [15:0] h1_q;

  always_ff @(posedge datapath_clk) begin
    square_low_i <= $signed(h0_i) * $signed({1'b0, h0_i[7:0]});
    square_high_i <= $signed(h0_i) * $signed(h0_i[15:8]);
    square_low_q <= $signed(h0_q) * $signed({1'b0, h0_q[7:0]});
    square_high_q <= $signed(h0_q) * $signed(h0_q[15:8]);
    h1_i <= h0_i;
    h1_q <= h0_q;
  end

  // Squares
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [15:0] h2_i;
  logic [15:0] h2_q;

  always_ff @(posedge datapath_clk) begin
    square_i <= 32'(square_low_i) + (32'(square_high_i) <<< 8);
    square_q <= 32'(square_low_q) + (32'(square_high_q) <<< 8);
    h2_i <= h1_i;
    h2_q <= h1_q;
  end

  // Power and noise
  logic [31:0] power;
  logic [32:0] denominator;
  logic [15:0] h3_i;
  logic [15:0] h3_q;
  logic [15:0] h4_i;
  logic [15:0] h4_q;

  always_ff @(posedge datapath_clk) begin
    power <= square_i + square_q;
    h3_i <= h2_i;
    h3_q <= h2_q;
    denominator <= {1'b0, power} + {1'b0, noise};
    h4_i <= h3_i;
    h4_q <= h3_q;
  end

  // Leading-one normalization
  logic [32:0] normal[6];
  logic [5:0]  zeros;

  always_comb begin
    normal[0] = denominator;
    zeros[5] = normal[0][32:1] == '0;
    normal[1] = zeros[5] ? {normal[0][0], 32'd0} : normal[0];
    zeros[4] = normal[1][32:17] == '0;
    normal[2] = zeros[4] ? {normal[1][16:0], 16'd0} : normal[1];
    zeros[3] = normal[2][32:25] == '0;
    normal[3] = zeros[3] ? {normal[2][24:0], 8'd0} : normal[2];
    zeros[2] = normal[3][32:29] == '0;
    normal[4] = zeros[2] ? {normal[3][28:0], 4'd0} : normal[3];
    zeros[1] = normal[4][32:31] == '0;
    normal[5] = zeros[1] ? {normal[4][30:0], 2'd0} : normal[4];
    zeros[0] = !normal[5][32];
  end

  logic [15:0] mantissa5;
  logic [5:0]  leading_zeros;
  logic [15:0] h5_i;
  logic [15:0] h5_q;

  always_ff @(posedge datapath_clk) begin
    mantissa5 <= zeros[0] ? normal[5][31:16] : normal[5][32:17];
    leading_zeros <= zeros;
    h5_i <= h4_i;
    h5_q <= h4_q;
  end

  // Seed and output shift
  // The shift is 16 + p - gain with p = 32 - leading zeros. Shifts past 33 give the same result as 33.
  // A denominator of zero means H = 0, so the product and the weight are zero whatever the shift.
  logic signed [7:0] shift_signed;
  logic [15:0] mantissa6;
  logic [15:0] seed6;
  logic [5:0]  shift6;
  logic        overflow6;
  logic [15:0] h6_i;
  logic [15:0] h6_q;

  assign shift_signed = 8'sd48 - $signed({2'b00, leading_zeros}) - $signed({2'b00, gain});

  always_ff @(posedge datapath_clk) begin
    seed6 <= seed(mantissa5[14:9]);
    mantissa6 <= mantissa5;
    overflow6 <= shift_signed < 0;
    shift6 <= (shift_signed > 8'sd33) ? 6'd33 : shift_signed[5:0];
    h6_i <= h5_i;
    h6_q <= h5_q;
  end

  // Newton step, R1 = R0 (2^17 - M R0 / 2^15) / 2^16
  logic [23:0] seed_low7;
  logic [23:0] seed_high7;
  logic [31:0] seed_product8;
  logic [16:0] step9;
  logic [24:0] step_low10;
  logic [24:0] step_high10;
  logic [31:0] step_product11;
  logic [15:0] seed7;
  logic [15:0] seed8;
  logic [15:0] seed9;
  logic [5:0]  shift7;
  logic [5:0]  shift8;
  logic [5:0]  shift9;
  logic [5:0]  shift10;
  logic [5:0]  shift11;
  logic [5:0]  shift12;
  logic        overflow7;
  logic        overflow8;
  logic        overflow9;
  logic        overflow10;
  logic        overflow11;
  logic        overflow12;
  logic [15:0] h7_i;
  logic [15:0] h7_q;
  logic [15:0] h8_i;
  logic [15:0] h8_q;
  logic [15:0] h9_i;
  logic [15:0] h9_q;
  logic [15:0] h10_i;
  logic [15:0] h10_q;
  logic [15:0] h11_i;
  logic [16:0] h11_q_negated;

  // The Newton result never exceeds 65532 for a normalized mantissa, so R1 needs no clamp and R0 T stays
  // below 2^32
  always_ff @(posedge datapath_clk) begin
    seed_low7 <= mantissa6 * seed6[7:0];
    seed_high7 <= mantissa6 * seed6[15:8];
    seed7 <= seed6;
    seed_product8 <= 32'(seed_low7) + {seed_high7, 8'd0};
    seed8 <= seed7;
    step9 <= 17'd0 - seed_product8[31:15];
    seed9 <= seed8;
    step_low10 <= seed9 * step9[7:0];
    step_high10 <= seed9 * step9[16:8];
    step_product11 <= 32'(step_low10) + {step_high10[23:0], 8'd0};
    shift7 <= shift6;
    shift8 <= shift7;
    shift9 <= shift8;
    shift10 <= shift9;
    shift11 <= shift10;
    shift12 <= shift11;
    overflow7 <= overflow6;
    overflow8 <= overflow7;
    overflow9 <= overflow8;
    overflow10 <= overflow9;
    overflow11 <= overflow10;
    overflow12 <= overflow11;
    h7_i <= h6_i;
    h7_q <= h6_q;
    h8_i <= h7_i;
    h8_q <= h7_q;
    h9_i <= h8_i;
    h9_q <= h8_q;
    h10_i <= h9_i;
    h10_q <= h9_q;
    h11_i <= h10_i;
    h11_q_negated <= 17'sd0 - $signed({h10_q[15], h10_q});
  end

  // Weight partial products, conj(H) times the bytes of R1
  logic [15:0] reciprocal11;
  logic signed [25:0] weight_low12_i;
  logic signed [25:0] weight_high12_i;
  logic signed [25:0] weight_low12_q;
  logic signed [25:0] weight_high12_q;

  assign reciprocal11 = step_product11[31:16];

  always_ff @(posedge datapath_clk) begin
    weight_low12_i <= $signed(h11_i) * $signed({1'b0, reciprocal11[7:0]});
    weight_high12_i <= $signed(h11_i) * $signed({1'b0, reciprocal11[15:8]});
    weight_low12_q <= $signed(h11_q_negated) * $signed({1'b0, reciprocal11[7:0]});
    weight_high12_q <= $signed(h11_q_negated) * $signed({1'b0, reciprocal11[15:8]});
  end

  // Weight products
  logic signed [32:0] product13_i;
  logic signed [32:0] product13_q;
  logic [5:0]  shift13;
  logic        overflow13;

  always_ff @(posedge datapath_clk) begin
    product13_i <= 33'(weight_low12_i) + (33'(weight_high12_i) <<< 8);
    product13_q <= 33'(weight_low12_q) + (33'(weight_high12_q) <<< 8);
    shift13 <= shift12;
    overflow13 <= overflow12;
  end

  // Gain shift and saturation
  function automatic logic [15:0] scale(logic signed [32:0] product, logic [5:0] shift, logic overflow);
    logic signed [32:0] shifted;
    logic saturate;
    shifted = product >>> shift;
    if (overflow) begin
      saturate = product != '0;
    end else begin
      saturate = (shifted[32:15] != '0) && (shifted[32:15] != '1);
    end
    if (saturate) begin
      scale = product[32] ? 16'h8000 : 16'h7fff;
    end else if (overflow) begin
      scale = 16'd0;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

  logic [15:0] weight_i;
  logic [15:0] weight_q;

  assign weight_i = scale(product13_i, shift13, overflow13);
  assign weight_q = scale(product13_q, shift13, overflow13);

  // IFFT_X writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_req <= 1'b0;
      write_odd <= 1'b0;
      write_word <= '0;
    end else begin
      x_req <= x_req_next;
      if (start) begin
        write_odd <= 1'b0;
        write_word <= '0;
      end else if (valid[13]) begin
        write_odd <= !write_odd;
        if (write_odd) begin
          write_word <= write_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (valid[13] && !write_odd) begin
      x_wdata[31:0] <= {weight_i, weight_q};
    end
    if (x_req_next) begin
      x_wdata[63:32] <= {weight_i, weight_q};
      x_addr <= {slot, write_word};
    end
  end

  // Read pacing
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_rvalid && odd_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

endmodule
