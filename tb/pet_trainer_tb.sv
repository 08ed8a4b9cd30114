`timescale 1ns/1ps

// Self-checking top-level testbench of pet_trainer
module pet_trainer_tb;

  // Register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_NOISE_INIT   = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_ERR_COUNT    = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h014;
  localparam logic [11:0] REG_UPDATE_COUNT = 12'h018;
  localparam logic [11:0] REG_SKID_MAX     = 12'h01C;
  localparam logic [11:0] REG_AVG_FLAGS    = 12'h020;
  localparam logic [11:0] REG_TAPS_FLAGS   = 12'h024;
  localparam logic [11:0] REG_MEM_ADDR     = 12'h030;
  localparam logic [11:0] REG_MEM_WDATA_LO = 12'h034;
  localparam logic [11:0] REG_MEM_WDATA_HI = 12'h038;
  localparam logic [11:0] REG_MEM_CMD      = 12'h03C;
  localparam logic [11:0] REG_MEM_RDATA_LO = 12'h040;
  localparam logic [11:0] REG_MEM_RDATA_HI = 12'h044;

  // Reset values and writable bits
  localparam logic [31:0] ID_VALUE         = 32'h5045_5401;
  localparam logic [31:0] CTRL_RESET       = 32'h001C_0231;
  localparam logic [31:0] NOISE_INIT_RESET = 32'h0010_0000;
  localparam logic [31:0] CTRL_MASK        = 32'h003F_0771;
  localparam logic [31:0] MEM_ADDR_MASK    = 32'h0000_07FF;

  // Memories behind MEM_CMD
  localparam int MEM_PRIOR  = 4;
  localparam int MEM_STATE  = 5;
  localparam int MEM_IFFT_X = 6;
  localparam int MEM_IFFT_Y = 7;

  // Limits
  // Skid capacity (FIFO and output register, the range of SKID_MAX) and worst backlog, from the specification,
  // section Bank bandwidth and skid depth
  localparam int SKID_LIMIT     = 9;
  localparam int BACKLOG_LIMIT  = 4;
  localparam int LATENCY_LIMIT  = 720;
  localparam int INTERVAL_LIMIT = 400;
  // As-built latency and the allowance for weight reads at a shared bank, from the specification, sections
  // Latency and throughput and Arbitration
  localparam int LATENCY_AS_BUILT  = 545;
  localparam int WEIGHT_WAIT_EXTRA = 64;
  // Gap allowance of a burst from the input contract
  localparam int CONTRACT_GAP     = 10;
  // PREADY bound from the interface specification, section APB interface
  localparam int APB_WAIT_LIMIT = 16;
  // Accesses of others that a bank port lets go ahead of a waiting requester, from the specification, section
  // Arbitration. The interface specification, section Read wait at an averaging bank, turns it into PREADY wait cycles.
  localparam int BANK_OTHERS_LIMIT = 2;
  localparam int MAX_RECORDS    = 65536;
  localparam int MAX_BEATS      = 4096;
  localparam int MAX_UPDATES    = MAX_BEATS / 16;

  // Sink behaviour
  localparam int SINK_READY   = 0;
  localparam int SINK_STALLED = 1;
  localparam int SINK_RANDOM  = 2;
  localparam int SINK_PATTERN = 3;

  // Checks made on an APB response
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OK    = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_ERROR = 3;

  typedef struct {
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int waits;
    realtime setup_time;
    realtime done_time;
  } apb_result_t;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n;
  logic s_axis_bin_tvalid = 1'b0;
  logic [31:0] s_axis_bin_tdata = '0;
  logic [10:0] s_axis_bin_tuser = '0;
  logic m_axis_coef_tvalid;
  logic m_axis_coef_tready = 1'b1;
  logic [31:0] m_axis_coef_tdata;
  logic [8:0] m_axis_coef_tuser;
  logic m_axis_coef_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn;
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

  // Clocks
  real clk_period_ns = 7.14;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // apb_pclk starts 1.003 ns late so that none of its edges meets an edge of the 7.14 ns clk.
  real APB_PERIOD_NS = 25.0;

  initial begin
    void'($value$plusargs("apb_period_ns=%f", APB_PERIOD_NS));
    #1.003;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // Run state
  string test_name = "";
  int error_count = 0;
  string first_error = "";
  longint cycle = 0;
  longint watchdog_cycles = 150000;
  bit core_checks_on = 1'b0;
  bit apb_checks_on = 1'b0;

  int error_print_limit = 40;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= error_print_limit)
      $display("ERROR at %t: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("Test %s failed with %0d errors, the first: %s", test_name, error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, cycle));
      finish_run();
    end
  end

  function automatic string direction(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string reg_name(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:           return "ID";
      REG_CTRL:         return "CTRL";
      REG_NOISE_INIT:   return "NOISE_INIT";
      REG_STATUS:       return "STATUS";
      REG_ERR_COUNT:    return "ERR_COUNT";
      REG_DROP_COUNT:   return "DROP_COUNT";
      REG_UPDATE_COUNT: return "UPDATE_COUNT";
      REG_SKID_MAX:     return "SKID_MAX";
      REG_AVG_FLAGS:    return "AVG_FLAGS";
      REG_TAPS_FLAGS:   return "TAPS_FLAGS";
      REG_MEM_ADDR:     return "MEM_ADDR";
      REG_MEM_WDATA_LO: return "MEM_WDATA_LO";
      REG_MEM_WDATA_HI: return "MEM_WDATA_HI";
      REG_MEM_CMD:      return "MEM_CMD";
      REG_MEM_RDATA_LO: return "MEM_RDATA_LO";
      REG_MEM_RDATA_HI: return "MEM_RDATA_HI";
      default:          return $sformatf("offset %03h", addr);
    endcase
  endfunction

  // Coefficient stream monitor

  logic [41:0] rx_beat [0:MAX_BEATS-1];
  int rx_count = 0;
  int rx_updates = 0;
  int rx_in_update = 0;
  int rx_update_terminal [0:MAX_UPDATES-1];
  longint rx_update_cycle [0:MAX_UPDATES-1];
  int rx_update_match [0:MAX_UPDATES-1];
  int rx_updates_of [0:31];
  int rx_last_update_of [0:31];
  int match_pointer = 0;
  int mismatch_count = 0;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  bit prev_in_reset = 1'b1;
  logic [41:0] prev_beat = '0;
  logic [9:0] held_user_last = '0;

  // Case under test
  logic [63:0] stim_mem [0:MAX_RECORDS-1];
  logic [63:0] exp_mem [0:MAX_BEATS];
  logic [63:0] meta_mem [0:7];
  logic [63:0] avg_mem [0:1023];
  longint record_cycle [0:MAX_RECORDS-1];
  string case_name = "";
  bit case_active = 1'b0;
  bit case_exact = 1'b1;
  bit case_has_averages = 1'b0;
  int stim_count = 0;
  int exp_beats = 0;
  int exp_updates = 0;
  logic [31:0] meta_err = '0;
  logic [31:0] meta_drop = '0;
  logic [31:0] meta_update = '0;
  bit meta_contract = 1'b0;
  bit stim_done = 1'b1;
  int stim_played = 0;
  int current_terminal = 0;

  // Bursts as the stimulus makes them
  int burst_count = 0;
  int burst_terminal [0:MAX_UPDATES-1];
  int burst_last_record [0:MAX_UPDATES-1];
  logic [31:0] burst_noise_init [0:MAX_UPDATES-1];
  int bursts_of [0:31];
  int tracked_errors = 0;
  bit open_at_end = 1'b0;
  logic [31:0] final_ctrl = CTRL_RESET;
  logic [31:0] final_noise_init = NOISE_INIT_RESET;
  logic [31:0] ctrl_shadow = CTRL_RESET;
  logic [31:0] noise_shadow = NOISE_INIT_RESET;

  function automatic logic [63:0] expected_word(input int update, input int word);
    return {exp_mem[update * 16 + 2 * word + 1][31:0], exp_mem[update * 16 + 2 * word][31:0]};
  endfunction

  function automatic logic [63:0] received_word(input int update, input int word);
    return {rx_beat[update * 16 + 2 * word + 1][31:0], rx_beat[update * 16 + 2 * word][31:0]};
  endfunction

  // Index of the nth expected update of a terminal, or -1
  function automatic int expected_update_of(input int terminal, input int nth);
    int seen = 0;
    for (int update = 0; update < exp_updates; update++) begin
      if (exp_mem[update * 16][40:36] == terminal) begin
        if (seen == nth)
          return update;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic void show_beat_mismatch(input int beat, input logic [41:0] expected, input logic [41:0] got);
    $display("MISMATCH case %s beat %0d (update %0d): expected tlast %0d tuser %03h tdata %08h, got tlast %0d tuser %03h tdata %08h",
             case_name, beat, beat / 16, expected[41], expected[40:32], expected[31:0], got[41], got[40:32], got[31:0]);
  endfunction

  function automatic int match_update(input int first);
    bit same;
    int candidate;
    for (int update = match_pointer; update < exp_updates; update++) begin
      same = 1'b1;
      for (int tap = 0; tap < 16; tap++)
        if (rx_beat[first + tap] !== exp_mem[update * 16 + tap][41:0])
          same = 1'b0;
      if (same) begin
        match_pointer = update + 1;
        return update;
      end
    end

    // No later expected update matches: show the nearest one of the same terminal
    mismatch_count++;
    candidate = -1;
    for (int update = match_pointer; update < exp_updates && candidate < 0; update++)
      if (exp_mem[update * 16][40:36] == rx_beat[first][40:36])
        candidate = update;
    fail($sformatf("case %s: received update %0d (terminal %0d) matches no remaining expected update",
                   case_name, first / 16, rx_beat[first][40:36]));
    if (candidate >= 0 && mismatch_count <= 4)
      for (int tap = 0, shown = 0; tap < 16 && shown < 4; tap++)
        if (rx_beat[first + tap] !== exp_mem[candidate * 16 + tap][41:0]) begin
          show_beat_mismatch(candidate * 16 + tap, exp_mem[candidate * 16 + tap][41:0], rx_beat[first + tap]);
          shown++;
        end
    return -1;
  endfunction

  function automatic void take_beat(input logic [41:0] beat);
    int terminal;
    int tap;
    terminal = beat[40:36];
    tap = beat[35:32];
    if (rx_count >= MAX_BEATS) begin
      fail("more output beats than the bench can hold");
      return;
    end

    // Update framing
    if (tap != rx_in_update)
      fail($sformatf("output beat %0d: tap index %0d, expected %0d", rx_count, tap, rx_in_update));
    if (beat[41] != (rx_in_update == 15))
      fail($sformatf("output beat %0d: tlast %0d on tap %0d", rx_count, beat[41], rx_in_update));
    if (rx_in_update > 0 && terminal != rx_beat[rx_count - 1][40:36])
      fail($sformatf("output beat %0d: terminal changed inside an update", rx_count));

    // Bit-exact comparison
    if (case_active && case_exact) begin
      if (rx_count >= exp_beats) begin
        mismatch_count++;
        fail($sformatf("case %s: extra output beat %0d (tuser %03h tdata %08h)", case_name, rx_count, beat[40:32], beat[31:0]));
      end else if (beat !== exp_mem[rx_count][41:0]) begin
        mismatch_count++;
        if (mismatch_count == 1)
          fail($sformatf("case %s: output beat %0d differs from the model", case_name, rx_count));
        if (mismatch_count <= 8)
          show_beat_mismatch(rx_count, exp_mem[rx_count][41:0], beat);
      end
    end
    rx_beat[rx_count] = beat;
    rx_count++;
    rx_in_update++;

    // Update complete
    if (rx_in_update == 16) begin
      rx_in_update = 0;
      if (rx_updates < MAX_UPDATES) begin
        rx_update_terminal[rx_updates] = terminal;
        rx_update_cycle[rx_updates] = cycle;
        rx_update_match[rx_updates] = rx_updates;
        if (case_active && !case_exact)
          rx_update_match[rx_updates] = match_update(rx_count - 16);
        rx_updates_of[terminal]++;
        rx_last_update_of[terminal] = rx_updates;
        rx_updates++;
      end
    end
  endfunction

  function automatic void clear_receiver();
    rx_count = 0;
    rx_updates = 0;
    rx_in_update = 0;
    match_pointer = 0;
    mismatch_count = 0;
    for (int terminal = 0; terminal < 32; terminal++) begin
      rx_updates_of[terminal] = 0;
      rx_last_update_of[terminal] = -1;
    end
  endfunction

  always @(posedge clk) begin
    logic [41:0] beat;
    cycle = cycle + 1;
    beat = {m_axis_coef_tlast, m_axis_coef_tuser, m_axis_coef_tdata};
    if (core_checks_on) begin
      if (!rst_n) begin
        if (m_axis_coef_tvalid || m_axis_coef_tuser != '0 || m_axis_coef_tlast)
          fail($sformatf("m_axis_coef tvalid %0d, tuser %03h, tlast %0d while rst_n is low", m_axis_coef_tvalid,
                         m_axis_coef_tuser, m_axis_coef_tlast));
        rx_in_update = 0;
        held_user_last = '0;
      end else begin
        if (!prev_in_reset && prev_valid && !prev_ready) begin
          if (!m_axis_coef_tvalid)
            fail("m_axis_coef_tvalid fell before tready");
          else if (beat !== prev_beat)
            fail("m_axis_coef payload changed while waiting for tready");
        end
        if (!m_axis_coef_tvalid && {m_axis_coef_tlast, m_axis_coef_tuser} !== held_user_last)
          fail($sformatf("m_axis_coef tuser %03h and tlast %0d changed while tvalid was low", m_axis_coef_tuser,
                         m_axis_coef_tlast));
        if (m_axis_coef_tvalid && m_axis_coef_tready) begin
          take_beat(beat);
          held_user_last = beat[41:32];
        end
      end
    end
    prev_valid = m_axis_coef_tvalid;
    prev_ready = m_axis_coef_tready;
    prev_beat = beat;
    prev_in_reset = !rst_n;
  end

  // Sink
  int sink_mode = SINK_READY;
  longint pattern_start = 0;
  longint pattern_length = 1;

  always @(negedge clk) begin
    longint elapsed;
    case (sink_mode)
      SINK_READY:   m_axis_coef_tready = 1'b1;
      SINK_STALLED: m_axis_coef_tready = 1'b0;
      SINK_RANDOM:  m_axis_coef_tready = 1'($urandom_range(0, 1));
      default: begin
        // Random at first, then one long stall, random again, and ready from the end of the stimulus
        elapsed = cycle - pattern_start;
        if (elapsed < pattern_length / 4)
          m_axis_coef_tready = 1'($urandom_range(0, 1));
        else if (elapsed < 3 * pattern_length / 4)
          m_axis_coef_tready = 1'b0;
        else if (elapsed < pattern_length)
          m_axis_coef_tready = 1'($urandom_range(0, 3) != 0);
        else
          m_axis_coef_tready = 1'b1;
      end
    endcase
  end

  // APB master

  bit apb_busy = 1'b0;
  bit reset_window = 1'b0;
  bit poll_stop = 1'b0;
  int poll_running = 0;
  bit poll_in_mem_cmd = 1'b0;
  int apb_max_waits = 0;
  logic [63:0] stim_apb_queue [$];

  always @(posedge apb_pclk) begin
    if (apb_checks_on) begin
      if (!apb_presetn) begin
        if (apb_pready || apb_pslverr || apb_prdata != '0)
          fail("APB outputs not all 0 while apb_presetn is low");
      end else begin
        if (apb_pready && !(apb_psel && apb_penable))
          fail("apb_pready high outside an access phase");
        if (!apb_pready && (apb_pslverr || apb_prdata != '0))
          fail($sformatf("apb_pslverr %0d or apb_prdata %08h outside a completing cycle", apb_pslverr, apb_prdata));
      end
    end
  end

  // Background traffic gives way to every other request, and nothing starts inside an APB reset window.
  int foreground_waiting = 0;

  task automatic apb_acquire(input bit background = 1'b0);
    if (!background)
      foreground_waiting++;
    while (apb_busy || reset_window || (background && (foreground_waiting != 0 || stim_apb_queue.size() != 0)))
      @(negedge apb_pclk);
    apb_busy = 1'b1;
    if (!background)
      foreground_waiting--;
  endtask

  function automatic void apb_release();
    apb_busy = 1'b0;
  endfunction

  function automatic void apb_idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom());
    apb_pwdata = $urandom();
    apb_pstrb = 4'($urandom());
  endfunction

  // APB work is done by one process, so that a call only posts a request. Verilator copies a task into
  // every place that calls it, and the bench would otherwise grow to tens of megabytes of C++.
  localparam int KIND_TRANSFER  = 0;
  localparam int KIND_MEM_READ  = 1;
  localparam int KIND_MEM_WRITE = 2;

  event request_event;
  event response_event;
  int request_kind = KIND_TRANSFER;
  bit request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [63:0] request_wdata = '0;
  logic [3:0] request_strb = '0;
  int request_limit = APB_WAIT_LIMIT;
  bit request_now = 1'b0;
  int request_check = CHECK_NONE;
  logic [63:0] request_expected = '0;
  string request_when = "";
  apb_result_t response;
  logic [63:0] response_data = '0;
  apb_result_t transfer;

  // start_now drives the setup phase at once and must be used on a falling edge of apb_pclk.
  task automatic apb_post(input int kind, input bit write, input logic [11:0] addr, input logic [63:0] wdata,
                          input logic [3:0] strb, input int check, input logic [63:0] expected, input string when,
                          input int wait_limit, input bit start_now);
    request_kind = kind;
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_strb = strb;
    request_check = check;
    request_expected = expected;
    request_when = when;
    request_limit = wait_limit;
    request_now = start_now;
    -> request_event;
    @(response_event);
  endtask

  // Inputs change on the falling edge of apb_pclk, where PREADY is also sampled, so a transfer
  // completes on the rising edge after PREADY is seen.
  task automatic serve_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                                input bit start_now);
    transfer.rdata = '0;
    transfer.slverr = 1'b0;
    transfer.aborted = 1'b0;
    transfer.waits = 0;
    transfer.done_time = 0.0;
    if (!start_now)
      @(negedge apb_pclk);
    transfer.setup_time = $realtime;
    if (!apb_presetn) begin
      transfer.aborted = 1'b1;
      return;
    end

    // Setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom();
    apb_pstrb = write ? strb : 4'b0000;
    apb_pprot = 3'($urandom());

    // Access phase
    @(negedge apb_pclk);
    if (apb_presetn)
      apb_penable = 1'b1;
    while (apb_presetn && !apb_pready && transfer.waits < request_limit) begin
      @(negedge apb_pclk);
      transfer.waits++;
    end
    if (!apb_presetn) begin
      transfer.aborted = 1'b1;
      apb_idle_bus();
      return;
    end
    if (!apb_pready) begin
      fail($sformatf("access to %s: no PREADY after %0d apb_pclk cycles", reg_name(addr), request_limit));
      transfer.aborted = 1'b1;
      apb_idle_bus();
      return;
    end
    transfer.rdata = apb_prdata;
    transfer.slverr = apb_pslverr;
    @(posedge apb_pclk);
    transfer.done_time = $realtime;
    if (!apb_presetn) begin
      transfer.aborted = 1'b1;
      transfer.rdata = '0;
      transfer.slverr = 1'b0;
    end
    if (transfer.waits > apb_max_waits)
      apb_max_waits = transfer.waits;
    @(negedge apb_pclk);
    apb_idle_bus();
  endtask

  initial begin
    forever begin
      @(request_event);
      response_data = '0;
      if (request_kind == KIND_TRANSFER) begin
        serve_transfer(request_write, request_addr, request_wdata[31:0], request_strb, request_now);
        response = transfer;
        check_response();
      end else begin
        // MEM_CMD sequence on one word
        serve_transfer(1'b1, REG_MEM_ADDR, request_addr, 4'hF, 1'b0);
        if (!transfer.aborted && !transfer.slverr && request_kind == KIND_MEM_WRITE) begin
          serve_transfer(1'b1, REG_MEM_WDATA_LO, request_wdata[31:0], 4'hF, 1'b0);
          serve_transfer(1'b1, REG_MEM_WDATA_HI, request_wdata[63:32], 4'hF, 1'b0);
        end
        serve_transfer(1'b1, REG_MEM_CMD, request_kind == KIND_MEM_WRITE ? 32'd2 : 32'd1, 4'hF, 1'b0);
        response = transfer;
        if (!transfer.aborted && !transfer.slverr && request_kind == KIND_MEM_READ) begin
          serve_transfer(1'b0, REG_MEM_RDATA_LO, '0, 4'h0, 1'b0);
          response_data[31:0] = transfer.rdata;
          serve_transfer(1'b0, REG_MEM_RDATA_HI, '0, 4'h0, 1'b0);
          response_data[63:32] = transfer.rdata;
        end
        check_memory_response();
      end
      -> response_event;
    end
  end

  function automatic void check_response();
    string access;
    access = {direction(request_write), " of ", reg_name(request_addr)};
    case (request_check)
      CHECK_OK, CHECK_VALUE: begin
        if (response.aborted)
          fail($sformatf("%s%s did not complete", request_when, access));
        else if (response.slverr)
          fail($sformatf("%s%s: unexpected PSLVERR", request_when, access));
        else if (request_check == CHECK_VALUE && response.rdata !== request_expected[31:0])
          fail($sformatf("%s%s gave %08h, expected %08h", request_when, access, response.rdata, request_expected[31:0]));
      end
      CHECK_ERROR:
        if (response.aborted || !response.slverr || response.rdata !== '0)
          fail($sformatf("%s%s gave PSLVERR %0d and PRDATA %08h, expected an error with PRDATA 0", request_when, access,
                         response.slverr, response.rdata));
      default: ;
    endcase
  endfunction

  function automatic void check_memory_response();
    string access;
    access = $sformatf("MEM_CMD %0d for memory %0d word %0d", request_kind, request_addr[10:8], request_addr[7:0]);
    if (request_check == CHECK_NONE)
      return;
    if (response.aborted)
      fail($sformatf("%s%s did not complete", request_when, access));
    else if (response.slverr)
      fail($sformatf("%s%s: unexpected PSLVERR", request_when, access));
    else if (request_check == CHECK_VALUE && response_data !== request_expected)
      fail($sformatf("%s%s gave %016h, expected %016h", request_when, access, response_data, request_expected));
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                              input int wait_limit, output apb_result_t result, input bit start_now = 1'b0);
    apb_post(KIND_TRANSFER, write, addr, {32'd0, wdata}, strb, CHECK_NONE, '0, "", wait_limit, start_now);
    result = response;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                            output apb_result_t result, input bit background = 1'b0, input int wait_limit = APB_WAIT_LIMIT);
    apb_acquire(background);
    apb_post(KIND_TRANSFER, write, addr, {32'd0, wdata}, strb, CHECK_NONE, '0, "", wait_limit, 1'b0);
    result = response;
    apb_release();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    apb_acquire();
    apb_post(KIND_TRANSFER, 1'b1, addr, {32'd0, data}, strb, CHECK_OK, '0, "", APB_WAIT_LIMIT, 1'b0);
    apb_release();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    apb_acquire();
    apb_post(KIND_TRANSFER, 1'b0, addr, '0, 4'h0, CHECK_OK, '0, "", APB_WAIT_LIMIT, 1'b0);
    data = response.rdata;
    apb_release();
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string when);
    apb_acquire();
    apb_post(KIND_TRANSFER, 1'b0, addr, '0, 4'h0, CHECK_VALUE, {32'd0, expected}, {when, ": "}, APB_WAIT_LIMIT, 1'b0);
    apb_release();
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input string when);
    apb_acquire();
    apb_post(KIND_TRANSFER, write, addr, {32'd0, wdata}, 4'hF, CHECK_ERROR, '0, {when, ": "}, APB_WAIT_LIMIT, 1'b0);
    apb_release();
  endtask

  // MEM_CMD access to one word
  function automatic logic [31:0] mem_address(input int memory, input int word);
    return {21'd0, 3'(memory), 8'(word)};
  endfunction

  task automatic mem_write(input int memory, input int word, input logic [63:0] data);
    apb_acquire();
    apb_post(KIND_MEM_WRITE, 1'b1, 12'(mem_address(memory, word)), data, 4'hF, CHECK_OK, '0, "", APB_WAIT_LIMIT, 1'b0);
    apb_release();
  endtask

  task automatic mem_read(input int memory, input int word, output logic [63:0] data);
    apb_acquire();
    apb_post(KIND_MEM_READ, 1'b1, 12'(mem_address(memory, word)), '0, 4'hF, CHECK_OK, '0, "", APB_WAIT_LIMIT, 1'b0);
    data = response_data;
    apb_release();
  endtask

  task automatic mem_check(input int memory, input int word, input logic [63:0] expected, input string when);
    apb_acquire();
    apb_post(KIND_MEM_READ, 1'b1, 12'(mem_address(memory, word)), '0, 4'hF, CHECK_VALUE, expected, {when, ": "},
             APB_WAIT_LIMIT, 1'b0);
    apb_release();
  endtask

  // Background read of one word, with ok clear when an APB reset cut it short
  task automatic mem_read_background(input int memory, input int word, output logic [63:0] data, output bit ok);
    apb_result_t result;
    ok = 1'b0;
    data = '0;
    apb_access(1'b1, REG_MEM_ADDR, mem_address(memory, word), 4'hF, result, 1'b1);
    if (result.aborted)
      return;
    poll_in_mem_cmd = 1'b1;
    apb_access(1'b1, REG_MEM_CMD, 32'd1, 4'hF, result, 1'b1);
    poll_in_mem_cmd = 1'b0;
    if (result.aborted)
      return;
    if (result.slverr) begin
      fail($sformatf("MEM_CMD read of memory %0d word %0d: unexpected PSLVERR", memory, word));
      return;
    end
    apb_access(1'b0, REG_MEM_RDATA_LO, '0, 4'h0, result, 1'b1);
    if (result.aborted)
      return;
    data[31:0] = result.rdata;
    apb_access(1'b0, REG_MEM_RDATA_HI, '0, 4'h0, result, 1'b1);
    if (result.aborted)
      return;
    data[63:32] = result.rdata;
    ok = 1'b1;
  endtask

  // Stimulus records of kind 1 and 2 are written in order by one process.
  initial begin
    logic [63:0] record;
    apb_result_t result;
    forever begin
      while (stim_apb_queue.size() == 0)
        @(negedge apb_pclk);
      record = stim_apb_queue[0];
      apb_access(1'b1, record[63:60] == 4'd1 ? REG_CTRL : REG_NOISE_INIT, record[31:0], 4'hF, result);
      if (result.aborted || result.slverr)
        fail($sformatf("stimulus write of %08h to %s failed", record[31:0], reg_name(record[63:60] == 4'd1 ? REG_CTRL : REG_NOISE_INIT)));
      else if (record[63:60] == 4'd1)
        ctrl_shadow = record[31:0] & CTRL_MASK;
      else
        noise_shadow = record[31:0];
      void'(stim_apb_queue.pop_front());
    end
  end

  // Resets and bins

  task automatic power_on_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) @(negedge clk);
    core_checks_on = 1'b1;
    apb_checks_on = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (6) @(negedge apb_pclk);
    clear_receiver();
    ctrl_shadow = CTRL_RESET;
    noise_shadow = NOISE_INIT_RESET;
  endtask

  function automatic void drive_idle_bin();
    s_axis_bin_tvalid = 1'b0;
    s_axis_bin_tdata = $urandom();
    s_axis_bin_tuser = 11'($urandom());
  endfunction

  function automatic void drive_bin(input int terminal, input int bin, input logic [31:0] data);
    s_axis_bin_tvalid = 1'b1;
    s_axis_bin_tuser = {5'(terminal), 6'(bin)};
    s_axis_bin_tdata = data;
  endfunction

  // Bins first..last of a terminal, one every two cycles, with random samples
  task automatic send_bins(input int terminal, input int first, input int last, input int skip = -1);
    for (int bin = first; bin <= last; bin++) begin
      @(negedge clk);
      if (bin == skip)
        drive_idle_bin();
      else
        drive_bin(terminal, bin, {16'($urandom_range(0, 16383) - 8192), 16'($urandom_range(0, 16383) - 8192)});
      @(negedge clk);
      drive_idle_bin();
    end
  endtask

  task automatic play_stimulus(input int lead_cycles);
    logic [63:0] record;
    int gap;
    bit bin_now;
    stim_done = 1'b0;
    bin_now = 1'b0;
    for (int index = 0; index < stim_count; index++) begin
      stim_played = index;
      record = stim_mem[index];
      gap = int'(record[59:44]) + (index == 0 ? lead_cycles : 0);
      if (gap > 0)
        bin_now = 1'b0;
      repeat (gap) begin
        @(negedge clk);
        drive_idle_bin();
      end
      case (record[63:60])
        4'd0: begin
          if (bin_now)
            fail($sformatf("case %s: stimulus record %0d is a second bin in one cycle", case_name, index));
          drive_bin(record[42:38], record[37:32], record[31:0]);
          record_cycle[index] = cycle + 1;
          current_terminal = record[42:38];
          bin_now = 1'b1;
        end
        4'd1, 4'd2:
          stim_apb_queue.push_back(record);
        4'd15:
          break;
        default:
          fail($sformatf("case %s: stimulus record %0d has unknown kind %0d", case_name, index, record[63:60]));
      endcase
    end
    @(negedge clk);
    drive_idle_bin();
    while (stim_apb_queue.size() != 0)
      @(negedge clk);
    stim_done = 1'b1;
  endtask

  // Cases

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Bursts, errors and configuration as the rules for bursts make them from the stimulus
  function automatic void track_bursts();
    logic [31:0] ctrl;
    logic [31:0] noise;
    logic [31:0] open_noise;
    bit open;
    int open_terminal;
    int next_bin;
    int terminal;
    int bin;
    ctrl = CTRL_RESET;
    noise = NOISE_INIT_RESET;
    open_noise = noise;
    open = 1'b0;
    open_terminal = 0;
    next_bin = 0;
    burst_count = 0;
    tracked_errors = 0;
    for (int t = 0; t < 32; t++)
      bursts_of[t] = 0;
    for (int index = 0; index < stim_count; index++) begin
      case (stim_mem[index][63:60])
        4'd1: ctrl = stim_mem[index][31:0] & CTRL_MASK;
        4'd2: noise = stim_mem[index][31:0];
        4'd0: begin
          terminal = stim_mem[index][42:38];
          bin = stim_mem[index][37:32];
          if (open && terminal == open_terminal && bin == next_bin) begin
            next_bin++;
            if (next_bin == 64) begin
              open = 1'b0;
              if (burst_count < MAX_UPDATES) begin
                burst_terminal[burst_count] = terminal;
                burst_last_record[burst_count] = index;
                burst_noise_init[burst_count] = open_noise;
              end
              burst_count++;
              bursts_of[terminal]++;
            end
          end else begin
            if (open)
              tracked_errors++;
            open = 1'b0;
            if (bin == 0 && ctrl[0]) begin
              open = 1'b1;
              open_terminal = terminal;
              next_bin = 1;
              open_noise = noise;
            end
          end
        end
        default: ;
      endcase
    end
    open_at_end = open;
    final_ctrl = ctrl;
    final_noise_init = noise;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (stim_mem[index])
      stim_mem[index] = {4'd15, 60'd0};
    foreach (exp_mem[index])
      exp_mem[index] = '1;
    foreach (meta_mem[index])
      meta_mem[index] = '0;
    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"}) || !file_exists({folder, "meta.hex"})) begin
      fail($sformatf("case %s: vector files missing in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "stimulus.hex"}, stim_mem);
    $readmemh({folder, "expected.hex"}, exp_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);
    case_has_averages = file_exists({folder, "averages.hex"});
    if (case_has_averages)
      $readmemh({folder, "averages.hex"}, avg_mem);

    // Header checks
    stim_count = int'(meta_mem[0]);
    exp_beats = int'(meta_mem[1]);
    exp_updates = exp_beats / 16;
    meta_err = meta_mem[2][31:0];
    meta_drop = meta_mem[3][31:0];
    meta_update = meta_mem[4][31:0];
    meta_contract = meta_mem[5][0];
    case_exact = meta_drop != 32'hFFFF_FFFF;
    if (stim_count < 1 || stim_count > MAX_RECORDS || exp_beats > MAX_BEATS - 1 || exp_beats % 16 != 0) begin
      fail($sformatf("case %s: meta.hex gives %0d records and %0d beats, which the bench cannot take", name, stim_count, exp_beats));
      finish_run();
    end
    if (stim_mem[stim_count - 1][63:60] != 4'd15)
      fail($sformatf("case %s: record %0d is not the end of the stimulus", name, stim_count - 1));
    if (exp_mem[exp_beats] !== '1)
      fail($sformatf("case %s: expected.hex does not end after %0d beats", name, exp_beats));

    track_bursts();
    if (tracked_errors != int'(meta_err))
      fail($sformatf("case %s: the bench counts %0d malformed bursts in the stimulus, the model %0d", name, tracked_errors, meta_err));
    if (case_exact && int'(meta_drop) + int'(meta_update) != burst_count)
      fail($sformatf("case %s: %0d complete bursts, but the model gives %0d updates and %0d drops", name, burst_count, meta_update, meta_drop));
    if (case_exact && int'(meta_update) != exp_updates)
      fail($sformatf("case %s: meta.hex gives %0d updates, expected.hex %0d", name, meta_update, exp_updates));
    if (case_exact)
      $display("Case %s: %0d records, %0d bursts, %0d expected updates in order", name, stim_count, burst_count, exp_updates);
    else
      $display("Case %s: %0d records, %0d bursts, %0d expected updates, drops allowed", name, stim_count, burst_count,
               exp_updates);
  endtask

  function automatic logic [31:0] averaged_terminals();
    logic [31:0] mask;
    mask = '0;
    for (int terminal = 0; terminal < 32; terminal++)
      mask[terminal] = bursts_of[terminal] != 0;
    return mask;
  endfunction

  function automatic logic [31:0] updated_terminals();
    logic [31:0] mask;
    mask = '0;
    for (int terminal = 0; terminal < 32; terminal++)
      mask[terminal] = rx_updates_of[terminal] != 0;
    return mask;
  endfunction

  task automatic begin_case(input int lead_cycles);
    clear_receiver();
    case_active = 1'b1;
    stim_done = 1'b0;
    stim_played = 0;
    fork
      play_stimulus(lead_cycles);
    join_none
  endtask

  task automatic stop_pollers();
    poll_stop = 1'b1;
    while (poll_running != 0)
      @(negedge apb_pclk);
    poll_stop = 1'b0;
  endtask

  // Reads a register again when an APB reset cut the read short
  task automatic reg_read_retry(input logic [11:0] addr, output logic [31:0] data);
    apb_result_t result;
    do begin
      apb_access(1'b0, addr, '0, 4'h0, result);
    end while (result.aborted);
    data = result.rdata;
    if (result.slverr)
      fail($sformatf("read of %s: unexpected PSLVERR", reg_name(addr)));
  endtask

  // Waits until the block is idle and no beat has come for a while
  task automatic wait_idle(input string when, input int limit_cycles = 20000);
    logic [31:0] status;
    int quiet;
    int last_count;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 2) begin
      last_count = rx_count;
      repeat (200) @(negedge clk);
      reg_read_retry(REG_STATUS, status);
      if (status[3:0] == 4'd0 && rx_count == last_count)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: block not idle after %0d cycles (STATUS %08h)", when, limit_cycles, status));
        return;
      end
    end
  endtask

  task automatic wait_case_end();
    wait (stim_done);
    wait_idle($sformatf("case %s", case_name));
  endtask

  // memory_checks: 0 none, 1 STATE and PRIOR, 2 also every averaging word of the case's terminals
  task automatic check_case_end(input int memory_checks);
    logic [31:0] value;
    logic [63:0] data;
    case_active = 1'b0;

    // Stream
    if (rx_in_update != 0)
      fail($sformatf("case %s: stream ended inside an update", case_name));
    if (case_exact) begin
      if (rx_count != exp_beats)
        fail($sformatf("case %s: received %0d beats, expected %0d", case_name, rx_count, exp_beats));
    end
    if (mismatch_count != 0)
      fail($sformatf("case %s: %0d beats or updates differ from the model", case_name, mismatch_count));

    // Counters
    reg_check(REG_ERR_COUNT, meta_err, $sformatf("case %s", case_name));
    reg_check(REG_UPDATE_COUNT, rx_updates, $sformatf("case %s, updates received", case_name));
    if (case_exact) begin
      reg_check(REG_DROP_COUNT, meta_drop, $sformatf("case %s", case_name));
    end else begin
      reg_read(REG_DROP_COUNT, value);
      if (int'(value) + rx_updates != burst_count)
        fail($sformatf("case %s: DROP_COUNT %0d and %0d updates received, for %0d bursts", case_name, value, rx_updates, burst_count));
      $display("Case %s: %0d of %0d updates received, DROP_COUNT %0d", case_name, rx_updates, burst_count, value);
      for (int update = 0; update < rx_updates; update++)
        $display("  received update %0d: expected update %0d, terminal %0d", update, rx_update_match[update],
                 rx_update_terminal[update]);
    end

    // Flags and status
    reg_check(REG_AVG_FLAGS, averaged_terminals(), $sformatf("case %s", case_name));
    reg_check(REG_TAPS_FLAGS, updated_terminals(), $sformatf("case %s", case_name));
    reg_check(REG_STATUS, {27'd0, open_at_end, 4'd0}, $sformatf("case %s", case_name));
    reg_check(REG_CTRL, final_ctrl, $sformatf("case %s", case_name));
    reg_check(REG_NOISE_INIT, final_noise_init, $sformatf("case %s", case_name));
    reg_read(REG_SKID_MAX, value);
    $display("Case %s: SKID_MAX %0d", case_name, value);
    if (value > SKID_LIMIT)
      fail($sformatf("case %s: SKID_MAX %0d over the skid depth %0d", case_name, value, SKID_LIMIT));
    else if (value > BACKLOG_LIMIT)
      fail($sformatf("case %s: SKID_MAX %0d over the worst backlog %0d", case_name, value, BACKLOG_LIMIT));

    if (memory_checks == 0)
      return;

    // STATE and PRIOR
    for (int t = 0; t < 32; t++) begin
      if (bursts_of[t] != 0) begin
        mem_read(MEM_STATE, 2 * t, data);
        if (data[63:32] != '0)
          fail($sformatf("case %s: STATE word %0d reads %016h, upper half not 0", case_name, 2 * t, data));
        if (bursts_of[t] == 1)
          for (int burst = 0; burst < burst_count; burst++)
            if (burst_terminal[burst] == t && data[31:0] != burst_noise_init[burst])
              fail($sformatf("case %s: terminal %0d noise %08h after its first burst, expected NOISE_INIT %08h",
                             case_name, t, data[31:0], burst_noise_init[burst]));
      end
      if (rx_updates_of[t] != 0) begin
        mem_read(MEM_STATE, 2 * t + 1, data);
        if (data[63:32] != '0 || data[15:6] != '0 || data[31:16] != 16'(rx_updates_of[t]))
          fail($sformatf("case %s: terminal %0d STATE word %016h, expected count %0d", case_name, t, data, rx_updates_of[t]));
        for (int word = 0; word < 8; word++)
          mem_check(MEM_PRIOR, 8 * t + word, received_word(rx_last_update_of[t], word),
                    $sformatf("case %s, terminal %0d prior taps", case_name, t));
      end
    end

    // Averages
    if (memory_checks < 2 || !case_has_averages)
      return;
    for (int t = 0; t < 32; t++)
      if (bursts_of[t] != 0)
        for (int word = 0; word < 32; word++)
          mem_check(t % 4, 32 * (t / 4) + word, avg_mem[256 * (t % 4) + 32 * (t / 4) + word],
                    $sformatf("case %s, terminal %0d averages", case_name, t));
  endtask

  // Worst latency from the last bin of a burst to tap 15 of its update, and the update interval
  task automatic report_latency(input bit with_interval);
    longint latency;
    longint worst;
    longint span;
    longint interval;
    worst = 0;
    if (!case_exact || meta_drop != 0 || rx_updates != burst_count || rx_updates < 2) begin
      fail($sformatf("case %s: updates cannot be paired with bursts for the latency", case_name));
      return;
    end
    for (int update = 0; update < rx_updates; update++) begin
      if (burst_terminal[update] != rx_update_terminal[update])
        fail($sformatf("case %s: update %0d is for terminal %0d, burst %0d was terminal %0d", case_name, update,
                       rx_update_terminal[update], update, burst_terminal[update]));
      latency = rx_update_cycle[update] - record_cycle[burst_last_record[update]];
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE update_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("case %s: update latency %0d cycles over %0d", case_name, worst, LATENCY_LIMIT));

    // The step table of the specification is exact, so a worst latency either side of it means a step moved
    if (worst != LATENCY_AS_BUILT)
      fail($sformatf("case %s: worst update latency %0d cycles, the specification's steps give %0d", case_name, worst,
                     LATENCY_AS_BUILT));
    if (!with_interval)
      return;
    span = rx_update_cycle[rx_updates - 1] - rx_update_cycle[0];
    interval = (2 * span + rx_updates - 1) / (2 * (rx_updates - 1));
    $display("FIGURE update_interval_cycles %0d", interval);
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("case %s: update interval %0d cycles over %0d", case_name, interval, INTERVAL_LIMIT));
  endtask

  // Case loading and checking also run in a process of their own, called from many tests
  localparam int SERVICE_LOAD         = 0;
  localparam int SERVICE_CHECK        = 1;
  localparam int SERVICE_RESET_VALUES = 2;

  event service_event;
  event service_done;
  int service_command = SERVICE_LOAD;
  int service_level = 0;
  string service_text = "";

  task automatic call_service(input int command, input int level, input string text);
    service_command = command;
    service_level = level;
    service_text = text;
    -> service_event;
    @(service_done);
  endtask

  initial begin
    forever begin
      @(service_event);
      case (service_command)
        SERVICE_LOAD:  load_case(service_text);
        SERVICE_CHECK: check_case_end(service_level);
        default:       check_reset_values(service_text);
      endcase
      -> service_done;
    end
  end

  task automatic open_case(input string name);
    call_service(SERVICE_LOAD, 0, name);
  endtask

  task automatic check_case(input int memory_checks);
    call_service(SERVICE_CHECK, memory_checks, "");
  endtask

  task automatic expect_reset_values(input string when);
    call_service(SERVICE_RESET_VALUES, 0, when);
  endtask

  // Background APB traffic

  // PRIOR and STATE words of terminals under update, checked against the updates around the read
  task automatic poll_prior_state();
    logic [63:0] data;
    bit ok;
    bit found;
    int terminal;
    int word;
    int received_before;
    int received_after;
    int update;
    int count;
    int polls;
    poll_running++;
    polls = 0;
    while (!poll_stop) begin
      if (rx_updates < exp_updates && $urandom_range(0, 2) != 0)
        terminal = exp_mem[rx_updates * 16][40:36];
      else
        terminal = exp_mem[16 * $urandom_range(0, exp_updates - 1)][40:36];

      // Prior taps
      word = $urandom_range(0, 7);
      received_before = rx_updates_of[terminal];
      mem_read_background(MEM_PRIOR, 8 * terminal + word, data, ok);
      received_after = rx_updates_of[terminal];
      if (ok && received_before > 0) begin
        found = 1'b0;
        for (int nth = received_before - 1; nth <= received_after; nth++) begin
          update = expected_update_of(terminal, nth);
          if (update >= 0 && data == expected_word(update, word))
            found = 1'b1;
        end
        if (!found)
          fail($sformatf("case %s: PRIOR word %0d of terminal %0d reads %016h, which no update around the read wrote",
                         case_name, word, terminal, data));
      end

      // Count and noise
      received_before = rx_updates_of[terminal];
      mem_read_background(MEM_STATE, 2 * terminal + 1, data, ok);
      received_after = rx_updates_of[terminal];
      count = data[31:16];
      if (ok && received_before > 0 && (data[63:32] != '0 || data[15:6] != '0 || count < received_before || count > received_after + 1))
        fail($sformatf("case %s: STATE word %0d reads %016h with %0d to %0d updates received", case_name,
                       2 * terminal + 1, data, received_before, received_after));
      received_before = rx_updates_of[terminal];
      mem_read_background(MEM_STATE, 2 * terminal, data, ok);
      if (ok && received_before > 0) begin
        if (data[63:32] != '0)
          fail($sformatf("case %s: STATE word %0d reads %016h, upper half not 0", case_name, 2 * terminal, data));
        for (int burst = 0; burst < burst_count; burst++)
          if (bursts_of[terminal] == 1 && burst_terminal[burst] == terminal && data[31:0] != burst_noise_init[burst])
            fail($sformatf("case %s: terminal %0d noise reads %08h, expected %08h", case_name, terminal, data[31:0],
                           burst_noise_init[burst]));
      end
      polls++;
    end
    $display("Polled PRIOR and STATE %0d times", polls);
    poll_running--;
  endtask

  // Longest PREADY wait of a MEM_CMD read at an averaging bank
  // The acknowledge rises at most 8 clk periods after the setup edge, plus one for each access of others, and
  // PREADY follows at the third apb_pclk edge after it. Every access of the poller below starts on an idle bridge.
  function automatic int bank_read_wait_limit();
    return int'($floor((8 + BANK_OTHERS_LIMIT) * clk_period_ns / APB_PERIOD_NS)) + 3;
  endfunction

  // MEM_CMD reads of one averaging bank, near the words that the averager is folding
  task automatic poll_bank(input int bank);
    apb_result_t result;
    int terminal;
    int commands;
    int wait_limit;
    int longest;
    poll_running++;
    commands = 0;
    longest = 0;
    wait_limit = bank_read_wait_limit();
    while (!poll_stop) begin
      terminal = current_terminal % 4 == bank ? current_terminal : bank;
      apb_access(1'b1, REG_MEM_ADDR, mem_address(bank, 32 * (terminal / 4) + $urandom_range(0, 31)), 4'hF, result, 1'b1);
      for (int repeat_count = 0; repeat_count < 6 && !poll_stop; repeat_count++) begin
        apb_access(1'b1, REG_MEM_CMD, 32'd1, 4'hF, result, 1'b1);
        if (result.slverr)
          fail($sformatf("MEM_CMD read of bank %0d: unexpected PSLVERR", bank));
        else if (!result.aborted && result.waits > wait_limit)
          fail($sformatf("MEM_CMD read of bank %0d took %0d wait cycles, over %0d for %0d accesses of others", bank,
                         result.waits, wait_limit, BANK_OTHERS_LIMIT));
        if (result.waits > longest)
          longest = result.waits;
        commands++;
      end
      apb_access(1'b0, REG_MEM_RDATA_LO, '0, 4'h0, result, 1'b1);
    end
    $display("Bank %0d: %0d MEM_CMD reads, the longest with %0d wait cycles (limit %0d)", bank, commands, longest,
             wait_limit);
    poll_running--;
  endtask

  // Runs on the model's cases

  task automatic run_plain_case(input string name, input bit latency, input bit interval);
    power_on_reset();
    open_case(name);
    sink_mode = SINK_READY;
    begin_case(100);
    wait_case_end();
    check_case(1);
    if (latency && meta_contract)
      report_latency(interval);
  endtask

  task automatic test_workload();
    power_on_reset();
    open_case("workload");
    if (!meta_contract || !case_exact)
      fail("case workload must keep the input contract and give an exact order");
    sink_mode = SINK_READY;
    begin_case(100);
    fork
      poll_prior_state();
    join_none
    wait_case_end();
    stop_pollers();
    check_case(1);
    report_latency(1'b1);
  endtask

  // Case random, then one burst at the peak rate and the same burst with its bin 63 late by the contract's whole
  // gap allowance. The late bin leaves the averager's noise job waiting on the last record alone, with no other
  // record write in flight, and the two updates must carry the same taps.
  task automatic test_random();
    run_plain_case("random", 1'b1, 1'b0);
    test_late_last_bin();
  endtask

  function automatic logic [31:0] burst_sample(input int bin);
    return {16'(2000 + 97 * bin), 16'(61 * bin - 1500)};
  endfunction

  task automatic send_burst(input int terminal, input int late, output longint last_bin);
    for (int bin = 0; bin < 64; bin++) begin
      @(negedge clk);
      drive_bin(terminal, bin, burst_sample(bin));
      last_bin = cycle + 1;
      @(negedge clk);
      drive_idle_bin();
      if (bin == 62)
        repeat (late) @(negedge clk);
    end
  endtask

  task automatic test_late_last_bin();
    longint last_bin [2];
    longint latency;
    power_on_reset();
    sink_mode = SINK_READY;
    for (int index = 0; index < 2; index++) begin
      send_burst(6 + index, index * CONTRACT_GAP, last_bin[index]);
      wait_idle($sformatf("burst with bin 63 %0d cycles late", index * CONTRACT_GAP));
    end
    if (rx_updates != 2 || rx_update_terminal[0] != 6 || rx_update_terminal[1] != 7) begin
      fail($sformatf("late bin 63: %0d updates received, expected one each for terminals 6 and 7", rx_updates));
      return;
    end
    for (int tap = 0; tap < 16; tap++)
      if (rx_beat[16 + tap][35:0] !== rx_beat[tap][35:0])
        fail($sformatf("late bin 63: tap %0d is %08h, %08h with bin 63 on time", tap, rx_beat[16 + tap][31:0],
                       rx_beat[tap][31:0]));
    latency = rx_update_cycle[1] - last_bin[1];
    $display("Late bin 63: update after %0d cycles", latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("late bin 63: update latency %0d cycles over %0d", latency, LATENCY_LIMIT));
    reg_check(REG_UPDATE_COUNT, 32'd2, "late bin 63");
    reg_check(REG_ERR_COUNT, 32'd0, "late bin 63");
    reg_check(REG_AVG_FLAGS, 32'h0000_00C0, "late bin 63");
  endtask

  task automatic test_backpressure();
    bit later_update;
    power_on_reset();
    open_case("backpressure");
    pattern_start = cycle + 100;
    pattern_length = 0;
    for (int index = 0; index < stim_count; index++)
      pattern_length += stim_mem[index][59:44];
    sink_mode = SINK_PATTERN;
    begin_case(100);
    wait_case_end();
    sink_mode = SINK_READY;
    check_case(1);

    // Drops must have happened, and updates after a drop must still complete
    later_update = 1'b0;
    for (int update = 0; update < rx_updates; update++)
      if (rx_update_match[update] > (update == 0 ? 0 : rx_update_match[update - 1] + 1))
        later_update = 1'b1;
    if (rx_updates == burst_count)
      fail("case backpressure: no update was dropped, so the stalls were too short");
    else if (!later_update)
      fail("case backpressure: no update completed after a dropped one");

    test_queue_removal();
    test_counter_clears();
  endtask

  // Case queue_removal with the sink stalled until the stimulus is over. The last bin 0 meets its
  // terminal's update second in the queue, behind one update and with two more held further on.
  task automatic test_queue_removal();
    int last_open;
    power_on_reset();
    open_case("queue_removal");
    last_open = -1;
    for (int index = 0; index < stim_count; index++)
      if (stim_mem[index][63:60] == 4'd0 && stim_mem[index][37:32] == 6'd0)
        last_open = index;
    if (last_open < 0 || meta_drop != 32'd1)
      fail("case queue_removal must end with a bin 0 and give one drop");
    sink_mode = SINK_STALLED;
    begin_case(100);
    wait (stim_played > last_open);
    repeat (10) @(negedge clk);
    reg_check(REG_DROP_COUNT, meta_drop, "case queue_removal, bin 0 of a queued terminal");
    reg_check(REG_STATUS, 32'h0000_0017, "case queue_removal, inside the last burst");
    wait (stim_done);
    repeat (300) @(negedge clk);
    reg_check(REG_STATUS, 32'h0000_000B, "case queue_removal, sink stalled");
    reg_check(REG_DROP_COUNT, meta_drop, "case queue_removal, sink stalled");
    reg_check(REG_UPDATE_COUNT, 32'd0, "case queue_removal, sink stalled");
    sink_mode = SINK_READY;
    wait_case_end();
    check_case(1);
  endtask

  // Clearing writes against the counters' own events. The core performs a write in a clk cycle that the bench
  // cannot choose, so each sweep moves the events one cycle per trial across the cycle of the clear. Trials whose
  // events come before the clear must read 0 and the rest the events, so the first trial that reads them met the
  // clear in its own cycle. The sink stays stalled, with two updates in the pipeline and, for the DROP_COUNT
  // sweeps, one update of QUEUED_TERMINAL in the queue. One cycle holds at most two drop events, a removal and the
  // superseded push of another terminal, because each bin 0 removes or supersedes every earlier update of its
  // terminal that is still waiting.
  // The write starts CLEAR_LEAD apb_pclk cycles on, which leaves room for bins ahead of its request and lets the
  // acknowledge of the access before it fall.
  localparam int CLEAR_LEAD      = 12;
  localparam int CLEAR_OFFSET    = 3;
  localparam int QUEUED_TERMINAL = 3;
  localparam int JOB_TERMINAL    = 2;
  localparam int BROKEN_TERMINAL = 9;
  // Cycles from bin 63 at the pins to the noise job's push, for a terminal whose averages flag is set while
  // nothing else uses STATE
  localparam int JOB_PUSH_CYCLES = 20;

  // A clearing write of addr, and bin 0 of terminal at the pins offset cycles after the clk edge that first samples
  // the write's request. With superseded set, JOB_TERMINAL's open burst ends JOB_PUSH_CYCLES ahead of that bin 0
  // and a new burst of it opens right after, so that its noise job pushes a superseded update in the cycle of bin 0.
  task automatic clear_trial(input logic [11:0] addr, input int terminal, input int offset, input bit superseded,
                             output logic [31:0] value);
    realtime request_edge;
    int cycles;
    apb_acquire();
    @(negedge apb_pclk);
    request_edge = $realtime + (CLEAR_LEAD + 0.5) * APB_PERIOD_NS;
    fork
      begin
        repeat (CLEAR_LEAD) @(negedge apb_pclk);
        apb_post(KIND_TRANSFER, 1'b1, addr, '0, 4'hF, CHECK_OK, '0, "clearing write: ", APB_WAIT_LIMIT, 1'b1);
      end
      begin
        // No edge of clk meets one of apb_pclk, so the request is first sampled at the next clk edge after its own
        @(negedge clk);
        cycles = int'($floor((request_edge - $realtime) / clk_period_ns + 0.5)) + offset;
        if (superseded) begin
          repeat (cycles - JOB_PUSH_CYCLES) @(negedge clk);
          drive_bin(JOB_TERMINAL, 63, burst_sample(63));
          @(negedge clk);
          drive_idle_bin();
          repeat (3) @(negedge clk);
          drive_bin(JOB_TERMINAL, 0, burst_sample(0));
          @(negedge clk);
          drive_idle_bin();
          repeat (JOB_PUSH_CYCLES - 5) @(negedge clk);
        end else begin
          repeat (cycles) @(negedge clk);
        end
        drive_bin(terminal, 0, burst_sample(0));
        @(negedge clk);
        drive_idle_bin();
      end
    join
    apb_release();
    reg_read(addr, value);
  endtask

  task automatic sweep_clear(input logic [11:0] addr, input int terminal, input int events, input bit superseded,
                             output int met);
    logic [31:0] value;
    string label;
    label = $sformatf("clear of %s with %0d events", reg_name(addr), events);
    if (events == 1)
      label = $sformatf("clear of %s with 1 event", reg_name(addr));
    met = CLEAR_OFFSET + 1;
    for (int offset = -CLEAR_OFFSET; offset <= CLEAR_OFFSET; offset++) begin
      if (addr == REG_DROP_COUNT) begin
        repeat (JOB_PUSH_CYCLES) @(negedge clk);
        reg_check(REG_STATUS, 32'h0000_0007, $sformatf("%s, offset %0d", label, offset));
        if (superseded)
          send_bins(JOB_TERMINAL, 0, 62);
      end
      clear_trial(addr, terminal, offset, superseded, value);
      if (value != 0 && value != events)
        fail($sformatf("%s: %0d at offset %0d, expected 0 or %0d", label, value, offset, events));
      else if (value == 0 && offset > met)
        fail($sformatf("%s: 0 at offset %0d, after %0d at offset %0d", label, offset, events, met));
      else if (value == events && offset < met)
        met = offset;
      if (addr == REG_DROP_COUNT)
        send_bins(QUEUED_TERMINAL, 1, 63);
    end
    if (met <= -CLEAR_OFFSET || met > CLEAR_OFFSET)
      fail($sformatf("%s: no trial met the clear in its own cycle", label));
    else
      $display("Counter clears: %s, the trial at offset %0d met the clear in its own cycle", label, met);
  endtask

  task automatic test_counter_clears();
    logic [31:0] status;
    int met [3];
    power_on_reset();
    sink_mode = SINK_STALLED;

    // First update into the compounding engine, second holding the IFFT buffers, one queued
    send_bins(1, 0, 63);
    repeat (100) @(negedge clk);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[1]);
    send_bins(JOB_TERMINAL, 0, 63);
    send_bins(QUEUED_TERMINAL, 0, 63);

    // A removal, then a removal with a superseded push, then a breaking bin
    sweep_clear(REG_DROP_COUNT, QUEUED_TERMINAL, 1, 1'b0, met[0]);
    sweep_clear(REG_DROP_COUNT, QUEUED_TERMINAL, 2, 1'b1, met[1]);
    send_bins(BROKEN_TERMINAL, 0, 0);
    sweep_clear(REG_ERR_COUNT, BROKEN_TERMINAL, 1, 1'b0, met[2]);

    // Bins and clearing writes take the same paths in every sweep, so a counter that lost the events of its
    // clear's own cycle would read them one trial later than the others
    if (met[1] != met[0] || met[2] != met[0])
      fail($sformatf("counter clears met their events at offsets %0d, %0d and %0d, not at one offset", met[0], met[1],
                     met[2]));
  endtask

  task automatic test_close_bursts();
    power_on_reset();
    open_case("close_bursts");
    sink_mode = SINK_READY;
    begin_case(100);
    wait_case_end();
    check_case(2);
  endtask

  task automatic test_malformed();
    run_plain_case("malformed", 1'b0, 1'b0);
    test_broken_bursts();
    test_bank_storms();
    test_copy_after_apb_write();
  endtask

  // Case broken_bursts: two good bursts, then patterns of bursts broken at up to the peak bin rate, each followed
  // by a good burst. SKID_MAX is read and restarted after each good burst's bin 63, so that each pattern shows its
  // own fill.
  // Bursts broken by each pattern of model/gen_vectors.py's case, its good burst's bin 0 included
  localparam int BROKEN_BURSTS [6] = '{6, 8, 16, 64, 64, 12};

  task automatic test_broken_bursts();
    logic [31:0] value;
    int errors;
    int last_bins [$];
    power_on_reset();
    open_case("broken_bursts");
    for (int index = 0; index < stim_count; index++)
      if (stim_mem[index][63:60] == 4'd0 && stim_mem[index][37:32] == 6'd63)
        last_bins.push_back(index);
    sink_mode = SINK_READY;
    if (last_bins.size() != 8)
      fail($sformatf("case broken_bursts: %0d good bursts, 8 expected", last_bins.size()));
    begin_case(100);
    errors = 0;
    for (int pattern = 2; pattern < last_bins.size(); pattern++) begin
      wait (stim_played > last_bins[pattern]);
      repeat (20) @(negedge clk);
      reg_read(REG_SKID_MAX, value);
      $display("Case broken_bursts: pattern %0d, SKID_MAX %0d", pattern - 1, value);
      if (value > BACKLOG_LIMIT)
        fail($sformatf("case broken_bursts: SKID_MAX %0d after pattern %0d, over the worst backlog %0d", value,
                       pattern - 1, BACKLOG_LIMIT));
      reg_read(REG_ERR_COUNT, value);
      $display("Case broken_bursts: pattern %0d, ERR_COUNT %0d", pattern - 1, value);
      errors += BROKEN_BURSTS[pattern - 2];
      if (value != errors)
        fail($sformatf("case broken_bursts: ERR_COUNT %0d after pattern %0d, %0d expected", value, pattern - 1,
                       errors));
      reg_write(REG_SKID_MAX, 32'd0);
    end
    wait_case_end();
    check_case(2);
  endtask

  // Case bank_storms: bursts that keep breaking at the peak rate while the weight pipeline or APB uses their bank,
  // each pattern followed by a good burst. During the first and the third pattern MEM_CMD reads AVG1 word 40 back
  // to back, up to the good burst's bin 0. SKID_MAX and ERR_COUNT are read after each good burst's bin 63.
  // Bursts broken by each pattern, its good burst's bin 0 included
  localparam int STORM_BURSTS [3] = '{400, 64, 300};

  task automatic mem_cmd_storm(input int first, input int last);
    apb_result_t result;
    int commands;
    poll_running++;
    commands = 0;
    wait (stim_played >= first);
    apb_access(1'b1, REG_MEM_ADDR, mem_address(1, 40), 4'hF, result, 1'b1);
    while (stim_played < last) begin
      apb_access(1'b1, REG_MEM_CMD, 32'd1, 4'hF, result, 1'b1);
      if (result.slverr)
        fail("case bank_storms: unexpected PSLVERR on a MEM_CMD read");
      commands++;
    end
    $display("Case bank_storms: %0d MEM_CMD reads of AVG1 word 40 during records %0d to %0d", commands, first, last);
    if (commands < 10)
      fail($sformatf("case bank_storms: only %0d MEM_CMD reads during records %0d to %0d", commands, first, last));
    poll_running--;
  endtask

  task automatic test_bank_storms();
    logic [31:0] value;
    int errors;
    int last_bins [$];
    int storm_first [2];
    int storm_last [2];
    power_on_reset();
    open_case("bank_storms");
    for (int index = 0; index < stim_count; index++)
      if (stim_mem[index][63:60] == 4'd0 && stim_mem[index][37:32] == 6'd63)
        last_bins.push_back(index);
    if (last_bins.size() != 6) begin
      fail($sformatf("case bank_storms: %0d good bursts, 6 expected", last_bins.size()));
      return;
    end

    // The APB storms run from a pattern's first bin to its good burst's bin 0
    storm_first[0] = 0;
    storm_last[0] = last_bins[0] - 63;
    storm_first[1] = last_bins[4] + 1;
    storm_last[1] = last_bins[5] - 63;
    sink_mode = SINK_READY;
    begin_case(100);
    fork
      mem_cmd_storm(storm_first[0], storm_last[0]);
      mem_cmd_storm(storm_first[1], storm_last[1]);
    join_none
    errors = 0;
    foreach (STORM_BURSTS[pattern]) begin
      wait (stim_played > last_bins[pattern == 0 ? 0 : (pattern == 1 ? 2 : 5)]);
      repeat (20) @(negedge clk);
      reg_read(REG_SKID_MAX, value);
      $display("Case bank_storms: pattern %0d, SKID_MAX %0d", pattern + 1, value);
      if (value > BACKLOG_LIMIT)
        fail($sformatf("case bank_storms: SKID_MAX %0d after pattern %0d, over the worst backlog %0d", value,
                       pattern + 1, BACKLOG_LIMIT));
      reg_read(REG_ERR_COUNT, value);
      $display("Case bank_storms: pattern %0d, ERR_COUNT %0d", pattern + 1, value);
      errors += STORM_BURSTS[pattern];
      if (value != errors)
        fail($sformatf("case bank_storms: ERR_COUNT %0d after pattern %0d, %0d expected", value, pattern + 1,
                       errors));
      reg_write(REG_SKID_MAX, 32'd0);
    end
    wait_case_end();
    stop_pollers();
    check_case(2);
  endtask

  // An APB write to a bank word ends the averager's copy of it (interface specification, section Requests that
  // meet). Terminal 5 first has no averages, so a one-bin burst writes its bin 0 alone and the odd half must stay
  // the written one; then it has, and the fold must start from the written even half.
  task automatic test_copy_after_apb_write();
    logic [63:0] word;
    logic [31:0] status;
    power_on_reset();
    sink_mode = SINK_READY;

    // A written-back record of AVG1 word 32, then the APB write
    send_bins(5, 0, 0);
    send_bins(6, 0, 0);
    repeat (40) @(negedge clk);
    mem_write(1, 32, 64'hDEAD_BEEF_0000_0000);

    // Terminal 5's next one-bin burst reads the word again
    send_bins(5, 0, 0);
    send_bins(6, 0, 0);
    repeat (40) @(negedge clk);
    mem_read(1, 32, word);
    $display("Copy after an APB write: AVG1 word 32 reads %016h", word);
    if (word[63:32] !== 32'hDEAD_BEEF)
      fail($sformatf("AVG1 word 32 holds %08h in its odd half after the APB write and a one-bin burst, %08h expected",
                     word[63:32], 32'hDEAD_BEEF));

    // With its averages flag set, terminal 5's one-bin bursts fold into the running average and keep a copy of
    // its even half. A zero bin 0 strips to zero, so after an APB write of a zero even half the fold must leave
    // the half zero, where a copy that outlived the write would leave the old average's remainder.
    send_bins(5, 0, 63);
    repeat (100) @(negedge clk);
    do begin
      reg_read(REG_STATUS, status);
    end while (status[1]);
    // Each round's last write enters the word's copy in the next entry of the ring, so 17 rounds meet the APB
    // write in every entry
    for (int round = 0; round < 17; round++) begin
      send_bins(5, 0, 0);
      send_bins(6, 0, 0);
      repeat (40) @(negedge clk);
      mem_read(1, 32, word);
      if (word[31:0] == 32'd0)
        fail($sformatf("round %0d: AVG1 word 32's even half is zero before the APB write, so the check proves nothing",
                       round));
      mem_write(1, 32, 64'hDEAD_BEEF_0000_0000);
      send_zero_bin(5);
      send_bins(6, 0, 0);
      repeat (40) @(negedge clk);
      mem_read(1, 32, word);
      if (word !== 64'hDEAD_BEEF_0000_0000)
        fail($sformatf("round %0d: AVG1 word 32 holds %016h after an APB write and a zero one-bin burst with averaging, %016h expected",
                       round, word, 64'hDEAD_BEEF_0000_0000));
    end
    $display("Copy after an APB write: 17 rounds with averaging, AVG1 word 32 last reads %016h", word);
  endtask

  task automatic send_zero_bin(input int terminal);
    @(negedge clk);
    drive_bin(terminal, 0, 32'd0);
    @(negedge clk);
    drive_idle_bin();
  endtask

  // Storms: one-bin bursts at the peak rate on bank 1 while an update's weight reads (part A) or back-to-back
  // MEM_CMD reads of AVG1 word 40 (parts B1 to B3) use the bank. The cases are cut into segments at gaps of
  // SEGMENT_GAP cycles or more, and each segment starts once the block is idle, so that each is judged alone. A
  // segment with STORM_BINS bin 0s or more is a storm. In part B the first MEM_CMD read of the nth storm of a
  // group starts n clk cycles after the pattern's first bin, and the STORM_REPEATS storms of a group cover a
  // whole MEM_CMD period as long as it is at most STORM_REPEATS cycles.
  localparam int SEGMENT_GAP   = 1000;
  localparam int STORM_BINS    = 300;
  localparam int STORM_GOOD    = 22;
  localparam int STORM_REPEATS = 32;
  localparam int STORM_BANK    = 1;
  localparam int STORM_WORD    = 40;
  // Each of an update's 32 weight reads may wait behind two accesses of others
  localparam int WEIGHT_READ_DELAY = 32 * BANK_OTHERS_LIMIT;

  int segment_first [$];
  int segment_last [$];
  int storm_record = -1;
  bit storm_armed = 1'b0;
  realtime storm_setup_edge = 0.0;
  int storm_commands = 0;
  int storm_waits = 0;
  realtime storm_longest = 0.0;

  function automatic void find_segments();
    segment_first.delete();
    segment_last.delete();
    for (int index = 0; index < stim_count - 1; index++)
      if (index == 0 || int'(stim_mem[index][59:44]) >= SEGMENT_GAP) begin
        if (index != 0)
          segment_last.push_back(index - 1);
        segment_first.push_back(index);
      end
    segment_last.push_back(stim_count - 2);
  endfunction

  // Bursts broken within records first to last, from no open burst, with CTRL.enable at its reset value
  function automatic int segment_errors(input int first, input int last);
    bit open;
    int terminal;
    int next_bin;
    int errors;
    open = 1'b0;
    terminal = 0;
    next_bin = 0;
    errors = 0;
    for (int index = first; index <= last; index++) begin
      if (open && stim_mem[index][42:38] == terminal && stim_mem[index][37:32] == next_bin) begin
        next_bin++;
        open = next_bin != 64;
      end else begin
        if (open)
          errors++;
        open = stim_mem[index][37:32] == 0;
        terminal = stim_mem[index][42:38];
        next_bin = 1;
      end
    end
    return errors;
  endfunction

  function automatic int segment_opens(input int first, input int last);
    int opens;
    opens = 0;
    for (int index = first; index <= last; index++)
      if (stim_mem[index][37:32] == 0)
        opens++;
    return opens;
  endfunction

  // Bin records first to last, the first at once, from a falling edge of clk
  task automatic play_records(input int first, input int last);
    logic [63:0] record;
    for (int index = first; index <= last; index++) begin
      record = stim_mem[index];
      if (index != first)
        repeat (int'(record[59:44])) begin
          @(negedge clk);
          drive_idle_bin();
        end
      if (record[63:60] != 4'd0) begin
        fail($sformatf("case %s: record %0d is not a bin", case_name, index));
      end else begin
        drive_bin(record[42:38], record[37:32], record[31:0]);
        record_cycle[index] = cycle + 1;
      end
      storm_record = index;
    end
    @(negedge clk);
    drive_idle_bin();
  endtask

  // Setup-to-setup time of back-to-back MEM_CMD reads on an idle block, in whole clk cycles
  task automatic measure_mem_cmd_period(input string part);
    apb_result_t result;
    int period;
    realtime previous;
    realtime longest;
    realtime total;
    longest = 0.0;
    total = 0.0;
    previous = 0.0;
    reg_write(REG_MEM_ADDR, mem_address(STORM_BANK, STORM_WORD));
    for (int command = 0; command <= 16; command++) begin
      apb_access(1'b1, REG_MEM_CMD, 32'd1, 4'hF, result, 1'b1);
      if (result.aborted || result.slverr)
        fail($sformatf("storms %s: MEM_CMD read of AVG1 word %0d failed on an idle block", part, STORM_WORD));
      if (command > 0) begin
        total += result.setup_time - previous;
        if (result.setup_time - previous > longest)
          longest = result.setup_time - previous;
      end
      previous = result.setup_time;
    end
    period = int'($ceil(longest / clk_period_ns));
    $display("Storms %s: MEM_CMD period %.1f clk cycles on average, %.1f at most, so %0d phases", part,
             total / 16.0 / clk_period_ns, longest / clk_period_ns, period);
    if (period > STORM_REPEATS)
      fail($sformatf("storms %s: MEM_CMD period of %0d clk cycles, more than the %0d offsets of the sweep", part,
                     period, STORM_REPEATS));
  endtask

  // MEM_CMD reads of AVG1 word STORM_WORD, back to back, the first with its setup edge offset to offset + 1 clk
  // cycles after the edge that takes the segment's first bin, until record last is played. The player aligns that
  // bin on storm_setup_edge.
  task automatic mem_cmd_phase(input int offset, input int last);
    apb_result_t result;
    realtime previous;
    int lead;
    poll_running++;
    storm_commands = 0;
    storm_waits = 0;
    storm_longest = 0.0;
    apb_access(1'b1, REG_MEM_ADDR, mem_address(STORM_BANK, STORM_WORD), 4'hF, result, 1'b1);
    apb_acquire(1'b1);
    @(negedge apb_pclk);
    lead = int'($ceil((offset + 3) * clk_period_ns / APB_PERIOD_NS)) + 1;
    storm_setup_edge = $realtime + (lead + 0.5) * APB_PERIOD_NS;
    storm_armed = 1'b1;
    repeat (lead) @(negedge apb_pclk);
    apb_post(KIND_TRANSFER, 1'b1, REG_MEM_CMD, 64'd1, 4'hF, CHECK_NONE, '0, "", APB_WAIT_LIMIT, 1'b1);
    result = response;
    apb_release();
    previous = result.setup_time;
    while (1'b1) begin
      if (result.aborted || result.slverr)
        fail($sformatf("case %s: MEM_CMD read of AVG1 word %0d failed", case_name, STORM_WORD));
      else if (result.waits > bank_read_wait_limit())
        fail($sformatf("case %s: MEM_CMD read of AVG1 word %0d took %0d wait cycles, over %0d", case_name,
                       STORM_WORD, result.waits, bank_read_wait_limit()));
      if (result.waits > storm_waits)
        storm_waits = result.waits;
      storm_commands++;
      if (result.setup_time - previous > storm_longest)
        storm_longest = result.setup_time - previous;
      previous = result.setup_time;
      if (storm_record >= last)
        break;
      apb_access(1'b1, REG_MEM_CMD, 32'd1, 4'hF, result, 1'b1);
    end
    storm_armed = 1'b0;
    poll_running--;
  endtask

  task automatic run_storms(input string part, input string name, input bit with_mem_cmd);
    logic [31:0] value;
    logic [31:0] skid;
    int first;
    int last;
    int good_first;
    int pattern_first;
    int target;
    int burst;
    int bursts;
    int errors;
    int storms;
    int offset;
    int updates;
    int mismatches;
    int terminal;
    int completed_of [32];
    int alone_latency [32];
    longint latency;
    real aligned;
    bit primed;
    bit paired;
    string label;
    power_on_reset();
    open_case(name);
    sink_mode = SINK_READY;
    find_segments();
    if (with_mem_cmd)
      measure_mem_cmd_period(part);
    clear_receiver();
    case_active = 1'b1;
    foreach (completed_of[t]) begin
      completed_of[t] = 0;
      alone_latency[t] = -1;
    end
    burst = 0;
    errors = 0;
    storms = 0;
    aligned = 0.0;
    for (int segment = 0; segment < segment_first.size(); segment++) begin
      first = segment_first[segment];
      last = segment_last[segment];
      bursts = 0;
      while (burst + bursts < burst_count && burst_last_record[burst + bursts] <= last)
        bursts++;
      updates = rx_updates;
      mismatches = mismatch_count;
      storm_record = -1;

      // Storm or plain segment
      if (segment_opens(first, last) < STORM_BINS) begin
        label = $sformatf("storms %s, segment %0d", part, segment);
        @(negedge clk);
        play_records(first, last);
      end else begin
        if (bursts == 0 || segment_errors(first, last) != STORM_BINS) begin
          fail($sformatf("storms %s: segment %0d is no storm of %0d one-bin bursts and a good burst", part,
                         segment, STORM_BINS));
          break;
        end

        // A complete burst may open the segment, and the pattern then follows it
        pattern_first = first;
        if (bursts > 1 && burst_last_record[burst] - 63 == first)
          pattern_first = burst_last_record[burst] + 1;
        good_first = burst_last_record[burst + bursts - 1] - 63;
        primed = 1'b1;
        for (int index = pattern_first; index < good_first; index++)
          if (completed_of[stim_mem[index][42:38]] == 0)
            primed = 1'b0;
        label = $sformatf("storms %s, storm %0d, flags set", part, storms);
        if (!primed)
          label = $sformatf("storms %s, storm %0d, flags clear", part, storms);
        if (pattern_first != first)
          label = $sformatf("%s, behind terminal %0d", label, burst_terminal[burst]);

        // MEM_CMD reads from offset cycles after the pattern's first bin
        if (with_mem_cmd) begin
          offset = storms % STORM_REPEATS;
          label = $sformatf("%s, MEM_CMD offset %0d", label, offset);
          target = offset;
          for (int index = first + 1; index <= pattern_first; index++)
            target += int'(stim_mem[index][59:44]);
          storm_armed = 1'b0;
          fork
            mem_cmd_phase(target, good_first);
          join_none
          wait (storm_armed);
          @(negedge clk);
          aligned = (storm_setup_edge - $realtime - clk_period_ns / 2.0) / clk_period_ns;
          while (aligned >= target + 1) begin
            @(negedge clk);
            aligned = (storm_setup_edge - $realtime - clk_period_ns / 2.0) / clk_period_ns;
          end
          if (aligned < target)
            fail($sformatf("%s: first MEM_CMD set up %.2f clk cycles after the first bin, %0d wanted", label, aligned,
                           target));
          aligned -= target - offset;
        end else begin
          @(negedge clk);
        end
        play_records(first, last);
        storms++;
      end

      // Fill and errors right after the good burst's bin 63
      repeat (20) @(negedge clk);
      while (poll_running != 0)
        @(negedge clk);
      reg_read(REG_SKID_MAX, skid);
      reg_write(REG_SKID_MAX, 32'd0);
      if (skid > SKID_LIMIT)
        fail($sformatf("%s: SKID_MAX %0d, over the skid buffer's %0d bins", label, skid, SKID_LIMIT));
      reg_read(REG_ERR_COUNT, value);
      if (int'(value) - errors != segment_errors(first, last))
        fail($sformatf("%s: ERR_COUNT up by %0d, expected %0d", label, int'(value) - errors,
                       segment_errors(first, last)));
      if (with_mem_cmd && segment_opens(first, last) >= STORM_BINS)
        $display("%s (%.2f): %0d MEM_CMD reads, at most %.1f clk cycles apart and %0d waits, SKID_MAX %0d, %s %0d",
                 label, aligned, storm_commands, storm_longest / clk_period_ns, storm_waits, skid,
                 "ERR_COUNT up by", int'(value) - errors);
      else
        $display("%s: SKID_MAX %0d, ERR_COUNT up by %0d", label, skid, int'(value) - errors);
      errors = int'(value);

      // Updates of the segment
      wait_idle(label);
      // Outcomes are also shown past the bench's limit of 40 error messages
      if (mismatch_count != mismatches) begin
        fail($sformatf("%s: an update differs from the model", label));
        $display("%s: %0d beats differ from the model", label, mismatch_count - mismatches);
      end
      paired = rx_updates - updates == bursts;
      if (!paired) begin
        fail($sformatf("%s: %0d updates for %0d bursts", label, rx_updates - updates, bursts));
        $display("%s: %0d updates for %0d bursts", label, rx_updates - updates, bursts);
      end
      for (int index = burst; index < burst + bursts && paired; index++) begin
        terminal = burst_terminal[index];
        latency = rx_update_cycle[index] - record_cycle[burst_last_record[index]];
        if (segment_opens(first, last) < STORM_BINS) begin
          // A burst alone is the reference for a storm once its terminal's averages flag is set, as it is there
          $display("%s: terminal %0d, burst %0d, update after %0d cycles", label, terminal,
                   completed_of[terminal] + 1, latency);
          if (bursts == 1 && completed_of[terminal] != 0)
            alone_latency[terminal] = int'(latency);
        end else if (index == burst && terminal != STORM_GOOD) begin
          $display("%s: terminal %0d update after %0d cycles, alone %0d", label, terminal, latency,
                   alone_latency[terminal]);
          if (alone_latency[terminal] < 0)
            fail($sformatf("%s: no update of terminal %0d alone to compare with", label, terminal));
          else if (latency > alone_latency[terminal] + WEIGHT_READ_DELAY)
            fail($sformatf("%s: terminal %0d update after %0d cycles, over %0d alone plus %0d", label, terminal,
                           latency, alone_latency[terminal], WEIGHT_READ_DELAY));
        end else begin
          $display("%s: terminal %0d update after %0d cycles", label, terminal, latency);
        end
      end
      for (int index = burst; index < burst + bursts; index++)
        completed_of[burst_terminal[index]]++;
      burst += bursts;
    end
    check_case(2);
  endtask

  task automatic test_storms();
    string part;
    if (!$value$plusargs("storms_part=%s", part))
      part = "all";
    if (part != "all" && part != "A" && part != "B1" && part != "B2" && part != "B3") begin
      fail($sformatf("unknown storms part %s, expected A, B1, B2, B3 or all", part));
      return;
    end
    if (part == "all" || part == "A")
      run_storms("A", "storms_a", 1'b0);
    if (part == "all" || part == "B1")
      run_storms("B1", "storms_b1", 1'b1);
    if (part == "all" || part == "B2")
      run_storms("B2", "storms_b2", 1'b1);
    if (part == "all" || part == "B3")
      run_storms("B3", "storms_b3", 1'b1);
  endtask

  // Write storms: case write_storms holds rotations of short bursts through bank 1, each right behind a burst on
  // bank 1 whose update's weights read the bank during the rotation. Every trial plays one segment from a core
  // reset while MEM_CMD writes the word of the rotation's first bank 1 bin back to back, the first write set up
  // offset to offset + 1 clk cycles after the edge that takes the rotation's first bin. Segment 0 (bank 1's seven
  // behind terminal 29) is run at every offset in one MEM_CMD period and more, the other segments at a few.
  localparam int WRITE_CASE_OFFSETS = 64;
  localparam int WRITE_ROW_OFFSETS [8] = '{0, 3, 7, 10, 14, 17, 21, 24};
  localparam int WRITE_BANK = 1;

  int write_commands = 0;
  int write_waits = 0;
  realtime write_longest = 0.0;

  // MEM_CMD writes of the word in MEM_ADDR, back to back, the first with its setup edge offset to offset + 1 clk
  // cycles after the edge that takes the segment's first bin, until record last is played
  task automatic mem_write_phase(input int offset, input int last);
    apb_result_t result;
    realtime previous;
    int lead;
    poll_running++;
    write_commands = 0;
    write_waits = 0;
    write_longest = 0.0;
    apb_acquire(1'b1);
    @(negedge apb_pclk);
    lead = int'($ceil((offset + 3) * clk_period_ns / APB_PERIOD_NS)) + 1;
    storm_setup_edge = $realtime + (lead + 0.5) * APB_PERIOD_NS;
    storm_armed = 1'b1;
    repeat (lead) @(negedge apb_pclk);
    apb_post(KIND_TRANSFER, 1'b1, REG_MEM_CMD, 64'd2, 4'hF, CHECK_NONE, '0, "", APB_WAIT_LIMIT, 1'b1);
    result = response;
    apb_release();
    previous = result.setup_time;
    while (1'b1) begin
      if (result.aborted || result.slverr)
        fail($sformatf("case %s: MEM_CMD write of AVG%0d failed", case_name, WRITE_BANK));
      else if (result.waits > bank_read_wait_limit())
        fail($sformatf("case %s: MEM_CMD write of AVG%0d took %0d wait cycles, over %0d", case_name, WRITE_BANK,
                       result.waits, bank_read_wait_limit()));
      if (result.waits > write_waits)
        write_waits = result.waits;
      write_commands++;
      if (result.setup_time - previous > write_longest)
        write_longest = result.setup_time - previous;
      previous = result.setup_time;
      if (storm_record >= last)
        break;
      apb_access(1'b1, REG_MEM_CMD, 32'd2, 4'hF, result, 1'b1);
    end
    storm_armed = 1'b0;
    poll_running--;
  endtask

  // Terminals with a complete burst in records first to last
  function automatic logic [31:0] burst_terminals(input int first, input int last);
    logic [31:0] mask;
    mask = '0;
    for (int burst = 0; burst < burst_count; burst++)
      if (burst_last_record[burst] >= first && burst_last_record[burst] <= last)
        mask[burst_terminal[burst]] = 1'b1;
    return mask;
  endfunction

  task automatic test_write_storms(input string storm_case = "write_storms", input int storm_offsets = 0);
    logic [31:0] value;
    logic [63:0] data;
    logic [63:0] image;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] complete;
    logic [31:0] hot_data;
    bit touched [32][64];
    int skid;
    int highest;
    int overall;
    int first;
    int last;
    int burst;
    int bursts;
    int pattern_first;
    int good_first;
    int lead_terminal;
    int hot_terminal;
    int hot_word;
    int offsets;
    int offset;
    int target;
    int errors_before;
    int errors;
    int failed;
    longint latency;
    longint slowest;
    real aligned;
    string label;
    power_on_reset();
    open_case(storm_case);
    sink_mode = SINK_READY;
    find_segments();
    if (!case_has_averages || !case_exact) begin
      fail($sformatf("case %s must give the averages and an exact order", storm_case));
      return;
    end
    burst = 0;
    overall = 0;
    for (int segment = 0; segment < segment_first.size(); segment++) begin
      first = segment_first[segment];
      last = segment_last[segment];
      bursts = 0;
      while (burst + bursts < burst_count && burst_last_record[burst + bursts] <= last)
        bursts++;
      complete = burst_terminals(first, last);
      if (bursts < 1) begin
        fail($sformatf("case %s: segment %0d does not end with a complete burst", storm_case, segment));
        break;
      end
      if (bursts >= 2 && burst_last_record[burst] == first + 63) begin
        lead_terminal = burst_terminal[burst];
        pattern_first = burst_last_record[burst] + 1;
      end else begin
        lead_terminal = -1;
        pattern_first = first;
      end
      good_first = burst_last_record[burst + bursts - 1] - 63;

      // The written word is that of the rotation's first bank 1 bin. Its bins must all be bin 0s of one terminal
      // with one sample and the averages flag clear, so that every fold and every APB write leave the even half
      // alike, whatever their order, and only APB writes the odd half.
      hot_terminal = -1;
      for (int index = pattern_first; index < good_first && hot_terminal < 0; index++)
        if (stim_mem[index][39:38] == 2'(WRITE_BANK)) begin
          hot_terminal = stim_mem[index][42:38];
          hot_word = 32 * (hot_terminal / 4) + stim_mem[index][37:33];
          hot_data = stim_mem[index][31:0];
        end
      if (hot_terminal < 0 || complete[hot_terminal]) begin
        fail($sformatf("case write_storms: segment %0d has no bank %0d word to write", segment, WRITE_BANK));
        break;
      end
      for (int index = first; index <= last; index++)
        if (stim_mem[index][42:38] == hot_terminal && stim_mem[index][37:33] == 5'(hot_word % 32) &&
            (stim_mem[index][37:32] != 6'd0 || stim_mem[index][31:0] != hot_data))
          fail($sformatf("case write_storms: record %0d meets the written word with another bin", index));
      low = avg_mem[256 * WRITE_BANK + hot_word][31:0];

      // Halves folded by the rotation's bins, for terminals without a complete burst
      foreach (touched[t, b])
        touched[t][b] = 1'b0;
      for (int index = pattern_first; index < good_first; index++)
        if (!complete[stim_mem[index][42:38]])
          touched[stim_mem[index][42:38]][stim_mem[index][37:32]] = 1'b1;

      target = 0;
      for (int index = first + 1; index <= pattern_first; index++)
        target += int'(stim_mem[index][59:44]);
      offsets = segment == 0 ? WRITE_CASE_OFFSETS : $size(WRITE_ROW_OFFSETS);
      if (storm_offsets != 0)
        offsets = storm_offsets;
      highest = 0;
      errors = segment_errors(first, last);
      failed = 0;
      slowest = 0;
      for (int trial = 0; trial < offsets; trial++) begin
        offset = (segment == 0 || storm_offsets != 0) ? trial : WRITE_ROW_OFFSETS[trial];
        label = $sformatf("%s, segment %0d behind terminal %0d, AVG%0d word %0d, offset %0d", storm_case, segment,
                          lead_terminal, WRITE_BANK, hot_word, offset);
        errors_before = error_count;

        // From reset, with the write data of this trial in place
        power_on_reset();
        case_active = 1'b0;
        high = 32'hC3A5_0000 | 32'(segment << 8) | 32'(offset);
        reg_write(REG_MEM_ADDR, mem_address(WRITE_BANK, hot_word));
        reg_write(REG_MEM_WDATA_LO, low);
        reg_write(REG_MEM_WDATA_HI, high);

        // Writes from offset cycles after the rotation's first bin
        storm_record = -1;
        storm_armed = 1'b0;
        fork
          mem_write_phase(target + offset, good_first - 1);
        join_none
        wait (storm_armed);
        @(negedge clk);
        aligned = (storm_setup_edge - $realtime - clk_period_ns / 2.0) / clk_period_ns;
        while (aligned >= target + offset + 1) begin
          @(negedge clk);
          aligned = (storm_setup_edge - $realtime - clk_period_ns / 2.0) / clk_period_ns;
        end
        if (aligned < target + offset)
          fail($sformatf("%s: first MEM_CMD write set up %.2f clk cycles after the first bin, %0d wanted", label,
                         aligned, target + offset));
        aligned -= target;
        play_records(first, last);

        // Fill and errors right after the good burst's bin 63
        repeat (20) @(negedge clk);
        while (poll_running != 0)
          @(negedge clk);
        reg_read(REG_SKID_MAX, value);
        skid = int'(value);
        if (skid > highest)
          highest = skid;
        if (skid > SKID_LIMIT)
          fail($sformatf("%s: SKID_MAX %0d, over the skid buffer's %0d bins", label, skid, SKID_LIMIT));
        reg_read(REG_ERR_COUNT, value);
        if (int'(value) != errors)
          fail($sformatf("%s: ERR_COUNT %0d, expected %0d", label, value, errors));
        $display("%s (%.2f): %0d MEM_CMD writes, at most %.1f clk cycles apart and %0d waits, SKID_MAX %0d, ERR_COUNT %0d",
                 label, aligned, write_commands, write_longest / clk_period_ns, write_waits, skid, value);

        // Updates against the model, in order
        wait_idle(label);
        if (rx_updates != bursts || rx_in_update != 0) begin
          fail($sformatf("%s: %0d updates and %0d beats for %0d bursts", label, rx_updates, rx_count, bursts));
        end else begin
          mismatch_count = 0;
          for (int beat = 0; beat < 16 * bursts; beat++)
            if (rx_beat[beat] !== exp_mem[16 * burst + beat][41:0]) begin
              mismatch_count++;
              if (mismatch_count <= 4)
                show_beat_mismatch(16 * burst + beat, exp_mem[16 * burst + beat][41:0], rx_beat[beat]);
            end
          if (mismatch_count != 0)
            fail($sformatf("%s: %0d beats differ from the model", label, mismatch_count));
          latency = rx_update_cycle[0] - record_cycle[burst_last_record[burst]];
          if (latency > slowest)
            slowest = latency;
        end
        reg_check(REG_UPDATE_COUNT, bursts, label);
        reg_check(REG_DROP_COUNT, 32'd0, label);
        reg_check(REG_AVG_FLAGS, complete, label);
        reg_check(REG_TAPS_FLAGS, complete, label);
        reg_check(REG_STATUS, 32'd0, label);

        // Averages of the complete bursts, the rotation's halves and the written word
        for (int t = 0; t < 32; t++)
          if (complete[t])
            for (int word = 0; word < 32; word++)
              mem_check(t % 4, 32 * (t / 4) + word, avg_mem[256 * (t % 4) + 32 * (t / 4) + word],
                        $sformatf("%s, terminal %0d averages", label, t));
        for (int t = 0; t < 32; t++)
          for (int word = 0; word < 32; word++)
            if ((touched[t][2 * word] || touched[t][2 * word + 1]) &&
                !(t % 4 == WRITE_BANK && 32 * (t / 4) + word == hot_word)) begin
              mem_read(t % 4, 32 * (t / 4) + word, data);
              image = avg_mem[256 * (t % 4) + 32 * (t / 4) + word];
              if ((touched[t][2 * word] && data[31:0] !== image[31:0]) ||
                  (touched[t][2 * word + 1] && data[63:32] !== image[63:32]))
                fail($sformatf("%s: terminal %0d AVG%0d word %0d reads %016h, the model %016h", label, t, t % 4,
                               32 * (t / 4) + word, data, image));
            end
        mem_check(WRITE_BANK, hot_word, {high, low}, $sformatf("%s, written word", label));
        if (error_count != errors_before)
          failed++;
      end
      $display("%s, segment %0d behind terminal %0d: %0d trials, %0d failed, highest SKID_MAX %0d, ERR_COUNT %0d, terminal %0d update after %0d cycles at most",
               storm_case, segment, lead_terminal, offsets, failed, highest, errors, lead_terminal, slowest);
      if (highest > overall)
        overall = highest;
      burst += bursts;
    end
    $display("FIGURE %s_skid_high_water %0d", storm_case, overall);
  endtask

  task automatic test_arbitration();
    logic [31:0] value;
    int bank;
    int alone;
    longint last_bin;
    longint latency;
    longint longest;
    power_on_reset();
    open_case("arbitration");
    bank = -1;
    for (int index = 0; index < stim_count && bank < 0; index++)
      if (stim_mem[index][63:60] == 4'd0)
        bank = stim_mem[index][39:38];
    for (int index = 0; index < stim_count; index++)
      if (stim_mem[index][63:60] == 4'd0 && stim_mem[index][39:38] != 2'(bank))
        fail($sformatf("case arbitration: record %0d is not on bank %0d", index, bank));
    sink_mode = SINK_READY;
    current_terminal = bank;
    begin_case(100);
    fork
      poll_bank(bank);
    join_none
    wait_case_end();
    stop_pollers();
    check_case(2);

    // Weight reads at a shared bank
    // Whole bursts leave the weight pipeline in the arbitration, where each read waits behind at most two accesses
    // of others. We hold every update whose predecessor had completed before its last bin, and so found IFFT_X
    // free, to the as-built latency plus WEIGHT_WAIT_EXTRA.
    alone = 0;
    longest = 0;
    if (rx_updates != burst_count) begin
      fail($sformatf("case arbitration: %0d updates for %0d bursts", rx_updates, burst_count));
    end else begin
      for (int update = 0; update < rx_updates; update++) begin
        last_bin = record_cycle[burst_last_record[update]];
        if (update == 0 || rx_update_cycle[update - 1] < last_bin) begin
          alone++;
          latency = rx_update_cycle[update] - last_bin;
          if (latency > longest)
            longest = latency;
          if (latency > LATENCY_AS_BUILT + WEIGHT_WAIT_EXTRA)
            fail($sformatf("case arbitration: update %0d took %0d cycles with IFFT_X free, over %0d", update, latency,
                           LATENCY_AS_BUILT + WEIGHT_WAIT_EXTRA));
        end
      end
    end
    if (alone == 0)
      fail("case arbitration: no update found IFFT_X free");
    $display("Case arbitration: %0d updates found IFFT_X free, the longest took %0d cycles", alone, longest);

    // Skid high-water mark
    reg_read(REG_SKID_MAX, value);
    $display("FIGURE skid_high_water %0d", value);
    if (value > SKID_LIMIT)
      fail($sformatf("skid high-water mark %0d over the depth %0d", value, SKID_LIMIT));
    else if (value > BACKLOG_LIMIT)
      fail($sformatf("skid high-water mark %0d over the worst backlog %0d", value, BACKLOG_LIMIT));
    if (value == 0)
      fail("SKID_MAX is 0 after three requesters met on one bank");
    reg_write(REG_SKID_MAX, 32'hFFFF_FFFF);
    reg_check(REG_SKID_MAX, 32'd0, "SKID_MAX after its write-clear");
  endtask

  // Register and memory access

  localparam logic [11:0] REGISTER_LIST [16] = '{REG_ID, REG_CTRL, REG_NOISE_INIT, REG_STATUS, REG_ERR_COUNT,
    REG_DROP_COUNT, REG_UPDATE_COUNT, REG_SKID_MAX, REG_AVG_FLAGS, REG_TAPS_FLAGS, REG_MEM_ADDR, REG_MEM_WDATA_LO,
    REG_MEM_WDATA_HI, REG_MEM_CMD, REG_MEM_RDATA_LO, REG_MEM_RDATA_HI};

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      REG_ID:         return ID_VALUE;
      REG_CTRL:       return CTRL_RESET;
      REG_NOISE_INIT: return NOISE_INIT_RESET;
      default:        return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input logic [11:0] addr);
    case (addr)
      REG_CTRL:                                           return CTRL_MASK;
      REG_MEM_ADDR:                                       return MEM_ADDR_MASK;
      REG_NOISE_INIT, REG_MEM_WDATA_LO, REG_MEM_WDATA_HI: return 32'hFFFF_FFFF;
      default:                                            return 32'd0;
    endcase
  endfunction

  task automatic check_reset_values(input string when);
    for (int index = 0; index < 16; index++)
      reg_check(REGISTER_LIST[index], reset_value(REGISTER_LIST[index]), when);
  endtask

  function automatic logic [31:0] lane_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // Byte lanes, patterns and random merges on one RW register
  task automatic check_rw_register(input logic [11:0] addr, input logic [31:0] mask);
    logic [31:0] model;
    logic [31:0] value;
    logic [3:0] strb;
    string when;
    when = $sformatf("RW test of %s", reg_name(addr));
    reg_write(addr, 32'hFFFF_FFFF);
    reg_check(addr, mask, when);
    reg_write(addr, 32'h0000_0000);
    reg_check(addr, 32'd0, when);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(addr, 32'hFFFF_FFFF, 4'(1 << lane));
      reg_check(addr, mask & lane_mask(4'(1 << lane)), $sformatf("%s, lane %0d set", when, lane));
      reg_write(addr, 32'h0000_0000, 4'(1 << lane));
      reg_check(addr, 32'd0, $sformatf("%s, lane %0d cleared", when, lane));
    end
    reg_write(addr, 32'h5555_5555);
    reg_check(addr, mask & 32'h5555_5555, when);
    reg_write(addr, 32'hAAAA_AAAA);
    reg_check(addr, mask & 32'hAAAA_AAAA, when);
    reg_write(addr, 32'h1234_5678, 4'b0000);
    reg_check(addr, mask & 32'hAAAA_AAAA, $sformatf("%s, no strobes", when));
    model = mask & 32'hAAAA_AAAA;
    for (int trial = 0; trial < 6; trial++) begin
      value = $urandom();
      strb = 4'($urandom());
      reg_write(addr, value, strb);
      model = ((model & ~lane_mask(strb)) | (value & lane_mask(strb))) & mask;
      reg_check(addr, model, $sformatf("%s, strobes %04b", when, strb));
    end
  endtask

  // Words of a memory that toggle every address bit
  function automatic int pattern_word(input int memory, input int index);
    int depth;
    depth = memory < 5 ? 256 : 64;
    if (index == 0)
      return 0;
    if (index == 1)
      return depth - 1;
    return (1 << (index - 2)) ^ (index % 2 == 1 ? depth - 1 : 0);
  endfunction

  function automatic int pattern_count(input int memory);
    return memory < 5 ? 10 : 8;
  endfunction

  function automatic logic [63:0] pattern_data(input int memory, input int word, input bit inverted);
    logic [63:0] data;
    data = {8'(memory), 8'(word), 16'hA5C3 ^ 16'(word * 769), ~8'(memory), ~8'(word), 16'h3C5A ^ 16'(memory * 4099)};
    return inverted ? ~data : data;
  endfunction

  task automatic check_memories();
    for (int pass = 0; pass < 2; pass++) begin
      for (int memory = 0; memory < 8; memory++)
        for (int index = 0; index < pattern_count(memory); index++)
          mem_write(memory, pattern_word(memory, index), pattern_data(memory, pattern_word(memory, index), pass[0]));
      for (int memory = 0; memory < 8; memory++)
        for (int index = 0; index < pattern_count(memory); index++)
          mem_check(memory, pattern_word(memory, index), pattern_data(memory, pattern_word(memory, index), pass[0]),
                    $sformatf("memory pattern %0d", pass));
    end
  endtask

  // A MEM_CMD write that must be refused at once, with MEM_RDATA and the addressed word untouched
  task automatic mem_cmd_refused(input logic [31:0] address, input logic [31:0] command, input string when, input int wait_bound);
    apb_result_t result;
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_MEM_RDATA_LO, low);
    reg_read(REG_MEM_RDATA_HI, high);
    reg_write(REG_MEM_ADDR, address);
    reg_write(REG_MEM_WDATA_LO, 32'hDEAD_0000 | command[15:0]);
    reg_write(REG_MEM_WDATA_HI, 32'hBEEF_0000 | address[15:0]);
    apb_access(1'b1, REG_MEM_CMD, command, 4'hF, result);
    if (result.aborted || !result.slverr)
      fail($sformatf("%s: MEM_CMD %0h at MEM_ADDR %03h gave no PSLVERR", when, command, address));
    if (result.waits > wait_bound)
      fail($sformatf("%s: refused MEM_CMD took %0d wait cycles, a register access %0d", when, result.waits, wait_bound));
    reg_check(REG_MEM_RDATA_LO, low, when);
    reg_check(REG_MEM_RDATA_HI, high, when);
  endtask

  // An accepted memory command right after an access that ended with PSLVERR, write and then read
  task automatic mem_cmd_after_error(input int memory, input int word, input logic [63:0] data, input bit refused_first);
    apb_result_t result;
    string when;
    when = $sformatf("MEM_CMD on memory %0d word %0d after %s", memory, word,
                     refused_first ? "a refused MEM_CMD" : "an unmapped access");
    reg_write(REG_MEM_ADDR, mem_address(memory, word));
    reg_write(REG_MEM_WDATA_LO, data[31:0]);
    reg_write(REG_MEM_WDATA_HI, data[63:32]);
    for (int command = 2; command >= 1; command--) begin
      if (refused_first)
        reg_expect_error(1'b1, REG_MEM_CMD, 32'd3, when);
      else
        reg_expect_error(command == 2, 12'h04C, 32'd2, when);
      apb_access(1'b1, REG_MEM_CMD, 32'(command), 4'hF, result);
      if (result.aborted || result.slverr || result.rdata !== '0)
        fail($sformatf("%s: command %0d gave PSLVERR %0d and PRDATA %08h", when, command, result.slverr, result.rdata));
    end
    reg_check(REG_MEM_RDATA_LO, data[31:0], when);
    reg_check(REG_MEM_RDATA_HI, data[63:32], when);
  endtask

  // Memory writes with scan_en high must not land. Every clock gate is open meanwhile, and in a netlist
  // with stitched chains every flop shifts, so an access may never complete and the ports carry shifted
  // values. The port checks therefore pause until both resets, which end the open accesses and clear the
  // control state before scan_en falls. The words are then read back.
  bit scan_writes_done = 1'b0;

  task automatic check_scan_enable_writes();
    int word;
    word = pattern_word(0, 2);
    @(negedge clk);
    scan_en = 1'b1;
    core_checks_on = 1'b0;
    apb_checks_on = 1'b0;
    // fork-join_none and a flag here, as below
    scan_writes_done = 1'b0;
    fork
      begin
        apb_result_t result;
        for (int memory = 0; memory < 8; memory++) begin
          apb_access(1'b1, REG_MEM_ADDR, mem_address(memory, word), 4'hF, result, 1'b0, 1000);
          apb_access(1'b1, REG_MEM_WDATA_LO, ~pattern_data(memory, word, 1'b1) & 32'hFFFF_FFFF, 4'hF, result, 1'b0, 1000);
          apb_access(1'b1, REG_MEM_WDATA_HI, ~pattern_data(memory, word, 1'b1) >> 32, 4'hF, result, 1'b0, 1000);
          apb_access(1'b1, REG_MEM_CMD, 32'd2, 4'hF, result, 1'b0, 1000);
        end
        scan_writes_done = 1'b1;
      end
    join_none
    for (int cycle = 0; cycle < 400 && !scan_writes_done; cycle++)
      @(negedge apb_pclk);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    while (!scan_writes_done)
      @(negedge apb_pclk);
    core_checks_on = 1'b1;
    apb_checks_on = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);
    for (int memory = 0; memory < 8; memory++)
      mem_check(memory, word, pattern_data(memory, word, 1'b1), "word written while scan_en was high");
  endtask

  bit bins_sent = 1'b0;

  task automatic test_apb();
    apb_result_t result;
    logic [31:0] value;
    logic [31:0] noise;
    logic [63:0] data;
    int register_waits;
    power_on_reset();

    // Reset values, with PADDR[1:0] and PPROT ignored
    expect_reset_values("after reset");
    reg_check(12'h001, ID_VALUE, "byte address 001");
    reg_check(12'h002, ID_VALUE, "byte address 002");
    reg_check(12'h007, CTRL_RESET, "byte address 007");

    // Unmapped offsets
    for (int index = 0; index < 11; index++) begin
      logic [11:0] addr;
      addr = index == 0 ? 12'h028 : index == 1 ? 12'h02C : index == 2 ? 12'h048 : index == 3 ? 12'h04C :
             index == 4 ? 12'h080 : index == 5 ? 12'h0FC : index == 6 ? 12'h100 : index == 7 ? 12'h404 :
             index == 8 ? 12'h808 : index == 9 ? 12'hFFC : 12'h02A;
      reg_expect_error(1'b0, addr, '0, "unmapped read");
      reg_expect_error(1'b1, addr, 32'hFFFF_FFFF, "unmapped write");
    end
    expect_reset_values("after unmapped writes");

    // RW fields
    for (int index = 1; index < 16; index++)
      if (writable_bits(REGISTER_LIST[index]) != '0)
        check_rw_register(REGISTER_LIST[index], writable_bits(REGISTER_LIST[index]));

    // No two registers share storage
    reg_write(REG_CTRL, 32'h0015_0561);
    reg_write(REG_NOISE_INIT, 32'h8765_4321);
    reg_write(REG_MEM_ADDR, 32'h0000_05A3);
    reg_write(REG_MEM_WDATA_LO, 32'h0F1E_2D3C);
    reg_write(REG_MEM_WDATA_HI, 32'h4B5A_6978);

    // RO registers ignore writes without an error
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_AVG_FLAGS, 32'hFFFF_FFFF);
    reg_write(REG_TAPS_FLAGS, 32'hFFFF_FFFF);
    reg_write(REG_MEM_RDATA_LO, 32'hFFFF_FFFF);
    reg_write(REG_MEM_RDATA_HI, 32'hFFFF_FFFF);
    reg_check(REG_ID, ID_VALUE, "RO write");
    reg_check(REG_STATUS, 32'd0, "RO write");
    reg_check(REG_AVG_FLAGS, 32'd0, "RO write");
    reg_check(REG_TAPS_FLAGS, 32'd0, "RO write");
    reg_check(REG_MEM_RDATA_LO, 32'd0, "RO write");
    reg_check(REG_MEM_RDATA_HI, 32'd0, "RO write");
    reg_check(REG_MEM_CMD, 32'd0, "MEM_CMD read");
    reg_check(REG_CTRL, 32'h0015_0561, "register aliasing");
    reg_check(REG_NOISE_INIT, 32'h8765_4321, "register aliasing");
    reg_check(REG_MEM_ADDR, 32'h0000_05A3, "register aliasing");
    reg_check(REG_MEM_WDATA_LO, 32'h0F1E_2D3C, "register aliasing");
    reg_check(REG_MEM_WDATA_HI, 32'h4B5A_6978, "register aliasing");

    // Register access time, the bound for refused commands
    register_waits = 0;
    for (int trial = 0; trial < 4; trial++) begin
      apb_access(1'b0, REG_ID, '0, 4'h0, result);
      if (result.waits > register_waits)
        register_waits = result.waits;
    end

    // All eight memories, IFFT buffers while idle
    check_memories();

    // MEM_CMD takes its value whole, whatever PSTRB
    reg_write(REG_MEM_ADDR, mem_address(0, 16));
    reg_write(REG_MEM_CMD, 32'd1, 4'b0000);
    reg_check(REG_MEM_RDATA_LO, pattern_data(0, 16, 1'b1) & 32'hFFFF_FFFF, "MEM_CMD read with no strobes");
    reg_check(REG_MEM_RDATA_HI, pattern_data(0, 16, 1'b1) >> 32, "MEM_CMD read with no strobes");
    mem_read(MEM_STATE, 63, data);
    reg_write(REG_MEM_WDATA_LO, 32'h0F1E_2D3C);
    reg_write(REG_MEM_WDATA_HI, 32'h4B5A_6978);
    reg_check(REG_MEM_RDATA_LO, data[31:0], "MEM_RDATA after a write of MEM_WDATA");

    // Refused commands: bad values, then words above the depth of the 64-word memories
    for (int index = 0; index < 5; index++)
      mem_cmd_refused(mem_address(1, 4), index == 0 ? 32'd0 : index == 1 ? 32'd3 : index == 2 ? 32'd4 :
                      index == 3 ? 32'h0000_0101 : 32'hFFFF_FFFF, "bad MEM_CMD value", register_waits + 1);
    mem_check(1, 4, pattern_data(1, 4, 1'b1), "word after refused commands");
    for (int memory = MEM_STATE; memory <= MEM_IFFT_Y; memory++) begin
      for (int index = 0; index < 8; index++)
        mem_cmd_refused(mem_address(memory, 64 + 63 * (index / 2)), 32'(1 + index % 2), "word above the depth",
                        register_waits + 1);
      for (int index = 0; index < 3; index++)
        mem_check(memory, index == 0 ? 0 : index == 1 ? 63 : 61,
                  pattern_data(memory, index == 0 ? 0 : index == 1 ? 63 : 61, 1'b1), "word after refused writes above the depth");
    end

    // Errors do not stick to the next memory command, on every kind of port
    for (int index = 0; index < 8; index++)
      mem_cmd_after_error(index < 2 ? 2 : index < 4 ? MEM_PRIOR : index < 6 ? MEM_STATE : MEM_IFFT_X, 9 + index,
                          {32'hC0DE_0000 | 32'(index), ~32'(index)}, index[0]);

    check_scan_enable_writes();

    // With the sink stalled, five bursts fill the pipeline and the queue, and the fifth is dropped
    reg_write(REG_CTRL, CTRL_RESET);
    noise = 32'h0012_3456;
    reg_write(REG_NOISE_INIT, noise);
    clear_receiver();
    sink_mode = SINK_STALLED;
    // fork-join_none and a flag here: Verilator loses a fork's sync variable when it splits this task
    bins_sent = 1'b0;
    fork
      begin
        send_bins(9, 0, 63);
        bins_sent = 1'b1;
      end
    join_none
    repeat (40) @(negedge clk);
    reg_check(REG_STATUS, 32'h0000_0011, "STATUS inside the first burst");
    wait (bins_sent);
    for (int terminal = 10; terminal <= 13; terminal++) begin
      repeat (400 - 128) @(negedge clk);
      send_bins(terminal, 0, 63);
    end
    repeat (300) @(negedge clk);
    reg_check(REG_STATUS, 32'h0000_000B, "STATUS with the sink stalled and the queue full");
    reg_check(REG_DROP_COUNT, 32'd1, "queue full");
    reg_check(REG_UPDATE_COUNT, 32'd0, "sink stalled");
    reg_check(REG_AVG_FLAGS, 32'h0000_3E00, "five bursts");

    // Commands to the IFFT buffers are refused at once while an update holds them
    for (int index = 0; index < 4; index++)
      mem_cmd_refused(mem_address(index < 2 ? MEM_IFFT_X : MEM_IFFT_Y, index < 2 ? 5 : 40), 32'(1 + index % 2),
                      "IFFT buffer while held", register_waits + 1);
    reg_check(REG_STATUS, 32'h0000_000B, "STATUS after the refused IFFT accesses");

    // A new burst of a queued terminal removes its update at its bin 0, and its own update is queued later
    bins_sent = 1'b0;
    fork
      begin
        send_bins(12, 0, 63);
        bins_sent = 1'b1;
      end
    join_none
    repeat (10) @(negedge clk);
    reg_check(REG_DROP_COUNT, 32'd2, "bin 0 of a queued terminal");
    reg_check(REG_STATUS, 32'h0000_0017, "STATUS inside the burst of a queued terminal");
    wait (bins_sent);
    repeat (100) @(negedge clk);
    reg_check(REG_DROP_COUNT, 32'd2, "burst of a queued terminal");
    reg_check(REG_STATUS, 32'h0000_000B, "STATUS after the queued update was replaced");

    // Malformed bursts, one with a skipped bin and one cut by another terminal's bin 0 (whose burst
    // completes and whose update meets a full queue)
    send_bins(14, 0, 63, 5);
    repeat (20) @(negedge clk);
    reg_check(REG_ERR_COUNT, 32'd1, "skipped bin");
    reg_check(REG_STATUS, 32'h0000_000B, "STATUS after a broken burst");
    send_bins(15, 0, 20);
    send_bins(16, 0, 63);
    repeat (100) @(negedge clk);
    reg_check(REG_ERR_COUNT, 32'd2, "burst cut by another terminal");
    reg_check(REG_DROP_COUNT, 32'd3, "update onto a full queue");

    // Once the sink is released, terminals 9, 10, 11 and the second burst of 12 complete
    sink_mode = SINK_RANDOM;
    wait_idle("after the sink was released");
    sink_mode = SINK_READY;
    if (rx_updates != 4 || rx_update_terminal[0] != 9 || rx_update_terminal[1] != 10 || rx_update_terminal[2] != 11 ||
        rx_update_terminal[3] != 12)
      fail($sformatf("expected updates of terminals 9, 10, 11, 12, received %0d updates, the first for terminal %0d",
                     rx_updates, rx_updates > 0 ? rx_update_terminal[0] : -1));
    reg_check(REG_STATUS, 32'd0, "STATUS when idle");
    reg_check(REG_UPDATE_COUNT, 32'd4, "after the stall");
    reg_check(REG_DROP_COUNT, 32'd3, "after the stall");
    reg_check(REG_ERR_COUNT, 32'd2, "after the stall");
    reg_check(REG_AVG_FLAGS, 32'h0001_3E00, "after the stall");
    reg_check(REG_TAPS_FLAGS, 32'h0000_1E00, "after the stall");
    mem_check(MEM_STATE, 2 * 13, {32'd0, noise}, "noise of a dropped update's terminal");
    mem_check(MEM_STATE, 2 * 16, {32'd0, noise}, "noise of terminal 16");
    for (int terminal = 9; terminal <= 12; terminal++) begin
      mem_read(MEM_STATE, 2 * terminal + 1, data);
      if (data[63:16] != 48'd1 || data[15:6] != '0)
        fail($sformatf("terminal %0d STATE word %016h, expected a count of 1", terminal, data));
      for (int word = 0; word < 8; word++)
        mem_check(MEM_PRIOR, 8 * terminal + word, received_word(rx_last_update_of[terminal], word),
                  $sformatf("terminal %0d prior taps", terminal));
    end

    // Write-clears, one counter at a time
    reg_read(REG_SKID_MAX, value);
    if (value > SKID_LIMIT)
      fail($sformatf("SKID_MAX %0d over the skid depth", value));
    reg_write(REG_ERR_COUNT, 32'h0000_1234);
    reg_check(REG_ERR_COUNT, 32'd0, "ERR_COUNT write-clear");
    reg_check(REG_DROP_COUNT, 32'd3, "ERR_COUNT write-clear");
    reg_check(REG_UPDATE_COUNT, 32'd4, "ERR_COUNT write-clear");
    reg_check(REG_SKID_MAX, value, "ERR_COUNT write-clear");
    reg_write(REG_DROP_COUNT, 32'h0000_0000, 4'b0000);
    reg_check(REG_DROP_COUNT, 32'd0, "DROP_COUNT write-clear with no strobes");
    reg_check(REG_UPDATE_COUNT, 32'd4, "DROP_COUNT write-clear");
    reg_check(REG_SKID_MAX, value, "DROP_COUNT write-clear");
    reg_write(REG_UPDATE_COUNT, 32'hFFFF_FFFF);
    reg_check(REG_UPDATE_COUNT, 32'd0, "UPDATE_COUNT write-clear");
    reg_check(REG_SKID_MAX, value, "UPDATE_COUNT write-clear");
    reg_write(REG_SKID_MAX, 32'h0000_0001);
    reg_check(REG_SKID_MAX, 32'd0, "SKID_MAX write-clear");
    reg_check(REG_AVG_FLAGS, 32'h0001_3E00, "after the write-clears");
    reg_check(REG_TAPS_FLAGS, 32'h0000_1E00, "after the write-clears");
    reg_check(REG_CTRL, CTRL_RESET, "after the write-clears");
    reg_check(REG_NOISE_INIT, noise, "after the write-clears");

    $display("Longest APB wait: %0d apb_pclk cycles", apb_max_waits);
  endtask

  // Resets

  task automatic test_reset_core();
    apb_result_t result;
    realtime assert_time;
    realtime release_time;
    logic [31:0] value;
    logic [63:0] data;
    int updates_at_reset;
    power_on_reset();

    // Core reset in mid-traffic and in mid-access, with the sink stalled inside an update, a burst open
    // and a write pending
    reg_write(REG_CTRL, 32'h0015_0561);
    reg_write(REG_NOISE_INIT, 32'h0000_4321);
    clear_receiver();
    sink_mode = SINK_READY;
    send_bins(9, 0, 63);
    for (int wait_cycles = 0; wait_cycles < 2000 && rx_count < 3; wait_cycles++)
      @(negedge clk);
    sink_mode = SINK_STALLED;
    if (rx_count < 3)
      fail("no output for terminal 9 within 2000 cycles");
    fork
      send_bins(10, 0, 63);
    join_none
    repeat (20) @(negedge clk);
    apb_acquire();
    fork
      apb_transfer(1'b1, REG_NOISE_INIT, 32'h00AB_CDEF, 4'hF, 400, result);
      begin
        repeat (3) @(negedge apb_pclk);
        if (!m_axis_coef_tvalid)
          fail("m_axis_coef_tvalid low with the sink stalled inside an update");
        rst_n = 1'b0;
        assert_time = $realtime;
        updates_at_reset = rx_updates;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    apb_release();
    sink_mode = SINK_READY;

    // The APB side sees the core in reset until the second apb_pclk edge after rst_n rises
    repeat (3) @(negedge apb_pclk);
    if (result.aborted || result.slverr)
      fail("write pending across the core reset did not complete cleanly");
    if (result.done_time > release_time)
      $display("Core reset in mid-update; the pending write completed after the reset");
    else
      $display("Core reset in mid-update; the pending write completed inside the reset");
    reg_check(REG_NOISE_INIT, result.done_time > release_time ? 32'h00AB_CDEF : NOISE_INIT_RESET, "write pending across the core reset");
    reg_check(REG_CTRL, CTRL_RESET, "after the core reset");
    repeat (300) @(negedge clk);
    check_idle_after_core_reset("after the core reset in mid-traffic");
    repeat (1200) @(negedge clk);
    if (rx_updates != updates_at_reset || rx_in_update != 0)
      fail("output beats after the core reset, with no burst since");
    reg_check(REG_ERR_COUNT, 32'd0, "bins after the core reset");
    reg_check(REG_STATUS, 32'd0, "bins after the core reset");
    reg_check(REG_UPDATE_COUNT, 32'd0, "after the core reset");

    // A memory command pending across the core reset runs on MEM_ADDR and MEM_WDATA as the reset leaves
    // them, so it writes 0 to word 0 of AVG0. The core may also have run it once before the reset, and the
    // memories keep that word.
    mem_write(0, 0, 64'h0123_4567_89AB_CDEF);
    mem_write(MEM_PRIOR, 5, 64'h1111_2222_3333_4444);
    reg_write(REG_MEM_ADDR, mem_address(MEM_PRIOR, 5));
    reg_write(REG_MEM_WDATA_LO, 32'h5A5A_0005);
    reg_write(REG_MEM_WDATA_HI, 32'hA5A5_0005);
    apb_acquire();
    fork
      apb_transfer(1'b1, REG_MEM_CMD, 32'd2, 4'hF, 400, result);
      begin
        repeat (3) @(negedge apb_pclk);
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    apb_release();
    repeat (4) @(negedge apb_pclk);
    if (result.aborted || result.slverr)
      fail("memory command pending across the core reset did not complete cleanly");
    if (result.done_time > release_time) begin
      mem_check(0, 0, 64'd0, "memory command completed after the core reset");
      mem_read(MEM_PRIOR, 5, data);
      if (data !== 64'h1111_2222_3333_4444 && data !== 64'hA5A5_0005_5A5A_0005)
        fail($sformatf("memory command across the core reset left PRIOR word 5 at %016h", data));
    end else begin
      mem_check(0, 0, 64'h0123_4567_89AB_CDEF, "memory command completed inside the core reset");
      mem_check(MEM_PRIOR, 5, 64'hA5A5_0005_5A5A_0005, "memory command completed inside the core reset");
    end

    // An access in the first apb_pclk cycle after rst_n rises is refused, and the next one works
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    apb_acquire();
    @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_transfer(1'b1, REG_NOISE_INIT, 32'h0000_7777, 4'hF, APB_WAIT_LIMIT, result, 1'b1);
    if (result.aborted || !result.slverr || result.waits != 0)
      fail($sformatf("access in the first apb_pclk cycle after rst_n rose: PSLVERR %0d after %0d waits, expected at once",
                     result.slverr, result.waits));
    apb_transfer(1'b0, REG_NOISE_INIT, '0, 4'h0, APB_WAIT_LIMIT, result);
    if (result.aborted || result.slverr || result.rdata !== NOISE_INIT_RESET)
      fail($sformatf("access just after the refused one: PSLVERR %0d, NOISE_INIT %08h", result.slverr, result.rdata));
    apb_release();

    // With rst_n low, an access set up at the first or second apb_pclk edge after apb_presetn rises waits for the
    // core, and one set up at the third is refused
    for (int setup_edge = 1; setup_edge <= 3; setup_edge++) begin
      @(negedge clk);
      rst_n = 1'b0;
      apb_acquire();
      @(negedge apb_pclk);
      apb_presetn = 1'b0;
      repeat (4) @(negedge apb_pclk);
      apb_presetn = 1'b1;
      repeat (setup_edge - 1) @(negedge apb_pclk);
      fork
        apb_transfer(1'b0, REG_ID, '0, 4'h0, 400, result, 1'b1);
        #2000.0 rst_n = 1'b1;
      join
      apb_release();
      if (setup_edge < 3 ? result.aborted || result.slverr || result.rdata !== ID_VALUE || result.waits < 40
                         : result.aborted || !result.slverr || result.rdata !== '0 || result.waits != 0)
        fail($sformatf("read of ID set up at edge %0d after apb_presetn with rst_n low: PSLVERR %0d, PRDATA %08h after %0d waits",
                       setup_edge, result.slverr, result.rdata, result.waits));
    end

    // Stale words in memory must not leak into the first updates after reset
    for (int word = 0; word < 8; word++) begin
      mem_write(MEM_PRIOR, 8 * 3 + word, {$urandom(), $urandom()});
      mem_write(MEM_PRIOR, 8 * 17 + word, {$urandom(), $urandom()});
    end
    mem_write(MEM_STATE, 2 * 3, {$urandom(), $urandom()});
    mem_write(MEM_STATE, 2 * 3 + 1, {$urandom(), $urandom()});
    mem_write(MEM_STATE, 2 * 30 + 1, {$urandom(), $urandom()});

    // Bins while in reset are ignored, and the case starts on the third clk edge after rst_n rises
    open_case("reset_repeat");
    @(negedge clk);
    rst_n = 1'b0;
    for (int bin = 0; bin < 10; bin++) begin
      @(negedge clk);
      drive_bin(3, bin, $urandom());
      @(negedge clk);
      drive_idle_bin();
    end
    rst_n = 1'b1;
    begin_case(2);
    wait_case_end();
    check_case(1);
  endtask

  task automatic check_idle_after_core_reset(input string when);
    reg_check(REG_AVG_FLAGS, 32'd0, when);
    reg_check(REG_TAPS_FLAGS, 32'd0, when);
    reg_check(REG_DROP_COUNT, 32'd0, when);
    reg_check(REG_MEM_ADDR, 32'd0, when);
  endtask

  // apb_presetn pulses while a case runs and the poller keeps the bus busy
  int apb_resets_done = 0;
  int apb_resets_mid_access = 0;
  int apb_resets_mid_command = 0;
  logic [31:0] held_wdata = '0;

  task automatic apb_reset_storm(input int count);
    apb_result_t result;
    logic [31:0] expected;
    logic [11:0] addr;
    for (int pulse = 0; pulse < count; pulse++) begin
      repeat ($urandom_range(250, 700)) @(negedge clk);
      if (pulse % 2 == 1)
        for (int tries = 0; tries < 2000 && !poll_in_mem_cmd; tries++)
          @(negedge clk);
      #($urandom_range(0, 40));
      while (stim_apb_queue.size() != 0)
        @(negedge clk);

      // Pulse
      reset_window = 1'b1;
      if (apb_busy)
        apb_resets_mid_access++;
      if (poll_in_mem_cmd && apb_busy)
        apb_resets_mid_command++;
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_resets_done++;
      #($urandom_range(100, 180));
      while (apb_busy)
        @(negedge apb_pclk);
      apb_busy = 1'b1;

      // First access in the first apb_pclk cycle after the release
      case (pulse % 3)
        0: begin addr = REG_CTRL; expected = ctrl_shadow; end
        1: begin addr = REG_NOISE_INIT; expected = noise_shadow; end
        default: begin addr = REG_MEM_WDATA_LO; expected = held_wdata; end
      endcase
      @(negedge apb_pclk);
      apb_presetn = 1'b1;
      apb_transfer(1'b0, addr, '0, 4'h0, 40, result, 1'b1);
      if (result.aborted || result.slverr || result.rdata !== expected)
        fail($sformatf("first access after apb_presetn: %s reads %08h (PSLVERR %0d), expected %08h",
                       reg_name(addr), result.rdata, result.slverr, expected));
      apb_busy = 1'b0;
      reset_window = 1'b0;
    end
  endtask

  // Register reads during the APB resets, dropping those cut short
  task automatic poll_registers();
    apb_result_t result;
    logic [63:0] data;
    bit ok;
    int received_before;
    int received_after;
    int terminal;
    poll_running++;
    while (!poll_stop) begin
      case ($urandom_range(0, 3))
        0: begin
          received_before = rx_updates;
          apb_access(1'b0, REG_UPDATE_COUNT, '0, 4'h0, result, 1'b1);
          received_after = rx_updates;
          if (!result.aborted && (result.slverr || int'(result.rdata) < received_before || int'(result.rdata) > received_after))
            fail($sformatf("UPDATE_COUNT reads %0d with %0d to %0d updates received", result.rdata, received_before, received_after));
        end
        1: begin
          apb_access(1'b0, REG_CTRL, '0, 4'h0, result, 1'b1);
          if (!result.aborted && (result.slverr || result.rdata !== ctrl_shadow))
            fail($sformatf("CTRL reads %08h, last written %08h", result.rdata, ctrl_shadow));
        end
        2: begin
          apb_access(1'b0, REG_ERR_COUNT, '0, 4'h0, result, 1'b1);
          if (!result.aborted && (result.slverr || result.rdata > meta_err))
            fail($sformatf("ERR_COUNT reads %0d", result.rdata));
        end
        default: begin
          terminal = current_terminal;
          received_before = rx_updates_of[terminal];
          mem_read_background(MEM_STATE, 2 * terminal + 1, data, ok);
          received_after = rx_updates_of[terminal];
          if (ok && received_before > 0 && (data[31:16] < received_before || data[31:16] > received_after + 1))
            fail($sformatf("terminal %0d count %0d with %0d to %0d updates received", terminal, data[31:16], received_before, received_after));
        end
      endcase
    end
    poll_running--;
  endtask

  task automatic test_reset_apb();
    apb_result_t result;
    power_on_reset();
    held_wdata = 32'h6C5B_4A39;
    reg_write(REG_MEM_WDATA_LO, held_wdata);
    reg_write(REG_MEM_WDATA_HI, 32'h1827_3645);

    // Case config with APB resets throughout
    open_case("config");
    sink_mode = SINK_READY;
    begin_case(100);
    fork
      poll_registers();
      apb_reset_storm(12);
    join_none
    wait (apb_resets_done == 12 && !reset_window);
    wait_case_end();
    stop_pollers();
    check_case(1);
    reg_check(REG_MEM_WDATA_LO, held_wdata, "after the APB resets");
    reg_check(REG_MEM_WDATA_HI, 32'h1827_3645, "after the APB resets");
    $display("APB resets: %0d, %0d in mid-access, %0d in a memory command", apb_resets_done, apb_resets_mid_access,
             apb_resets_mid_command);
    if (apb_resets_mid_access == 0 || apb_resets_mid_command == 0)
      fail("no APB reset met an access in progress");

    // Configuration, counters and flags are kept
    reg_write(REG_CTRL, 32'h0015_0561);
    reg_write(REG_NOISE_INIT, 32'h0BAD_F00D);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(negedge apb_pclk);
    apb_acquire();
    apb_presetn = 1'b1;
    apb_transfer(1'b0, REG_UPDATE_COUNT, '0, 4'h0, 40, result, 1'b1);
    apb_release();
    if (result.aborted || result.slverr || result.rdata !== meta_update)
      fail($sformatf("UPDATE_COUNT in the first cycle after apb_presetn: %0d, expected %0d", result.rdata, meta_update));
    reg_check(REG_CTRL, 32'h0015_0561, "after apb_presetn");
    reg_check(REG_NOISE_INIT, 32'h0BAD_F00D, "after apb_presetn");
    reg_check(REG_ERR_COUNT, meta_err, "after apb_presetn");
    reg_check(REG_DROP_COUNT, meta_drop, "after apb_presetn");
    reg_check(REG_AVG_FLAGS, averaged_terminals(), "after apb_presetn");
    reg_check(REG_TAPS_FLAGS, updated_terminals(), "after apb_presetn");
  endtask

  // Each reset alone at its minimum length from a random state, then both together. rst_n falls before
  // the first clk edge, because the RTL's assertions would otherwise judge the core's random state.
  task automatic test_reset_min();
    clear_receiver();
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // rst_n alone, 100 ns. A synchronized reset that starts low makes no edge, so outputs are judged
    // only after the first clock edge in reset.
    #1.0;
    rst_n = 1'b0;
    fork
      #100.0 rst_n = 1'b1;
    join_none
    @(negedge clk);
    core_checks_on = 1'b1;
    wait (rst_n);

    // apb_presetn alone, 100 ns
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    fork
      #100.0 apb_presetn = 1'b1;
    join_none
    @(negedge apb_pclk);
    apb_checks_on = 1'b1;
    wait (apb_presetn);
    repeat (4) @(negedge apb_pclk);

    // The APB side was random while the core left reset and may have written a RW register, so only the
    // registers that it cannot set are checked here
    for (int index = 0; index < 16; index++)
      if (writable_bits(REGISTER_LIST[index]) == '0 && REGISTER_LIST[index] != REG_MEM_RDATA_LO &&
          REGISTER_LIST[index] != REG_MEM_RDATA_HI)
        reg_check(REGISTER_LIST[index], reset_value(REGISTER_LIST[index]), "after each reset alone");

    // Dirty state, then apb_presetn alone keeps it and rst_n alone clears it
    dirty_state();
    @(negedge clk);
    apb_presetn = 1'b0;
    #100.0;
    apb_presetn = 1'b1;
    repeat (2) @(negedge apb_pclk);
    check_dirty_state("after apb_presetn alone");
    @(negedge clk);
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    expect_reset_values("after rst_n alone");

    // Both together
    dirty_state();
    @(negedge clk);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #100.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (10) @(negedge clk);
    expect_reset_values("after both resets");
    ctrl_shadow = CTRL_RESET;
    noise_shadow = NOISE_INIT_RESET;

    // Case reset_repeat with the sink stalled from the first tap until terminal 3's second update waits
    // behind its first, so that the second starts as soon as the first is out
    open_case("reset_repeat");
    sink_mode = SINK_STALLED;
    begin_case(100);
    while (!m_axis_coef_tvalid)
      @(negedge clk);
    repeat (300) @(negedge clk);
    sink_mode = SINK_READY;
    wait_case_end();
    check_case(1);
  endtask

  // Registers, counters and flags away from their reset values
  task automatic dirty_state();
    logic [63:0] data;
    reg_write(REG_NOISE_INIT, 32'h0000_2000);
    clear_receiver();
    send_bins(2, 0, 63);
    send_bins(7, 0, 30, 12);
    wait_idle("dirtying the state");
    reg_write(REG_CTRL, 32'h0015_0561);
    reg_write(REG_MEM_WDATA_LO, 32'h1111_2222);
    reg_write(REG_MEM_WDATA_HI, 32'h3333_4444);
    mem_read(MEM_STATE, 2 * 2, data);
    if (data !== 64'h0000_0000_0000_2000)
      fail($sformatf("noise of terminal 2 reads %016h", data));
  endtask

  task automatic check_dirty_state(input string when);
    reg_check(REG_CTRL, 32'h0015_0561, when);
    reg_check(REG_NOISE_INIT, 32'h0000_2000, when);
    reg_check(REG_ERR_COUNT, 32'd1, when);
    reg_check(REG_UPDATE_COUNT, 32'd1, when);
    reg_check(REG_AVG_FLAGS, 32'h0000_0004, when);
    reg_check(REG_TAPS_FLAGS, 32'h0000_0004, when);
    reg_check(REG_MEM_ADDR, mem_address(MEM_STATE, 4), when);
    reg_check(REG_MEM_WDATA_LO, 32'h1111_2222, when);
    reg_check(REG_MEM_WDATA_HI, 32'h3333_4444, when);
    reg_check(REG_MEM_RDATA_LO, 32'h0000_2000, when);
    reg_check(REG_MEM_RDATA_HI, 32'h0000_0000, when);
  endtask

  // Trial outcomes, four for rst_n (refused, after completion, completion inside the reset,
  // completion after it) and four for apb_presetn (after completion, aborted writes that landed or did not,
  // aborted reads)
  int trial_outcomes [8] = '{default: 0};

  // One access with a reset of one domain at a given offset from its setup phase, which may be negative for rst_n
  task automatic transfer_trial(input bit core_reset, input bit write, input real offset_ns);
    apb_result_t trial;
    apb_result_t follow;
    realtime setup_time;
    realtime assert_time;
    realtime release_time;
    realtime setup_edge;
    logic [31:0] value;
    string label;
    logic [31:0] preset_noise;
    logic [31:0] preset_ctrl;
    logic [31:0] preset_wdata;
    logic [31:0] new_noise;
    preset_noise = 32'h1357_9BDF;
    preset_ctrl = 32'h0025_0560;
    preset_wdata = 32'h2468_ACE0;
    new_noise = ~NOISE_INIT_RESET;
    label = $sformatf("apb_presetn at %.2f ns from the setup phase of a %s", offset_ns, direction(write));
    if (core_reset)
      label = $sformatf("rst_n at %.2f ns from the setup phase of a %s", offset_ns, direction(write));

    reg_write(REG_NOISE_INIT, preset_noise);
    reg_write(REG_CTRL, preset_ctrl);
    reg_write(REG_MEM_WDATA_LO, preset_wdata);

    // Trial access three cycles on, and the reset
    apb_acquire();
    @(negedge apb_pclk);
    setup_time = $realtime + 3 * APB_PERIOD_NS;
    setup_edge = setup_time + 12.5;
    follow.aborted = 1'b1;
    fork
      begin
        repeat (3) @(negedge apb_pclk);
        apb_transfer(write, write ? REG_NOISE_INIT : REG_CTRL, new_noise, 4'hF, 400, trial, 1'b1);
      end
      begin
        #(offset_ns + 3 * APB_PERIOD_NS);
        assert_time = $realtime;
        if (core_reset) begin
          rst_n = 1'b0;
          #107.1;
          rst_n = 1'b1;
          release_time = $realtime;
        end else begin
          apb_presetn = 1'b0;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          #100.0;
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
          release_time = $realtime;
          apb_transfer(1'b0, REG_MEM_WDATA_LO, '0, 4'h0, 40, follow, 1'b1);
        end
      end
    join
    if (core_reset)
      repeat (4) @(negedge apb_pclk);
    apb_release();

    // Outcome. The APB side sees rst_n through a two-flop synchronizer, so the access is refused when rst_n fell
    // before the edge two cycles ahead of its setup edge.
    if (core_reset) begin
      if (assert_time < setup_edge - 2 * APB_PERIOD_NS) begin
        trial_outcomes[0]++;
        if (trial.aborted || !trial.slverr || trial.rdata !== '0 || trial.waits != 0)
          fail($sformatf("%s: PSLVERR %0d, PRDATA %08h after %0d waits, expected a refusal at once", label, trial.slverr,
                         trial.rdata, trial.waits));
        if (write)
          reg_check(REG_NOISE_INIT, NOISE_INIT_RESET, label);
      end else begin
        if (trial.aborted || trial.slverr)
          fail($sformatf("%s: access did not complete cleanly", label));
        if (trial.done_time < release_time) begin
          trial_outcomes[trial.done_time < assert_time ? 1 : 2]++;
          if (!write && trial.rdata !== preset_ctrl)
            fail($sformatf("%s: completed before the reset ended with %08h, expected %08h", label, trial.rdata, preset_ctrl));
          if (write)
            reg_check(REG_NOISE_INIT, NOISE_INIT_RESET, $sformatf("%s, completed before the reset ended", label));
        end else begin
          trial_outcomes[3]++;
          if (!write && trial.rdata !== CTRL_RESET)
            fail($sformatf("%s: completed after the reset with %08h, expected %08h", label, trial.rdata, CTRL_RESET));
          if (write)
            reg_check(REG_NOISE_INIT, new_noise, $sformatf("%s, completed after the reset", label));
        end
      end
      reg_check(REG_CTRL, CTRL_RESET, label);
      reg_check(REG_MEM_WDATA_LO, 32'd0, label);
    end else begin
      if (follow.aborted || follow.slverr || follow.rdata !== preset_wdata)
        fail($sformatf("%s: access in the first cycle after the reset read %08h (PSLVERR %0d), expected %08h", label,
                       follow.rdata, follow.slverr, preset_wdata));
      if (!trial.aborted) begin
        trial_outcomes[4]++;
        if (trial.slverr || trial.done_time > assert_time)
          fail($sformatf("%s: access completed across the reset", label));
        if (!write && trial.rdata !== preset_ctrl)
          fail($sformatf("%s: read %08h, expected %08h", label, trial.rdata, preset_ctrl));
        if (write)
          reg_check(REG_NOISE_INIT, new_noise, label);
      end else if (write) begin
        reg_read(REG_NOISE_INIT, value);
        if (value === new_noise)
          trial_outcomes[5]++;
        else if (value === preset_noise)
          trial_outcomes[6]++;
        else
          fail($sformatf("%s: NOISE_INIT %08h, neither the old %08h nor the new %08h", label, value, preset_noise, new_noise));
      end else begin
        trial_outcomes[7]++;
      end
      reg_check(REG_CTRL, preset_ctrl, label);
      reg_check(REG_MEM_WDATA_LO, preset_wdata, label);
    end
  endtask

  // Phase of rst_n's fall against apb_pclk. Every trial starts at the same phase of clk against apb_pclk, so
  // until rst_n falls it repeats the reference trial edge for edge. The APB side takes rst_n through a two-flop
  // synchronizer, so its outputs at the first two edges after the fall must be those of the reference whether
  // rst_n fell just before or just after an edge. On silicon a fall near an edge reaches some flip-flops in time
  // for it and others not, so an output that changed there would mean a torn decision.
  localparam int PHASE_EDGES = 14;
  localparam logic [31:0] PHASE_OLD = 32'h1111_1111;
  localparam logic [31:0] PHASE_NEW = 32'h2222_2222;

  logic [33:0] phase_reference [PHASE_EDGES];
  logic [33:0] phase_trace [PHASE_EDGES];
  longint phase_start_ps = -1;
  int phase_done_edge = 0;
  int phase_outcomes [4] = '{default: 0};

  // Next negedge of apb_pclk at the phase of the first trial
  task automatic wait_phase_start();
    longint clk_ps;
    longint joint_ps;
    longint now_ps;
    longint start_ps;
    longint a;
    longint b;
    longint remainder;
    clk_ps = 2 * longint'(clk_period_ns * 500.0);
    a = clk_ps;
    b = longint'(APB_PERIOD_NS * 1000.0);
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    joint_ps = clk_ps / a * longint'(APB_PERIOD_NS * 1000.0);
    @(negedge apb_pclk);
    now_ps = longint'($realtime * 1000.0 + 0.5);
    if (phase_start_ps < 0) begin
      phase_start_ps = now_ps;
      return;
    end
    start_ps = phase_start_ps + ((now_ps - phase_start_ps) / joint_ps + 1) * joint_ps;
    #((start_ps - 1000) / 1000.0 - $realtime);
    @(negedge apb_pclk);
  endtask

  // Write of PHASE_NEW over PHASE_OLD with a read of ID right behind it, and rst_n low for 100 ns from a given
  // edge and offset, counted from the setup edge of the write
  task automatic phase_trial(input bit with_reset, input int fall_edge, input real offset_ns);
    apb_result_t trial;
    apb_result_t follow;
    realtime setup_edge;
    realtime fall_time;
    realtime release_time;
    int seen_edge;
    string label;
    logic [31:0] expected;
    label = $sformatf("rst_n %.2f ns from edge %0d of a write", offset_ns, fall_edge);
    reg_write(REG_NOISE_INIT, PHASE_OLD);
    apb_acquire();
    wait_phase_start();
    setup_edge = $realtime + 3 * APB_PERIOD_NS + 12.5;
    fall_time = setup_edge + fall_edge * APB_PERIOD_NS + offset_ns;
    release_time = 0.0;
    fork
      begin
        repeat (3) @(negedge apb_pclk);
        apb_transfer(1'b1, REG_NOISE_INIT, PHASE_NEW, 4'hF, 400, trial, 1'b1);
        apb_transfer(1'b0, REG_ID, '0, 4'h0, 400, follow, 1'b1);
      end
      begin
        repeat (3) @(negedge apb_pclk);
        for (int index = 0; index < PHASE_EDGES; index++) begin
          @(negedge apb_pclk);
          phase_trace[index] = {apb_pready, apb_pslverr, apb_prdata};
        end
      end
      if (with_reset) begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    repeat (4) @(negedge apb_pclk);
    apb_release();

    // Reference
    if (!with_reset) begin
      phase_reference = phase_trace;
      for (int index = PHASE_EDGES - 1; index >= 0; index--)
        if (phase_trace[index][33] && phase_trace[index][31:0] == '0)
          phase_done_edge = index;
      if (trial.aborted || trial.slverr || follow.aborted || follow.slverr || follow.rdata !== ID_VALUE)
        fail("phase reference: write or read of ID did not complete cleanly");
      reg_check(REG_NOISE_INIT, PHASE_NEW, "phase reference");
      return;
    end

    // Edges up to the second after the fall are those of the reference
    seen_edge = int'($floor((fall_time - setup_edge) / APB_PERIOD_NS)) + 1;
    for (int index = 0; index <= seen_edge + 1 && index < PHASE_EDGES; index++)
      if (phase_trace[index] !== phase_reference[index]) begin
        fail($sformatf("%s: at edge %0d PREADY %0d PSLVERR %0d PRDATA %08h, without the reset %0d %0d %08h", label,
                       index, phase_trace[index][33], phase_trace[index][32], phase_trace[index][31:0],
                       phase_reference[index][33], phase_reference[index][32], phase_reference[index][31:0]));
        break;
      end

    // Outcome of the write. Refused, it has no effect. Completed while the core was still in reset, it was
    // performed before the reset, which clears it. Completed later, it was performed after the reset.
    expected = NOISE_INIT_RESET;
    if (trial.aborted) begin
      fail($sformatf("%s: write did not complete", label));
    end else if (trial.slverr) begin
      phase_outcomes[0]++;
      if (trial.waits != 0 || trial.rdata !== '0)
        fail($sformatf("%s: write refused after %0d waits with PRDATA %08h", label, trial.waits, trial.rdata));
    end else begin
      if (trial.rdata !== '0)
        fail($sformatf("%s: write completed with PRDATA %08h", label, trial.rdata));
      if (trial.done_time < fall_time)
        phase_outcomes[1]++;
      else if (trial.done_time < release_time)
        phase_outcomes[2]++;
      else begin
        phase_outcomes[3]++;
        expected = PHASE_NEW;
      end
    end

    // The read behind it is refused or returns its own data
    if (follow.aborted)
      fail($sformatf("%s: read of ID did not complete", label));
    else if (follow.slverr ? (follow.waits != 0 || follow.rdata !== '0) : follow.rdata !== ID_VALUE)
      fail($sformatf("%s: read of ID gave PSLVERR %0d and PRDATA %08h after %0d waits", label, follow.slverr,
                     follow.rdata, follow.waits));
    reg_check(REG_NOISE_INIT, expected, label);
  endtask

  task automatic sweep_reset_phase();
    int trials;
    phase_trial(1'b0, 0, 0.0);
    trials = 0;
    for (int fall_edge = -2; fall_edge <= phase_done_edge + 2; fall_edge++)
      for (int offset = 0; offset < 3; offset++) begin
        phase_trial(1'b1, fall_edge, offset == 0 ? -0.05 : offset == 1 ? 0.05 : -12.5);
        trials++;
      end
    $display("Reset-phase trials: %0d, reference write done at edge %0d", trials, phase_done_edge);
    $display("rst_n: %0d refused, %0d completed before it, %0d completed inside it, %0d completed after it",
             phase_outcomes[0], phase_outcomes[1], phase_outcomes[2], phase_outcomes[3]);
    if (phase_outcomes[0] == 0 || phase_outcomes[2] == 0 || phase_outcomes[3] == 0)
      fail("the phases did not reach a refusal, a completion inside the reset and one after it");
  endtask

  task automatic test_reset_transfer();
    apb_result_t result;
    real duration [2];
    real step;
    real offset;
    int trials;
    power_on_reset();

    // Plain transfer times from the setup phase
    for (int write = 0; write < 2; write++) begin
      duration[write] = 0.0;
      for (int trial = 0; trial < 4; trial++) begin
        apb_access(write[0], write ? REG_NOISE_INIT : REG_CTRL, 32'h1357_9BDF, 4'hF, result);
        if (result.done_time - result.setup_time > duration[write])
          duration[write] = result.done_time - result.setup_time;
      end
    end

    // Every offset in apb_pclk steps and in clk steps, up to past the completion, and for rst_n from three
    // apb_pclk cycles ahead
    trials = 0;
    for (int core_reset = 1; core_reset >= 0; core_reset--)
      for (int write = 0; write < 2; write++)
        for (int clock = 0; clock < 2; clock++) begin
          step = clock == 0 ? 25.0 : clk_period_ns;
          for (int index = core_reset ? -int'($floor(3 * APB_PERIOD_NS / step)) : 0; index * step <= duration[write] + 50.0;
               index++) begin
            offset = index * step;
            transfer_trial(core_reset[0], write[0], offset);
            trials++;
          end
        end
    $display("Reset-transfer trials: %0d, plain write %.1f ns, plain read %.1f ns", trials, duration[1], duration[0]);
    $display("rst_n: %0d refused, %0d completed before it, %0d completed inside it, %0d completed after it",
             trial_outcomes[0], trial_outcomes[1], trial_outcomes[2], trial_outcomes[3]);
    $display("apb_presetn: %0d completed before it, %0d aborted writes landed, %0d did not, %0d aborted reads",
             trial_outcomes[4], trial_outcomes[5], trial_outcomes[6], trial_outcomes[7]);
    if (trial_outcomes[0] == 0 || trial_outcomes[1] == 0 || trial_outcomes[3] == 0 || trial_outcomes[4] == 0 ||
        trial_outcomes[5] == 0 || trial_outcomes[6] == 0 || trial_outcomes[7] == 0)
      fail("the offsets did not reach every outcome of a reset during a transfer");

    // rst_n's fall at and around each edge of a write, against the same write without it
    sweep_reset_phase();
  endtask

  // Main

  localparam string TEST_NAMES [14] = '{"workload", "random", "backpressure", "close_bursts", "arbitration", "malformed", "config", "apb", "reset_core", "reset_apb", "reset_min", "reset_transfer", "write_storms", "slip_storms"};

  int selected = -1;
  bit test_done = 1'b0;

  initial begin
    $timeformat(-9, 2, " ns", 12);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Watchdogs at about three times each run's length
    case (test_name)
      "workload", "apb":                          watchdog_cycles = 150000;
      "random", "close_bursts", "arbitration":    watchdog_cycles = 100000;
      "malformed":                                watchdog_cycles = 5900000;
      "reset_transfer":                           watchdog_cycles = 180000;
      "backpressure":                             watchdog_cycles = 50000;
      "write_storms":                             watchdog_cycles = 3400000;
      "slip_storms":                              watchdog_cycles = 20000000;
      default:                                    watchdog_cycles = 40000;
    endcase

    for (int index = 0; index < $size(TEST_NAMES); index++)
      if (test_name == TEST_NAMES[index])
        selected = index;
    if (selected < 0) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    wait (test_done);
    repeat (10) @(negedge clk);
    finish_run();
  end

  // One process per test, so that Verilator keeps each one a function of its own
  initial begin
    wait (selected == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 1);
    test_random();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_close_bursts();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_arbitration();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_malformed();
    test_storms();
    test_write_storms();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 6);
    run_plain_case("config", 1'b1, 1'b0);
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_apb();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_reset_core();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_reset_apb();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_reset_min();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_reset_transfer();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 12);
    test_write_storms();
    test_done = 1'b1;
  end

  initial begin
    int slip_offsets;
    wait (selected == 13);
    slip_offsets = 30;
    void'($value$plusargs("slip_offsets=%d", slip_offsets));
    void'($value$plusargs("error_print_limit=%d", error_print_limit));
    test_write_storms("slip_storms", slip_offsets);
    test_done = 1'b1;
  end

endmodule
