// APB register file in the core clock. A register access completes the cycle after it starts. A memory command
// requests the selected memory's port with the word in MEM_ADDR and completes when the write is granted or the
// read data has landed in MEM_RDATA. The IFFT buffers are reached only while the sequencer lets them go.
module pet_apb_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [11:2]      access_addr,
  input  logic [31:0]      access_wdata,
  input  logic [3:0]       access_strb,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_error,
  output logic             cfg_enable,
  output logic [2:0]       cfg_avg_shift,
  output logic [2:0]       cfg_blend_shift,
  output logic [5:0]       cfg_gain,
  output logic [31:0]      cfg_noise_init,
  input  logic [4:0]       status,
  input  logic [15:0]      err_count,
  input  logic [15:0]      drop_count,
  input  logic [31:0]      update_count,
  input  logic [3:0]       skid_high_water,
  input  logic [31:0]      avg_flags,
  input  logic [31:0]      taps_flags,
  output logic             err_clear,
  output logic             drop_clear,
  output logic             update_clear,
  output logic             skid_max_clear,
  output logic [3:0]       bank_req,
  output logic             bank_we,
  output logic [7:0]       bank_addr,
  output logic [63:0]      bank_wdata,
  input  logic [3:0]       bank_gnt,
  input  logic [3:0]       bank_rvalid,
  input  logic [3:0][63:0] bank_rdata,
  output logic             state_req,
  output logic             state_we,
  output logic [5:0]       state_addr,
  output logic [63:0]      state_wdata,
  input  logic             state_gnt,
  input  logic             state_rvalid,
  input  logic [63:0]      state_rdata,
  output logic             prior_req,
  output logic             prior_we,
  output logic [7:0]       prior_addr,
  output logic [63:0]      prior_wdata,
  input  logic             prior_gnt,
  input  logic             prior_rvalid,
  input  logic [63:0]      prior_rdata,
  input  logic             ifft_allowed,
  output logic             ifft_req,
  output logic             ifft_sel,
  output logic             ifft_we,
  output logic [5:0]       ifft_addr,
  output logic [63:0]      ifft_wdata,
  input  logic             ifft_rvalid,
  input  logic [63:0]      ifft_rdata
);

  // Word offsets
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] NOISE_INIT = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] ERR_COUNT = 10'h004;
  localparam logic [9:0] DROP_COUNT = 10'h005;
  localparam logic [9:0] UPDATE_COUNT = 10'h006;
  localparam logic [9:0] SKID_MAX = 10'h007;
  localparam logic [9:0] AVG_FLAGS = 10'h008;
  localparam logic [9:0] TAPS_FLAGS = 10'h009;
  localparam logic [9:0] MEM_ADDR = 10'h00c;
  localparam logic [9:0] MEM_WDATA_LO = 10'h00d;
  localparam logic [9:0] MEM_WDATA_HI = 10'h00e;
  localparam logic [9:0] MEM_CMD = 10'h00f;
  localparam logic [9:0] MEM_RDATA_LO = 10'h010;
  localparam logic [9:0] MEM_RDATA_HI = 10'h011;

  localparam logic [31:0] ID_VALUE = 32'h5045_5401;
  localparam logic [31:0] CTRL_FIELDS = 32'h003f_0771;
  localparam logic [31:0] CTRL_RESET = 32'h001c_0231;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_RESPOND,
    ENGINE_ISSUE,
    ENGINE_DATA
  } engine_state_t;

  engine_state_t engine_state;

  logic [31:0] ctrl;
  logic [31:0] noise_init;
  logic [10:0] mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  assign cfg_enable = ctrl[0];
  assign cfg_avg_shift = ctrl[6:4];
  assign cfg_blend_shift = ctrl[10:8];
  assign cfg_gain = ctrl[21:16];
  assign cfg_noise_init = noise_init;

  // Decode
  logic [31:0] byte_mask;
  logic [31:0] written_value;
  logic        mapped;
  logic [31:0] read_value;
  logic [4:0]  status_q;
  logic        command_read;
  logic        command_write;
  logic [2:0]  target;
  logic        target_bank;
  logic        target_ifft;
  logic        word_too_high;
  logic        command_refused;

  assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};
  assign written_value = access_wdata & byte_mask;
  assign mapped = (access_addr <= TAPS_FLAGS) | ((access_addr >= MEM_ADDR) & (access_addr <= MEM_RDATA_HI));

  always_comb begin
    case (access_addr)
      ID: read_value = ID_VALUE;
      CTRL: read_value = ctrl;
      NOISE_INIT: read_value = noise_init;
      STATUS: read_value = 32'(status_q);
      ERR_COUNT: read_value = 32'(err_count);
      DROP_COUNT: read_value = 32'(drop_count);
      UPDATE_COUNT: read_value = update_count;
      SKID_MAX: read_value = 32'(skid_high_water);
      AVG_FLAGS: read_value = avg_flags;
      TAPS_FLAGS: read_value = taps_flags;
      MEM_ADDR: read_value = 32'(mem_addr);
      MEM_WDATA_LO: read_value = mem_wdata[31:0];
      MEM_WDATA_HI: read_value = mem_wdata[63:32];
      MEM_RDATA_LO: read_value = mem_rdata[31:0];
      MEM_RDATA_HI: read_value = mem_rdata[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // STATUS is taken from the units a cycle before it is read, so that no unit's state logic reaches access_rdata in
  // the cycle of the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 5'd0;
    end else begin
      status_q <= status;
    end
  end

  // Memory command checks, on PWDATA whole whatever PSTRB
  assign command_read = (access_wdata == 32'd1);
  assign command_write = (access_wdata == 32'd2);
  assign target = mem_addr[10:8];
  assign target_bank = ~target[2];
  assign target_ifft = target[2] & target[1];
  assign word_too_high = (target == 3'd5 || target_ifft) && (mem_addr[7:6] != 2'b00);
  assign command_refused = !(command_read || command_write) || word_too_high;

  // Access sequencing
  logic start_command;
  logic command_is_write;
  logic issue_gnt;
  logic issue_refused;
  logic read_landed;
  logic [63:0] read_word;

  assign start_command = access_start & access_write & (access_addr == MEM_CMD) & ~command_refused;
  assign issue_refused = target_ifft & ~ifft_allowed;

  always_comb begin
    if (target_bank) begin
      issue_gnt = bank_gnt[target[1:0]];
      read_landed = bank_rvalid[target[1:0]];
      read_word = bank_rdata[target[1:0]];
    end else if (target == 3'd4) begin
      issue_gnt = prior_gnt;
      read_landed = prior_rvalid;
      read_word = prior_rdata;
    end else if (target == 3'd5) begin
      issue_gnt = state_gnt;
      read_landed = state_rvalid;
      read_word = state_rdata;
    end else begin
      issue_gnt = ifft_allowed;
      read_landed = ifft_rvalid;
      read_word = ifft_rdata;
    end
  end

  // Memory requests, held from the engine's registers until granted
  logic issuing;

  assign issuing = (engine_state == ENGINE_ISSUE);

  always_comb begin
    bank_req = 4'b0000;
    bank_req[target[1:0]] = issuing & target_bank;
  end

  assign bank_we = command_is_write;
  assign bank_addr = mem_addr[7:0];
  assign bank_wdata = mem_wdata;
  assign prior_req = issuing & (target == 3'd4);
  assign prior_we = command_is_write;
  assign prior_addr = mem_addr[7:0];
  assign prior_wdata = mem_wdata;
  assign state_req = issuing & (target == 3'd5);
  assign state_we = command_is_write;
  assign state_addr = mem_addr[5:0];
  assign state_wdata = mem_wdata;
  assign ifft_req = issuing & target_ifft & ifft_allowed;
  assign ifft_sel = target[0];
  assign ifft_we = command_is_write;
  assign ifft_addr = mem_addr[5:0];
  assign ifft_wdata = mem_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      command_is_write <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
      access_error <= 1'b0;
      ctrl <= CTRL_RESET;
      noise_init <= 32'h0010_0000;
      mem_addr <= 11'd0;
      mem_wdata <= 64'd0;
      mem_rdata <= 64'd0;
      err_clear <= 1'b0;
      drop_clear <= 1'b0;
      update_clear <= 1'b0;
      skid_max_clear <= 1'b0;
    end else begin
      access_done <= 1'b0;
      err_clear <= 1'b0;
      drop_clear <= 1'b0;
      update_clear <= 1'b0;
      skid_max_clear <= 1'b0;

      case (engine_state)
        ENGINE_IDLE: begin
          // A command's response data is cleared as it starts, so that no grant reaches access_rdata
          if (start_command) begin
            engine_state <= ENGINE_ISSUE;
            command_is_write <= command_write;
            access_rdata <= 32'd0;
          end else if (access_start) begin
            engine_state <= ENGINE_RESPOND;
            access_done <= 1'b1;
            access_rdata <= access_write ? 32'd0 : read_value;
            access_error <= ~mapped | (access_write & (access_addr == MEM_CMD) & command_refused);
            if (access_write) begin
              case (access_addr)
                CTRL: ctrl <= ((ctrl & ~byte_mask) | written_value) & CTRL_FIELDS;
                NOISE_INIT: noise_init <= (noise_init & ~byte_mask) | written_value;
                ERR_COUNT: err_clear <= 1'b1;
                DROP_COUNT: drop_clear <= 1'b1;
                UPDATE_COUNT: update_clear <= 1'b1;
                SKID_MAX: skid_max_clear <= 1'b1;
                MEM_ADDR: mem_addr <= (mem_addr & ~byte_mask[10:0]) | written_value[10:0];
                MEM_WDATA_LO: mem_wdata[31:0] <= (mem_wdata[31:0] & ~byte_mask) | written_value;
                MEM_WDATA_HI: mem_wdata[63:32] <= (mem_wdata[63:32] & ~byte_mask) | written_value;
                default: begin
                end
              endcase
            end
          end
        end
        ENGINE_ISSUE: begin
          if (issue_refused) begin
            engine_state <= ENGINE_RESPOND;
            access_done <= 1'b1;
            access_error <= 1'b1;
          end else if (issue_gnt) begin
            if (command_is_write) begin
              engine_state <= ENGINE_RESPOND;
              access_done <= 1'b1;
              access_error <= 1'b0;
            end else begin
              engine_state <= ENGINE_DATA;
            end
          end
        end
        ENGINE_DATA: begin
          if (read_landed) begin
            engine_state <= ENGINE_RESPOND;
            mem_rdata <= read_word;
            access_done <= 1'b1;
            access_error <= 1'b0;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Own wait at a bank port: at most two cycles
  logic [1:0] wait_cycles;
  logic       bank_waiting;

  assign bank_waiting = issuing & target_bank & ~issue_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= 2'd0;
    end else if (bank_waiting) begin
      wait_cycles <= (wait_cycles == 2'd3) ? 2'd3 : wait_cycles + 2'd1;
    end else begin
      wait_cycles <= 2'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !bank_waiting || (wait_cycles < 2'd2));

endmodule
