// Channel averager. Bins are checked against the open burst, stripped of the preamble and paired into records of
// one bank word. Each record is read from its bank, folded into the running average and written back, in order,
// with at most five records in flight, and a read and a write of different banks go out together. A record whose
// word an earlier record in flight holds, or a one-bin record whose word's even half is among the twelve kept
// copies, takes that word and skips its bank read. The residual power of every bin is summed, and at the end of a
// complete burst a short job reads the terminal's noise from STATE, updates it, writes it back and pushes the
// update.
module pet_averager (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bin_valid,
  input  logic [31:0]      bin_data,
  input  logic [10:0]      bin_user,
  output logic             bin_pop,
  input  logic             cfg_enable,
  input  logic [2:0]       cfg_avg_shift,
  input  logic [2:0]       cfg_blend_shift,
  input  logic [5:0]       cfg_gain,
  input  logic [31:0]      cfg_noise_init,
  input  logic [31:0]      avg_flags,
  output logic             avg_flag_set,
  output logic [4:0]       avg_flag_terminal,
  output logic             burst_open,
  output logic             burst_opened,
  output logic [4:0]       burst_terminal,
  output logic             burst_error,
  output logic             busy,
  output logic [3:0]       bank_req,
  output logic [3:0]       bank_we,
  output logic [3:0][7:0]  bank_addr,
  output logic [63:0]      bank_wdata,
  output logic [1:0]       bank_mask,
  input  logic [3:0]       bank_gnt,
  input  logic [3:0]       bank_rvalid,
  input  logic [3:0][63:0] bank_rdata,
  input  logic [3:0]       apb_write,
  input  logic [7:0]       apb_write_addr,
  output logic             state_req,
  output logic             state_we,
  output logic [5:0]       state_addr,
  output logic [63:0]      state_wdata,
  input  logic             state_gnt,
  input  logic             state_rvalid,
  input  logic [63:0]      state_rdata,
  output logic             update_valid,
  output logic             update_superseded,
  output logic [4:0]       update_terminal,
  output logic [31:0]      update_noise,
  output logic [5:0]       update_gain,
  output logic [2:0]       update_blend
);

  localparam logic [63:0] PRE_I = 64'hB3A5_1C6E_F024_9D87;
  localparam logic [63:0] PRE_Q = 64'h5E19_C2A7_3B60_D4F8;
  localparam int RECORDS = 5;
  localparam int COPIES = 12;

  typedef enum logic [2:0] {
    RECORD_FREE,
    RECORD_FILLING,
    RECORD_READY,
    RECORD_READING,
    RECORD_WRITABLE
  } record_state_t;

  typedef enum logic [3:0] {
    JOB_IDLE,
    JOB_WAIT,
    JOB_READ,
    JOB_DATA,
    JOB_DIFF,
    JOB_SHIFT,
    JOB_ADD,
    JOB_SATURATE,
    JOB_WRITE,
    JOB_PUSH
  } job_state_t;

  // Records of one bank word: the bins' H, then the folded word
  typedef struct packed {
    logic [1:0] folded;
    logic       average;
    logic [2:0] shift;
    logic       first;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  bank;
    logic [7:0]  word;
    tag_t        tag;
  } record_t;

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] fold(input logic [15:0] average, input logic [16:0] step);
    logic signed [16:0] sum;
    sum = $signed({average[15], average}) + $signed(step);
    return sum[15:0];
  endfunction

  logic datapath_clk;
  logic difference_clk;

  typedef logic [2:0] record_index_t;

  function automatic record_index_t next_record(input record_index_t index);
    return (index == record_index_t'(RECORDS - 1)) ? '0 : index + 3'd1;
  endfunction

  function automatic record_index_t record_before(input record_index_t index, input int distance);
    return record_index_t'((int'(index) + RECORDS - distance) % RECORDS);
  endfunction

  typedef logic [3:0] copy_index_t;

  function automatic copy_index_t next_copy(input copy_index_t index);
    return (index == copy_index_t'(COPIES - 1)) ? '0 : index + 4'd1;
  endfunction

  record_state_t [RECORDS-1:0] record_state;
  record_t [RECORDS-1:0]       record;
  record_index_t               fill_pointer;
  record_index_t               read_pointer;
  record_index_t               data_pointer;
  record_index_t               write_pointer;

  job_state_t job_state;

  // Burst tracking and the configuration of the open burst
  logic        open;
  logic [4:0]  terminal;
  logic [5:0]  expected;
  logic        burst_average;
  logic [2:0]  burst_shift;
  logic [2:0]  burst_blend;
  logic [5:0]  burst_gain;
  logic [31:0] burst_noise_init;

  logic [4:0]  bin_terminal;
  logic [5:0]  bin_index;
  logic        bin_matches;
  logic        continuing;
  logic        closing;
  record_index_t fill_index;
  logic        fill_free;
  logic        opening;
  logic        folding;
  logic        aborting;
  logic        discarding;
  logic        fold_allowed;
  logic        even_bin;
  logic        fold_average;
  logic [2:0]  fold_shift;

  assign bin_terminal = bin_user[10:6];
  assign bin_index = bin_user[5:0];
  assign even_bin = ~bin_index[0];
  assign bin_matches = (bin_terminal == terminal) & (bin_index == expected);
  assign continuing = open & bin_matches;

  // A breaking bin is taken in the cycle it breaks the burst. If the broken burst ends after an even bin, its
  // record is closed in that cycle, and a bin 0 that opens the next burst fills the record after it. An open
  // burst expects bins 1 to 63, so a bin 0 never continues one, and whether it opens a burst is decided without
  // the terminal compare, which keeps that compare off the path into the sequencer's queue.
  assign closing = aborting & expected[0];
  assign fill_index = (open & expected[0]) ? next_record(fill_pointer) : fill_pointer;
  assign fill_free = record_state[fill_index] == RECORD_FREE;

  // A continuing even bin needs a free record, and a burst only completes when the previous noise job is finished
  assign fold_allowed = (~even_bin | (record_state[fill_pointer] == RECORD_FREE))
                      & ((bin_index != 6'd63) | (job_state == JOB_IDLE));

  assign opening = bin_valid & (bin_index == 6'd0) & cfg_enable & fill_free;
  assign folding = opening | (bin_valid & continuing & fold_allowed);
  assign aborting = bin_valid & open & ~bin_matches;
  assign discarding = bin_valid & ~continuing & ((bin_index != 6'd0) | ~cfg_enable);
  assign bin_pop = folding | discarding;

  // Only an opening bin has index 0
  assign fold_average = (bin_index == 6'd0) ? avg_flags[bin_terminal] : burst_average;
  assign fold_shift = (bin_index == 6'd0) ? cfg_avg_shift : burst_shift;

  assign burst_open = open;
  assign burst_opened = opening;
  assign burst_terminal = bin_terminal;
  assign burst_error = aborting;

  // Preamble strip: H = Y * conj(P) / 2
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;
  logic signed [17:0] term_ii;
  logic signed [17:0] term_qq;
  logic signed [17:0] term_iq;
  logic signed [17:0] term_qi;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [31:0]        stripped;

  assign bin_i = bin_data[31:16];
  assign bin_q = bin_data[15:0];
  assign term_ii = PRE_I[bin_index] ? -18'(bin_i) : 18'(bin_i);
  assign term_qq = PRE_Q[bin_index] ? -18'(bin_q) : 18'(bin_q);
  assign term_iq = PRE_I[bin_index] ? -18'(bin_q) : 18'(bin_q);
  assign term_qi = PRE_Q[bin_index] ? 18'(bin_i) : -18'(bin_i);
  assign sum_i = term_ii + term_qq;
  assign sum_q = term_iq + term_qi;
  assign stripped = {saturate16(sum_i >>> 1), saturate16(sum_q >>> 1)};

  // Fold pipeline: capture, difference, new word and squares, energy
  logic        capture_valid;
  record_index_t capture_pointer;
  logic [63:0] capture_average;
  logic [63:0] capture_h;
  tag_t        capture_tag;
  logic [63:0] read_word;

  logic        difference_valid;
  record_index_t difference_pointer;
  logic [63:0] difference_base;
  tag_t        difference_tag;
  logic [3:0][16:0] difference;
  logic [3:0][16:0] difference_next;
  logic [3:0][16:0] step;
  logic [3:0][16:0] step_next;

  logic        operand_even;
  logic        operand_odd;
  logic        operand_first;
  logic        operand_last;
  logic [16:0] operand_i;
  logic [16:0] operand_q;
  logic        product_even;
  logic        product_odd;
  logic        product_first;
  logic        product_last;
  logic [33:0] square_i;
  logic [33:0] square_q;

  logic        energy_even;
  logic        energy_odd;
  logic        energy_first;
  logic        energy_last;
  logic [32:0] energy_term;
  logic [39:0] energy;
  logic [39:0] energy_sum;

  logic [63:0] folded_word;

  assign read_word = bank_rdata[record[data_pointer].bank];

  // The record in the capture stage still holds its H, since it is folded only at the end of its difference stage
  assign capture_h = record[capture_pointer].data;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        difference_next[2 * half + part] = 17'($signed(capture_h[32 * half + 16 * (1 - part) +: 16]))
                                         - 17'($signed(capture_average[32 * half + 16 * (1 - part) +: 16]));
      end
    end
  end

  // The fold's shift is taken in the capture stage, so that a record written from the difference stage has only
  // the add between its registers and the bank
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      step_next[index] = 17'($signed(difference_next[index]) >>> capture_tag.shift);
    end
  end

  // Difference index: 0 even I, 1 even Q, 2 odd I, 3 odd Q. The difference stage holds, for each half, the value
  // that the fold starts from (the old average, or H on a terminal without averages) and a step that is zero
  // where nothing is folded, so that the new word is always one add.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int part = 0; part < 2; part++) begin
        folded_word[32 * half + 16 * (1 - part) +: 16] = fold(difference_base[32 * half + 16 * (1 - part) +: 16],
                                                              step[2 * half + part]);
      end
    end
  end

  assign energy_sum = ((energy_even && energy_first) ? 40'd0 : energy) + 40'(energy_term);

  // Record issue
  // A read and a write go out together when they are for different banks. For one bank the write goes first, and
  // a request that is not granted is held until it is.
  logic          write_ready;
  logic          write_through;
  logic          read_ready;
  logic          read_granted_last;
  logic          last_read_single;
  logic          write_locked;
  logic          read_locked;
  logic          issue_write;
  logic          issue_read;
  logic [1:0]    write_bank;
  logic [1:0]    read_bank;
  logic          same_bank;
  logic          write_granted;
  logic          read_granted;
  logic          read_taken;
  logic          bank_read_ready;
  logic          skip_read;
  logic [2:0]    skipped_read;
  logic          read_landed;

  // Forwarding
  logic [RECORDS-1:0]  same_word [RECORDS];
  logic [RECORDS-1:0]  fill_matches;
  logic [RECORDS-1:0]  holds_word;
  logic [RECORDS-1:0]  sourceless;
  logic [1:0]          search_found;
  record_index_t [1:0] search_source;
  logic [1:0]          search_copy_found;
  copy_index_t [1:0]   search_copy;
  logic [1:0]          search_copy_lost;
  logic                search_pick;
  logic [1:0]          search_partial;
  logic [1:0]          search_copy_held;
  logic [1:0]          held_found;
  logic [1:0]          held_partial;
  record_index_t [1:0] held_source;
  logic [1:0]          held_copy_found;
  copy_index_t [1:0]   held_copy;
  logic                ahead_apart;
  logic                search_ahead;
  logic                last_read_forward;
  logic                source_held;
  logic                copy_held;
  copy_index_t         copy_pick;
  logic                reader_single;
  logic                source_partial;
  logic                record_usable;
  logic                merge_ready;
  logic                forward_read;
  logic [1:0]          forward_merge;
  logic                capture_merged;
  logic                copy_usable;
  logic [RECORDS-1:0]  partial;
  logic                forward_hit;
  record_index_t       forward_pick;
  logic                forward_final;
  logic                forward_in_pipeline;
  logic [1:0]          forward_latched;
  logic [63:0]         forward_word;
  logic [63:0]         forward_capture;
  logic [1:0]          forward_valid;
  record_index_t [1:0] forward_source;
  logic                forward_in_capture;
  logic                forward_in_difference;
  logic                capture_folded;
  logic                capture_forwarded;

  // Copies of written even halves
  copy_index_t             copy_pointer;
  logic [COPIES-1:0]       copy_valid;
  logic [COPIES-1:0]       entering;
  logic [COPIES-1:0][1:0]  copy_bank;
  logic [COPIES-1:0][7:0]  copy_word;
  logic [COPIES-1:0][31:0] copy_data;
  logic [COPIES-1:0]       copy_link [RECORDS];
  logic [COPIES-1:0]       copy_fill_matches;
  logic [COPIES-1:0]       copy_write_matches;
  logic                    write_has_copy;
  copy_index_t             write_copy;
  logic                    insert_valid;
  logic                    insert_new;
  copy_index_t             insert_target;
  record_index_t           insert_record;
  logic [1:0]              insert_bank;
  logic [7:0]              insert_word;
  logic [31:0]             insert_data;

  // Words held by earlier records
  // The word compare is made when a record is filled: same_word[i][j] says that record j, then in flight, held the
  // word of record i, and it is cleared when j is refilled, so it only ever marks records older than i.
  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      holds_word[index] = (record_state[index] == RECORD_READING) | (record_state[index] == RECORD_WRITABLE);
    end
  end

  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      fill_matches[index] = (index != 32'(fill_index)) && record_state[index] != RECORD_FREE
                          && record[index].bank == bin_terminal[1:0]
                          && record[index].word == {bin_terminal[4:2], bin_index[5:1]};
    end
  end

  for (genvar row = 0; row < RECORDS; row++) begin : g_same_word
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        same_word[row] <= '0;
      end else if (folding && even_bin) begin
        if (fill_index == row) begin
          same_word[row] <= fill_matches;
        end else begin
          same_word[row][fill_index] <= 1'b0;
        end
      end
    end
  end

  // Copies
  // A record of one bin, which ends a broken burst, folds and writes only the even half of its word. The even half
  // it writes is kept in a ring of twelve copies, so that the next one-bin record of that word needs no bank read.
  // A later write of a word that has a copy, of one bin or two, renews the copy in place, so the ring holds twelve
  // different words, and only the one-bin write of a word without a copy takes the next entry of the ring. A copy
  // ends when APB requests a write of its word or the ring comes round to it. A write is entered a cycle after its
  // grant, from registers. copy_link[i][k] says that copy k holds the word of record i: it is set when i is filled,
  // or when an older record that held i's word is entered into k.
  always_comb begin
    for (int index = 0; index < COPIES; index++) begin
      entering[index] = insert_valid && insert_target == copy_index_t'(index);
      copy_write_matches[index] = entering[index]
                                ? (insert_bank == write_bank && insert_word == record[write_pointer].word)
                                : (copy_valid[index] && copy_bank[index] == write_bank
                                   && copy_word[index] == record[write_pointer].word);
    end
  end

  // A new entry is the one after the entry being entered in this cycle, since the pointer moves only then
  always_comb begin
    write_has_copy = 1'b0;
    write_copy = (insert_valid && insert_new) ? next_copy(copy_pointer) : copy_pointer;
    for (int index = COPIES - 1; index >= 0; index--) begin
      if (copy_write_matches[index]) begin
        write_has_copy = 1'b1;
        write_copy = copy_index_t'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_new <= 1'b0;
      insert_target <= '0;
      insert_record <= '0;
    end else begin
      insert_valid <= write_granted & (write_has_copy | (bank_mask == 2'b01));
      insert_new <= ~write_has_copy;
      insert_target <= write_copy;
      insert_record <= write_pointer;
    end
  end

  always_ff @(posedge datapath_clk) begin
    insert_bank <= write_bank;
    insert_word <= record[write_pointer].word;
    insert_data <= bank_wdata[31:0];
  end

  // A write or a fill in the cycle of an entry sees the entry's new word, never the word it replaces
  always_comb begin
    for (int index = 0; index < COPIES; index++) begin
      copy_fill_matches[index] = entering[index]
                               ? (insert_bank == bin_terminal[1:0] && insert_word == {bin_terminal[4:2], bin_index[5:1]})
                               : (copy_valid[index] && copy_bank[index] == bin_terminal[1:0]
                                  && copy_word[index] == {bin_terminal[4:2], bin_index[5:1]});
    end
  end

  for (genvar row = 0; row < RECORDS; row++) begin : g_copy_link
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_link[row] <= '0;
      end else if (folding && even_bin && fill_index == row) begin
        copy_link[row] <= copy_fill_matches;
      end else if (insert_valid) begin
        copy_link[row][insert_target] <= same_word[row][insert_record] | (copy_link[row][insert_target] & ~insert_new);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pointer <= '0;
      copy_valid <= '0;
    end else begin
      for (int index = 0; index < COPIES; index++) begin
        if (apb_write[copy_bank[index]] && copy_word[index] == apb_write_addr) begin
          copy_valid[index] <= 1'b0;
        end
      end
      if (insert_valid) begin
        copy_valid[insert_target] <= ~(apb_write[insert_bank] && insert_word == apb_write_addr);
        if (insert_new) begin
          copy_pointer <= next_copy(copy_pointer);
        end
      end
    end
  end

  // Each entry has its own clock gate, in place of a load enable on each of its flip-flops
  for (genvar index = 0; index < COPIES; index++) begin : g_copy
    logic copy_clk;

    pet_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_valid && insert_target == copy_index_t'(index)),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_bank[index] <= insert_bank;
      copy_word[index] <= insert_word;
      copy_data[index] <= insert_data;
    end
  end

  // The source of the next record to be read: the latest earlier record that holds its word, else its copy
  // The search is made a cycle ahead, so that it stays off the path into the bank ports, for the record at the
  // read pointer and for the one after it, which takes over when the pointer moves. It is still exact at the read,
  // because every earlier record has been read by then and a source can only be lost, and a record source written
  // in the search cycle is not refilled before the end of the next. The record after the pointer can be read in
  // the next cycle only if its word is not the current record's.
  always_comb begin
    record_index_t index;
    record_index_t row;
    for (int lookahead = 0; lookahead < 2; lookahead++) begin
      row = (lookahead == 0) ? read_pointer : next_record(read_pointer);
      search_found[lookahead] = 1'b0;
      search_source[lookahead] = '0;
      for (int distance = RECORDS - 1; distance >= 1; distance--) begin
        index = record_before(row, distance);
        if (same_word[row][index] && holds_word[index]) begin
          search_found[lookahead] = 1'b1;
          search_source[lookahead] = index;
        end
      end
      search_copy_found[lookahead] = 1'b0;
      search_copy[lookahead] = '0;
      for (int copy = COPIES - 1; copy >= 0; copy--) begin
        if (copy_link[row][copy] && copy_valid[copy]) begin
          search_copy_found[lookahead] = 1'b1;
          search_copy[lookahead] = copy_index_t'(copy);
        end
      end
    end
  end

  // A copy that is lost in the search cycle is dropped with it, when APB requests a write of its word or a new
  // word takes its entry. A record source written in the search cycle still holds its folded word in the next.
  always_comb begin
    for (int lookahead = 0; lookahead < 2; lookahead++) begin
      search_copy_lost[lookahead] = (apb_write[copy_bank[search_copy[lookahead]]]
                                     && copy_word[search_copy[lookahead]] == apb_write_addr)
                                  | (insert_valid && insert_new && insert_target == search_copy[lookahead]);
    end
  end

  // Both results are kept, and the one for the record now at the pointer is picked after the registers, so that
  // no grant reaches the search
  always_comb begin
    for (int lookahead = 0; lookahead < 2; lookahead++) begin
      search_partial[lookahead] = partial[search_source[lookahead]];
      search_copy_held[lookahead] = ~search_found[lookahead] & search_copy_found[lookahead]
                                  & ~search_copy_lost[lookahead];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_found <= '0;
      held_partial <= '0;
      held_source <= '0;
      held_copy_found <= '0;
      held_copy <= '0;
      ahead_apart <= 1'b0;
    end else begin
      held_found <= search_found;
      held_partial <= search_partial;
      held_source <= search_source;
      held_copy_found <= search_copy_held;
      held_copy <= search_copy;
      ahead_apart <= ~same_word[next_record(read_pointer)][read_pointer];
    end
  end

  assign search_pick = read_granted_last;
  assign source_held = held_found[search_pick];
  assign source_partial = held_partial[search_pick];
  assign forward_pick = held_source[search_pick];
  assign copy_held = held_copy_found[search_pick];
  assign copy_pick = held_copy[search_pick];
  assign search_ahead = ahead_apart;

  // A copy, or a record whose odd half came from one, is partial: it gives only its even half. A record of two bins
  // whose source is partial reads the bank for the odd half, which no record in flight holds, and merges it with
  // the source's even half.
  assign reader_single = ~record[read_pointer].tag.folded[1];
  assign record_usable = source_held & (reader_single | ~source_partial);
  assign merge_ready = source_held & ~reader_single & source_partial;
  assign copy_usable = copy_held & reader_single;
  assign forward_hit = record_usable | copy_usable;

  // A record source that is folded, just written or in the difference stage may be refilled before the capture,
  // so its word is kept at the read, as is a copy's
  assign forward_in_pipeline = source_held & difference_valid & (difference_pointer == forward_pick);
  assign forward_final = copy_usable | (record_state[forward_pick] != RECORD_READING) | forward_in_pipeline;

  // A read can follow a read of a one-bin record in the next cycle, since the squarers need not see the odd bin of
  // a record that ends a broken burst. It then needs the search made ahead, and only one of the two reads may
  // take a forwarded word, unless the second has no source at all. A record's links are only ever cleared after
  // its fill, so the sourceless flag, a cycle late and cleared at the fill, errs only towards a search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sourceless <= '0;
    end else begin
      for (int index = 0; index < RECORDS; index++) begin
        sourceless[index] <= ~(folding && even_bin && fill_index == index) & ~|same_word[index] & ~|copy_link[index];
      end
    end
  end

  // A read whose word is held needs no bank access
  assign read_ready = (record_state[read_pointer] == RECORD_READY)
                    & (~read_granted_last
                       | (last_read_single & search_ahead & (~last_read_forward | sourceless[read_pointer])));
  assign skip_read = read_ready & forward_hit & ~read_locked;
  assign bank_read_ready = read_ready & ~forward_hit;

  // A record next in line is written straight from the difference stage, a cycle before it would be writable
  assign write_bank = record[write_pointer].bank;
  assign read_bank = record[read_pointer].bank;
  assign same_bank = (write_bank == read_bank);
  assign write_through = difference_valid & (difference_pointer == write_pointer)
                       & (record_state[write_pointer] == RECORD_READING);
  assign write_ready = (record_state[write_pointer] == RECORD_WRITABLE)
                     | (write_through & ~(bank_read_ready & same_bank));
  assign issue_write = write_locked | (write_ready & ~(read_locked & same_bank));
  assign issue_read = read_locked | (bank_read_ready & ~(issue_write & same_bank));
  assign write_granted = issue_write & bank_gnt[write_bank];
  assign read_granted = issue_read & bank_gnt[read_bank];
  assign read_taken = read_granted | skip_read;
  assign forward_read = skip_read | (read_granted & merge_ready);
  assign read_landed = (|bank_rvalid) | skipped_read[2];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_we[bank] = issue_write & (write_bank == 2'(bank));
      bank_req[bank] = bank_we[bank] | (issue_read & (read_bank == 2'(bank)));
      bank_addr[bank] = bank_we[bank] ? record[write_pointer].word : record[read_pointer].word;
    end
  end

  assign bank_wdata = write_through ? folded_word : record[write_pointer].data;
  assign bank_mask = record[write_pointer].tag.folded;

  // Noise job
  logic [4:0]         job_terminal;
  logic               job_average;
  logic [2:0]         job_shift;
  logic [5:0]         job_gain;
  logic [2:0]         job_blend;
  logic [31:0]        job_noise_init;
  logic [33:0]        job_energy;
  logic [31:0]        job_noise;
  logic signed [36:0] job_value;
  logic [31:0]        job_result;
  logic               job_superseded;
  logic               job_written;
  logic               job_summed;
  logic               completing;
  logic               last_written;

  assign completing = folding & (bin_index == 6'd63);
  assign last_written = write_granted & record[write_pointer].tag.last;

  assign state_req = (job_state == JOB_READ) | (job_state == JOB_WRITE);
  assign state_we = (job_state == JOB_WRITE);
  assign state_addr = {job_terminal, 1'b0};
  assign state_wdata = {32'd0, job_result};

  assign update_valid = (job_state == JOB_PUSH);
  assign update_superseded = job_superseded | (burst_opened & (burst_terminal == job_terminal));
  assign update_terminal = job_terminal;
  assign update_noise = job_result;
  assign update_gain = job_gain;
  assign update_blend = job_blend;

  assign avg_flag_set = completing;
  assign avg_flag_terminal = terminal;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      terminal <= 5'd0;
      expected <= 6'd0;
      for (int i = 0; i < RECORDS; i++) begin
        record_state[i] <= RECORD_FREE;
      end
      fill_pointer <= '0;
      read_pointer <= '0;
      data_pointer <= '0;
      write_pointer <= '0;
      read_granted_last <= 1'b0;
      last_read_single <= 1'b0;
      last_read_forward <= 1'b0;
      partial <= '0;
      forward_valid <= 2'b00;
      forward_latched <= 2'b00;
      forward_merge <= 2'b00;
      capture_merged <= 1'b0;
      forward_source <= '0;
      skipped_read <= 3'b000;
      forward_in_capture <= 1'b0;
      forward_in_difference <= 1'b0;
      capture_folded <= 1'b0;
      capture_forwarded <= 1'b0;
      write_locked <= 1'b0;
      read_locked <= 1'b0;
      capture_valid <= 1'b0;
      difference_valid <= 1'b0;
      operand_even <= 1'b0;
      operand_odd <= 1'b0;
      product_even <= 1'b0;
      product_odd <= 1'b0;
      energy_even <= 1'b0;
      energy_odd <= 1'b0;
      job_state <= JOB_IDLE;
      job_superseded <= 1'b0;
      job_written <= 1'b0;
      job_summed <= 1'b0;
    end else begin
      // Burst
      if (opening) begin
        open <= 1'b1;
        terminal <= bin_terminal;
        expected <= 6'd1;
      end else if (folding) begin
        expected <= expected + 6'd1;
        if (bin_index == 6'd63) begin
          open <= 1'b0;
        end
      end else if (aborting) begin
        open <= 1'b0;
      end

      // A burst that ends after an even bin still writes that bin back
      if (closing || (folding && !even_bin)) begin
        record_state[fill_pointer] <= RECORD_READY;
        fill_pointer <= next_record(fill_pointer);
      end
      if (folding && even_bin) begin
        record_state[fill_index] <= RECORD_FILLING;
      end

      // Pipeline valids
      skipped_read <= {skipped_read[1:0], skip_read};
      capture_valid <= read_landed;
      if (read_landed) begin
        data_pointer <= next_record(data_pointer);
      end
      difference_valid <= capture_valid;
      if (difference_valid) begin
        record_state[difference_pointer] <= RECORD_WRITABLE;
      end
      operand_even <= capture_valid;
      operand_odd <= operand_even;
      product_even <= operand_even;
      product_odd <= operand_odd;
      energy_even <= product_even;
      energy_odd <= product_odd;

      // Issue, after the pipeline so that a record written from the difference stage is freed
      read_granted_last <= read_taken;
      last_read_single <= read_taken & (record[read_pointer].tag.folded == 2'b01);
      last_read_forward <= forward_read;
      write_locked <= issue_write & ~write_granted;
      read_locked <= issue_read & ~read_granted;
      if (write_granted) begin
        record_state[write_pointer] <= RECORD_FREE;
        write_pointer <= next_record(write_pointer);
      end

      if (read_taken) begin
        partial[read_pointer] <= skip_read & (copy_usable | partial[forward_pick]);
        record_state[read_pointer] <= RECORD_READING;
        read_pointer <= next_record(read_pointer);
      end

      // Forwards, a stage for each cycle of the read latency, with where a record source that was not yet folded at
      // the read stands in the fold pipeline
      forward_valid <= {forward_valid[0], forward_read};
      forward_latched <= {forward_latched[0], forward_read & forward_final};
      forward_merge <= {forward_merge[0], read_granted & merge_ready};
      capture_merged <= forward_merge[1];
      forward_source <= {forward_source[0], forward_pick};
      forward_in_capture <= read_landed & ~forward_latched[0] & (data_pointer == forward_source[0]);
      forward_in_difference <= capture_valid & ~forward_latched[0] & (capture_pointer == forward_source[0]);
      capture_folded <= forward_valid[1] & forward_in_capture;
      capture_forwarded <= forward_valid[1] & ~forward_in_capture;

      // Noise job
      if (job_state != JOB_IDLE && burst_opened && burst_terminal == job_terminal) begin
        job_superseded <= 1'b1;
      end
      if (last_written) begin
        job_written <= 1'b1;
      end
      if (energy_odd && energy_last) begin
        job_summed <= 1'b1;
      end
      case (job_state)
        JOB_IDLE: begin
          if (completing) begin
            job_state <= JOB_WAIT;
            job_superseded <= 1'b0;
            job_written <= 1'b0;
            job_summed <= 1'b0;
          end
        end
        JOB_WAIT: begin
          if (job_written && job_summed) begin
            job_state <= job_state_t'(job_average ? JOB_READ : JOB_WRITE);
          end
        end
        JOB_READ: begin
          if (state_gnt) begin
            job_state <= JOB_DATA;
          end
        end
        JOB_DATA: begin
          if (state_rvalid) begin
            job_state <= JOB_DIFF;
          end
        end
        JOB_DIFF: begin
          job_state <= JOB_SHIFT;
        end
        JOB_SHIFT: begin
          job_state <= JOB_ADD;
        end
        JOB_ADD: begin
          job_state <= JOB_SATURATE;
        end
        JOB_SATURATE: begin
          job_state <= JOB_WRITE;
        end
        JOB_WRITE: begin
          if (state_gnt) begin
            job_state <= JOB_PUSH;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  // Datapath registers
  pet_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (bin_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Record assembly
  // We write each record in its own block with a constant index, because Icarus cannot assign a member of a
  // record selected by a variable index.
  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    always_ff @(posedge datapath_clk) begin
      if (folding && even_bin && fill_index == index) begin
        record[index].data[31:0] <= stripped;
        record[index].bank <= bin_terminal[1:0];
        record[index].word <= {bin_terminal[4:2], bin_index[5:1]};
        record[index].tag.folded <= 2'b01;
        record[index].tag.average <= fold_average;
        record[index].tag.shift <= fold_shift;
        record[index].tag.first <= (bin_index == 6'd0);
        record[index].tag.last <= 1'b0;
      end
      if (folding && !even_bin && fill_pointer == index) begin
        record[index].data[63:32] <= stripped;
        record[index].tag.folded <= 2'b11;
        record[index].tag.last <= (bin_index == 6'd63);
      end
      if (difference_valid && difference_pointer == index) begin
        record[index].data <= folded_word;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    // Burst configuration, captured at bin 0
    if (opening) begin
      burst_average <= avg_flags[bin_terminal];
      burst_shift <= cfg_avg_shift;
      burst_blend <= cfg_blend_shift;
      burst_gain <= cfg_gain;
      burst_noise_init <= cfg_noise_init;
    end

    // Capture of the read word. A forwarded word is taken a cycle early, from the difference stage or from its
    // record, and held beside the capture stage, which may be taking the record before. A source that is only one
    // read ahead reaches the difference stage in the capture cycle itself.
    if (forward_read && forward_final) begin
      if (copy_usable) begin
        forward_word <= {32'd0, copy_data[copy_pick]};
      end else if (forward_in_pipeline) begin
        forward_word <= folded_word;
      end else begin
        forward_word <= record[forward_pick].data;
      end
    end
    if (forward_valid[1] && !forward_in_capture) begin
      if (forward_in_difference) begin
        forward_capture <= folded_word;
      end else if (forward_latched[1]) begin
        forward_capture <= forward_word;
      end else begin
        forward_capture <= record[forward_source[1]].data;
      end
    end
    if (read_landed) begin
      capture_pointer <= data_pointer;
      if (capture_folded) begin
        capture_average <= {capture_merged ? read_word[63:32] : folded_word[63:32], folded_word[31:0]};
      end else if (capture_forwarded) begin
        capture_average <= {capture_merged ? read_word[63:32] : forward_capture[63:32], forward_capture[31:0]};
      end else begin
        capture_average <= read_word;
      end
      capture_tag <= record[data_pointer].tag;
    end

    // Squares, the even bin first and the odd bin a cycle later
    if (capture_valid) begin
      operand_i <= difference_next[0];
      operand_q <= difference_next[1];
      operand_first <= capture_tag.first;
      operand_last <= 1'b0;
    end else if (difference_valid) begin
      operand_i <= difference[2];
      operand_q <= difference[3];
      operand_first <= 1'b0;
      operand_last <= difference_tag.last;
    end
    square_i <= 34'($signed(operand_i) * $signed(operand_i));
    square_q <= 34'($signed(operand_q) * $signed(operand_q));
    product_first <= operand_first;
    product_last <= operand_last;

    // Energy of the burst
    energy_term <= square_i[32:0] + square_q[32:0];
    energy_first <= product_first;
    energy_last <= product_last;
    if (energy_even || energy_odd) begin
      energy <= energy_sum;
    end

    // Noise job
    if (completing) begin
      job_terminal <= terminal;
      job_average <= burst_average;
      job_shift <= burst_shift;
      job_gain <= burst_gain;
      job_blend <= burst_blend;
      job_noise_init <= burst_noise_init;
    end
    if (energy_odd && energy_last) begin
      job_energy <= energy_sum[39:6];
    end
    if (job_state == JOB_WAIT) begin
      job_result <= job_noise_init;
    end
    if (state_rvalid) begin
      job_noise <= state_rdata[31:0];
    end
    case (job_state)
      JOB_DIFF: begin
        job_value <= $signed({3'b000, job_energy}) - $signed({5'b00000, job_noise});
      end
      JOB_SHIFT: begin
        job_value <= job_value >>> job_shift;
      end
      JOB_ADD: begin
        job_value <= job_value + $signed({5'b00000, job_noise});
      end
      JOB_SATURATE: begin
        if (job_value < 0) begin
          job_result <= 32'd0;
        end else if (job_value[36:32] != 5'd0) begin
          job_result <= 32'hffff_ffff;
        end else begin
          job_result <= job_value[31:0];
        end
      end
      default: begin
      end
    endcase
  end

  // Difference stage, on its own clock gate
  pet_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  // A plain vector, since Icarus cannot index a member of a packed structure with a loop variable
  logic [1:0] capture_bins;

  assign capture_bins = capture_tag.folded;

  always_ff @(posedge difference_clk) begin
    difference_pointer <= capture_pointer;
    for (int half = 0; half < 2; half++) begin
      if (capture_bins[half] && !capture_tag.average) begin
        difference_base[32 * half +: 32] <= capture_h[32 * half +: 32];
      end else begin
        difference_base[32 * half +: 32] <= capture_average[32 * half +: 32];
      end
      for (int part = 0; part < 2; part++) begin
        step[2 * half + part] <= (capture_bins[half] && capture_tag.average) ? step_next[2 * half + part] : '0;
      end
    end
    difference_tag <= capture_tag;
    difference <= difference_next;
  end

  logic records_busy;

  always_comb begin
    records_busy = 1'b0;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_state[i] != RECORD_FREE) begin
        records_busy = 1'b1;
      end
    end
  end

  assign busy = open | records_busy | capture_valid | difference_valid | operand_even
              | operand_odd | product_even | product_odd | energy_even | energy_odd | (job_state != JOB_IDLE);

  // Own waits at the bank ports: at most two cycles for the read and for the write
  logic [1:0] write_wait;
  logic [1:0] read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= 2'd0;
      read_wait <= 2'd0;
    end else begin
      write_wait <= (issue_write && !write_granted) ? ((write_wait == 2'd3) ? 2'd3 : write_wait + 2'd1) : 2'd0;
      read_wait <= (issue_read && !read_granted) ? ((read_wait == 2'd3) ? 2'd3 : read_wait + 2'd1) : 2'd0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(issue_write && !write_granted) || (write_wait < 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_read && !read_granted) || (read_wait < 2'd2));

  // A read and a write never go to one bank together
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_read && issue_write) || !same_bank);

  // An open burst expects bins 1 to 63, which the opening and record selection above rely on
  assert property (@(posedge clk) disable iff (!rst_n) !open || (expected != 6'd0));

endmodule
