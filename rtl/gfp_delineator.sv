module gfp_delineator #(
  parameter int CONTEXTS = 10
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [CONTEXTS-1:0] flush,

  input  logic                lo_valid,
  input  logic [4:0]          lo_context,
  input  logic                lo_marker,
  input  logic                lo_cbr,
  input  logic                lo_dead,
  input  logic                lo_payload,
  input  logic                lo_lost,
  input  logic [23:0]         lo_tail,
  input  logic [127:0]        lo_data,

  output logic                gfp_valid,
  output logic [4:0]          gfp_context,
  output logic                gfp_marker,
  output logic                gfp_cbr,
  output logic                gfp_dead,
  output logic                gfp_client,
  output logic                gfp_sop,
  output logic [3:0]          gfp_first,
  output logic                gfp_eop,
  output logic [3:0]          gfp_last,
  output logic                gfp_error,
  output logic [127:0]        gfp_data,

  output logic [CONTEXTS-1:0] gfp_in_sync,
  output logic [CONTEXTS-1:0] hec_error_event,
  output logic [CONTEXTS-1:0] hec_error_double
);

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC    = 2'd2;

  // core header scrambling word of G.7041
  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;

  function automatic logic [15:0] core_crc(input logic [15:0] length);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ length[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic flush_of(input logic [4:0] number);
    flush_of = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (number == 5'(c)) begin
        flush_of = flush[c];
      end
    end
  endfunction

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] covered;
    covered = bits;
    for (int step = 1; step < 16; step = step * 2) begin
      covered = covered | (covered << step);
    end
    return bits & ~(covered << 1);
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [15:0] single;
    single = lowest_one(bits);
    lowest_of_16 = '0;
    for (int j = 0; j < 16; j++) begin
      if (single[j]) begin
        lowest_of_16 = lowest_of_16 | 4'(j);
      end
    end
  endfunction

  // header candidates: the header ending at byte k of the word starts at
  // window byte k, the window being the last 3 bytes of the previous word
  // and the present word
  typedef struct packed {
    logic        ok;
    logic [3:0]  next;
    logic        exits;
  } candidate_t;

  function automatic candidate_t candidate(input logic [151:0] window, input int k);
    logic [31:0] header;
    logic [4:0]  low;
    header = window[151 - 8*k -: 32] ^ CORE_MASK;
    candidate.ok = core_crc(header[31:16]) == header[15:0];
    low = 5'(header[19:16]) + 5'((k + 4) % 16);
    candidate.next = low[3:0];
    candidate.exits = header[31:20] != '0 || low[4] || k >= 12;
  endfunction

  // the next header lies length[15:4] + carry words after the word of the
  // header ending at byte k
  function automatic logic [11:0] length_words(input logic [151:0] window, input int k);
    return window[151 - 8*k -: 12] ^ CORE_MASK[31:20];
  endfunction

  function automatic logic [1:0] length_carry(input logic [151:0] window, input int k);
    logic [3:0] length;
    length = window[139 - 8*k -: 4] ^ CORE_MASK[19:16];
    return 2'(5'(length) + 5'((k + 4) % 16) >= 5'd16) + 2'(k >= 12);
  endfunction

  function automatic int chain_bit(input int k, input int j);
    return 12 * k - (k * (k - 1)) / 2 + j - k - 4;
  endfunction

  function automatic int resume_bit(input int f, input int j);
    return 15 * f - (f * (f - 1)) / 2 + j - f - 1;
  endfunction

  // first stage: header check at every position and the chain end from each
  // start, resolved backwards since a chain only moves up by 4 or more bytes
  logic [151:0] first_window;
  logic [15:0]  first_ok;
  logic [15:0]  first_fail;
  logic [3:0]   first_term [16];
  logic         first_found;
  logic [3:0]   first_hunt;
  logic [15:0]  first_chain [16];
  logic [77:0]  first_chain_packed;
  logic [119:0] first_resume_packed;

  always_comb begin
    candidate_t  found;
    logic [15:0] lowest;
    first_window = {lo_tail, lo_data};
    for (int k = 15; k >= 0; k--) begin
      found = candidate(first_window, k);
      first_ok[k] = found.ok;
      first_fail[k] = !found.ok;
      first_term[k] = 4'(k);
      first_chain[k] = '0;
      first_chain[k][k] = found.ok;
      // the next header of a chain lies 4 or more bytes on, so the entries
      // read here are already resolved
      if (found.ok && !found.exits) begin
        first_fail[k] = 1'b0;
        first_term[k] = '0;
        for (int j = k + 4; j < 16; j++) begin
          first_fail[k] = first_fail[k] | (found.next == 4'(j) && first_fail[j]);
          first_term[k] = first_term[k] | (found.next == 4'(j) ? first_term[j] : 4'd0);
          first_chain[k] = first_chain[k] | (found.next == 4'(j) ? first_chain[j] : 16'd0);
        end
      end
    end
    first_found = first_ok != '0;
    first_hunt = lowest_of_16(first_ok);

    // a chain from k holds k and positions k + 4 and above, so only those
    // bits are kept
    for (int k = 0; k < 12; k++) begin
      for (int j = k + 4; j < 16; j++) begin
        first_chain_packed[chain_bit(k, j)] = first_chain[k][j];
      end
    end

    // the lowest good header past each position, where a hunt resumes
    for (int f = 0; f < 15; f++) begin
      lowest = lowest_one(first_ok & (16'hFFFE << f));
      for (int j = f + 1; j < 16; j++) begin
        first_resume_packed[resume_bit(f, j)] = lowest[j];
      end
    end
  end

  logic         stage1_valid;
  logic [4:0]   stage1_context;
  logic         stage1_marker;
  logic         stage1_cbr;
  logic         stage1_dead;
  logic         stage1_payload;
  logic         stage1_lost;
  logic [151:0] stage1_window;
  logic [15:0]  stage1_ok;
  logic [15:0]  stage1_fail;
  // packed, so that each register bit has one name in the netlist and in
  // any reading of the RTL
  logic [15:0][3:0] stage1_term;
  logic         stage1_found;
  logic [3:0]   stage1_hunt;
  logic [77:0]  stage1_chain;
  logic [119:0] stage1_resume;
  logic         stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (lo_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_window <= first_window;
    stage1_ok <= first_ok;
    stage1_fail <= first_fail;
    for (int k = 0; k < 16; k++) begin
      stage1_term[k] <= first_term[k];
    end
    stage1_found <= first_found;
    stage1_hunt <= first_hunt;
    stage1_chain <= first_chain_packed;
    stage1_resume <= first_resume_packed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_context <= '0;
      stage1_marker <= 1'b0;
      stage1_cbr <= 1'b0;
      stage1_dead <= 1'b0;
      stage1_payload <= 1'b0;
      stage1_lost <= 1'b0;
    end else begin
      stage1_valid <= lo_valid;
      stage1_context <= lo_context;
      stage1_marker <= lo_marker;
      stage1_cbr <= lo_cbr;
      stage1_dead <= lo_dead || flush_of(lo_context);
      stage1_payload <= lo_payload;
      stage1_lost <= lo_lost;
    end
  end

  // delineation state: the next header ends at byte position of the word
  // remaining + step words after the next one; step is -1, 0 or +1, so that
  // no adder is needed when a header sets it
  typedef struct packed {
    logic [1:0]  mode;
    logic [11:0] remaining;
    logic        step_up;
    logic        step_down;
    logic [3:0]  position;
    logic        open;
    logic        fresh;
  } delineation_t;

  delineation_t state;
  delineation_t stored [CONTEXTS];
  delineation_t state_next;
  logic         state_write;

  context_state #(
    .CONTEXTS (CONTEXTS),
    .WIDTH    ($bits(delineation_t))
  ) u_delineation_state (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_context  (lo_context),
    .read_state    (state),
    .write_enable  (state_write),
    .write_context (stage1_context),
    .write_state   (state_next),
    .entries       (stored)
  );

  // second stage: follow the headers of the word from the expected one, or
  // from the first good one in hunt
  candidate_t  header [16];
  logic [11:0] words [16];
  logic [1:0]  carry [16];
  logic        active;
  logic        restart;
  logic        skip_zero;
  logic        skip_one;
  logic        header_here;
  logic        start_valid;
  logic [3:0]  start;
  logic [3:0]  term;
  logic        fail;
  logic [3:0]  chain_end;
  logic        delivered;
  logic [15:0] header_bytes;
  logic        acquire;
  logic [15:0] keep;
  logic [15:0] keep_history;
  logic        sop;
  logic [3:0]  first;
  logic        eop;
  logic [3:0]  last;
  logic        close;
  logic        client;
  logic        hec_error;
  logic        hec_error_again;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      header[k] = candidate(stage1_window, k);
      words[k] = length_words(stage1_window, k);
      carry[k] = length_carry(stage1_window, k);
    end
  end

  // resumed hunt: after a chain from each position fails, the lowest good
  // header past the bad one and where the chain from there ends
  typedef struct packed {
    logic       found;
    logic [3:0] head;
    logic [3:0] term;
    logic       single;
    logic       counted;
  } resume_t;

  resume_t resume [16];

  function automatic logic [15:0] past_of(input logic [15:0] lowest [16], input logic [3:0] bad,
                                          input int from);
    past_of = '0;
    for (int f = from; f < 16; f++) begin
      past_of = past_of | (bad == 4'(f) ? lowest[f] : 16'd0);
    end
  endfunction

  always_comb begin
    logic [15:0] lowest [16];
    logic [15:0] past;
    logic [15:0] synced;
    resume_t     own [16];
    resume_t     beyond [16];

    for (int f = 0; f < 16; f++) begin
      lowest[f] = '0;
      for (int j = f + 1; j < 16; j++) begin
        lowest[f][j] = stage1_resume[resume_bit(f, j)];
      end
    end

    // a good header whose next one is good too reaches sync
    for (int j = 0; j < 16; j++) begin
      synced[j] = stage1_ok[header[j].next];
      own[j].found = 1'b1;
      own[j].head = 4'(j);
      own[j].term = stage1_term[j];
      own[j].single = stage1_term[j] == 4'(j);
      own[j].counted = 1'b0;
    end

    // a chain from a good header fails 4 or more bytes on, so its entry
    // reads only those 5 or more bytes on. This keeps the resolution three
    // steps deep rather than fifteen.
    for (int j = 15; j >= 0; j--) begin
      past = past_of(lowest, stage1_term[j], j + 4);
      beyond[j] = '0;
      for (int m = j + 5; m < 16; m++) begin
        if (past[m]) begin
          beyond[j] = beyond[j] | (stage1_fail[m] ? beyond[m] : own[m]);
        end
      end
      beyond[j].counted = beyond[j].counted | synced[j];
    end

    // from a start, good or not
    for (int k = 0; k < 16; k++) begin
      past = past_of(lowest, stage1_term[k], k);
      resume[k] = '0;
      for (int j = k + 1; j < 16; j++) begin
        if (past[j]) begin
          resume[k] = resume[k] | (stage1_fail[j] ? beyond[j] : own[j]);
        end
      end
    end
  end

  // leading bytes of a next header that ends in the next word
  function automatic logic [15:13] leading(input logic [3:0] position, input logic [11:0] remaining,
                                           input logic step_up, input logic step_down);
    leading = '0;
    if (position <= 4'd2
        && ((remaining == 12'd0 && !step_up && !step_down) || (remaining == 12'd1 && step_down))) begin
      for (int j = 13; j < 16; j++) begin
        leading[j] = position <= 4'(j - 13);
      end
    end
  endfunction

  // per position: the state that a chain ending there leaves, the header
  // bytes of the chain from there, and the bytes kept after a hunt resumed
  // there
  delineation_t ending [16];
  logic [15:0]  nonzero;
  logic [15:13] lead_at [16];
  logic [15:0]  chain_bytes [16];
  logic [15:0]  resume_keep [16];
  logic [15:0]  resume_history [16];

  always_comb begin
    logic [15:0] ends;
    for (int k = 0; k < 16; k++) begin
      ending[k] = '0;
      ending[k].remaining = words[k];
      ending[k].step_up = carry[k] == 2'd2;
      ending[k].step_down = carry[k] == 2'd0;
      ending[k].position = header[k].next;
      nonzero[k] = words[k] != '0;
      lead_at[k] = leading(ending[k].position, words[k], ending[k].step_up, ending[k].step_down);

      ends = '0;
      ends[k] = 1'b1;
      for (int j = k + 4; j < 16; j++) begin
        ends[j] = stage1_chain[chain_bit(k, j)];
      end
      chain_bytes[k] = '0;
      for (int j = 0; j < 16; j++) begin
        for (int e = j; e < 16 && e <= j + 3; e++) begin
          chain_bytes[k][j] = chain_bytes[k][j] | ends[e];
        end
        resume_history[k][j] = !chain_bytes[k][j] && j > k;
        resume_keep[k][j] = !chain_bytes[k][j] && (state.mode != HUNT || j > k);
      end
    end
  end

  always_comb begin
    delineation_t normal;
    delineation_t again;
    delineation_t countdown;
    resume_t      picked;
    logic [15:0]  start_bytes;
    logic         found;
    logic [3:0]   again_end;
    logic [3:0]   again_head;
    logic [15:13] lead;
    logic [15:0]  keep_again;
    logic [15:0]  history_again;

    active = stage1_payload && !stage1_marker;
    restart = stage1_marker || stage1_lost;

    skip_zero = (state.remaining == 12'd0 && !state.step_up && !state.step_down)
             || (state.remaining == 12'd1 && state.step_down);
    skip_one = (state.remaining == 12'd0 && state.step_up)
            || (state.remaining == 12'd1 && !state.step_up && !state.step_down)
            || (state.remaining == 12'd2 && state.step_down);
    header_here = state.mode != HUNT && skip_zero;
    start_valid = state.mode == HUNT ? stage1_found : header_here;
    start = state.mode == HUNT ? stage1_hunt : state.position;
    // tables read at the start are read at both candidates, each selected
    // by a register, and then chosen by the mode
    if (state.mode == HUNT) begin
      term = stage1_term[stage1_hunt];
      fail = stage1_fail[stage1_hunt];
      picked = resume[stage1_hunt];
      start_bytes = chain_bytes[stage1_hunt];
    end else begin
      term = stage1_term[state.position];
      fail = stage1_fail[state.position];
      picked = resume[state.position];
      start_bytes = chain_bytes[state.position];
    end

    normal = ending[term];
    normal.mode = (state.mode == HUNT && stage1_term[stage1_hunt] == stage1_hunt) ? PRESYNC : SYNC;
    normal.open = normal.mode == SYNC && nonzero[term];
    normal.fresh = normal.open && term == 4'd15;

    // resumed hunt, selected beside the chain from the start and chosen by
    // fail alone, because the resolution arrives late
    found = picked.found;
    again_end = picked.term;
    again_head = picked.head;
    again = ending[again_end];
    again.mode = picked.single ? PRESYNC : SYNC;
    again.open = !picked.single && nonzero[again_end];
    again.fresh = again.open && again_end == 4'd15;
    if (!found) begin
      again = '0;
    end
    chain_end = fail ? again_end : term;

    countdown = state;
    if (state.step_up) begin
      countdown.step_up = 1'b0;
    end else if (!state.step_down) begin
      countdown.step_down = 1'b1;
    end else begin
      countdown.remaining = state.remaining - 12'd1;
    end
    countdown.open = state.open && !(skip_one && state.position <= 4'd3);
    countdown.fresh = 1'b0;

    state_next = state;
    delivered = 1'b0;
    lead = '0;
    if (restart) begin
      state_next = '0;
    end else if (start_valid) begin
      if (fail) begin
        state_next = again;
      end else begin
        state_next = normal;
        lead = lead_at[term];
      end
      delivered = state_next.open;
    end else if (state.mode != HUNT) begin
      state_next = countdown;
      lead = leading(countdown.position, countdown.remaining, countdown.step_up, countdown.step_down);
    end

    // marks
    sop = 1'b0;
    first = '0;
    if (state.fresh) begin
      sop = 1'b1;
    end else if (start_valid && delivered && chain_end != 4'd15) begin
      sop = 1'b1;
      first = chain_end + 4'd1;
    end
    eop = 1'b0;
    last = '0;
    close = stage1_lost && state.open;
    if (close) begin
      eop = 1'b1;
      last = 4'd15;
    end else if (header_here && state.open) begin
      eop = 1'b1;
      last = state.position - 4'd4;
    end else if (state.mode != HUNT && skip_one && state.open && state.position <= 4'd3) begin
      eop = 1'b1;
      last = state.position + 4'd12;
    end
    client = close || (active && (state.open || sop));

    hec_error = start_valid && fail
             && (state.mode == SYNC
              || (state.mode == PRESYNC && stage1_ok[start])
              || (state.mode == HUNT && stage1_ok[header[start].next]));
    hec_error_again = start_valid && fail && picked.counted;

    // header bytes: the good headers of the chain, and the leading bytes of
    // a header that ends in the next word
    header_bytes = '0;
    if (start_valid && stage1_ok[start]) begin
      header_bytes = start_bytes;
    end
    header_bytes[15:13] = header_bytes[15:13] | lead;

    // the descrambler takes payload area bytes only, and in hunt none before
    // the header that starts presync. After a resumed hunt it still takes
    // the bytes of the packet that ended before the bad header, but its
    // history counts only those past the header found.
    acquire = start_valid && !restart && (fail ? found : state.mode == HUNT);
    for (int j = 0; j < 16; j++) begin
      keep[j] = !header_bytes[j] && (state.mode != HUNT || (acquire && 4'(j) > start));
    end
    keep_again = resume_keep[again_head];
    keep_again[15:13] = keep_again[15:13] & ~lead_at[again_end];
    history_again = resume_history[again_head];
    history_again[15:13] = history_again[15:13] & ~lead_at[again_end];
    keep_history = keep;
    if (start_valid && fail && !restart && found) begin
      keep = keep_again;
      keep_history = history_again;
    end
  end

  assign state_write = stage1_valid && !stage1_dead && !stage1_cbr && (active || restart);

  logic         stage2_valid;
  logic [4:0]   stage2_context;
  logic         stage2_marker;
  logic         stage2_cbr;
  logic         stage2_dead;
  logic         stage2_payload;
  logic         stage2_client;
  logic         stage2_sop;
  logic [3:0]   stage2_first;
  logic         stage2_eop;
  logic [3:0]   stage2_last;
  logic         stage2_error;
  logic         stage2_hec_error;
  logic         stage2_hec_double;
  logic [15:0]  stage2_keep;
  logic [15:0]  stage2_keep_history;
  logic         stage2_acquire;
  logic [127:0] stage2_data;
  logic         stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_window[127:0];
    stage2_keep <= keep;
    stage2_keep_history <= keep_history;
    stage2_acquire <= acquire;
    stage2_first <= first;
    stage2_last <= last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_context <= '0;
      stage2_marker <= 1'b0;
      stage2_cbr <= 1'b0;
      stage2_dead <= 1'b0;
      stage2_payload <= 1'b0;
      stage2_client <= 1'b0;
      stage2_sop <= 1'b0;
      stage2_eop <= 1'b0;
      stage2_error <= 1'b0;
      stage2_hec_error <= 1'b0;
      stage2_hec_double <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_context <= stage1_context;
      stage2_marker <= stage1_marker;
      stage2_cbr <= stage1_cbr;
      stage2_dead <= stage1_dead || flush_of(stage1_context);
      stage2_payload <= active;
      stage2_client <= client;
      stage2_sop <= sop && active;
      stage2_eop <= eop && (active || close);
      stage2_error <= close;
      stage2_hec_error <= (hec_error || hec_error_again) && active && stage1_valid && !stage1_dead && !stage1_cbr;
      stage2_hec_double <= hec_error && hec_error_again && active && stage1_valid && !stage1_dead && !stage1_cbr;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      hec_error_event[c] = stage2_hec_error && stage2_context == 5'(c);
      hec_error_double[c] = stage2_hec_double && stage2_context == 5'(c);
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      gfp_in_sync[c] = stored[c].mode == SYNC;
    end
  end

  // pack stage: the payload area bytes are moved to the top of the word, in
  // order, each by the number of other bytes above it
  logic        descramble_next;
  logic [4:0]  pack_kept;
  logic [2:0]  pack_ahead;
  logic [2:0]  pack_history;
  logic [7:0]  packed_byte  [16];
  logic [47:0] packed_take;
  logic [3:0]  packed_shift [16];
  logic [15:0] packed_valid;

  always_comb begin
    logic [7:0]  move_byte  [16];
    logic [3:0]  move_shift [16];
    logic [15:0] move_valid;
    logic [3:0]  next_shift [16];
    logic [15:0] next_valid;
    logic [15:0] take [4];
    logic [4:0]  above [16];
    logic [4:0]  count [16];
    logic [4:0]  ahead;
    logic [4:0]  counted;
    logic [15:0] first_mask;

    descramble_next = stage2_payload && !stage2_cbr;

    // each byte moves by the number of bytes above it that are dropped, a
    // prefix count formed in four steps; words that are not descrambled
    // stay as they are
    for (int j = 0; j < 16; j++) begin
      above[j] = 5'(!stage2_keep[j]);
    end
    for (int step = 1; step < 16; step = step * 2) begin
      for (int j = 0; j < 16; j++) begin
        count[j] = above[j] + (j + step < 16 ? above[j + step] : 5'd0);
      end
      above = count;
    end
    pack_kept = descramble_next ? 5'd16 - above[0] : 5'd16;

    // shifting by 1, 2, 4 and 8 in that order never makes two bytes collide.
    // The bytes take the first shift here and the rest in the next stage,
    // while the shift amounts go all the way, so that the next stage starts
    // from registered selects.
    for (int j = 0; j < 16; j++) begin
      move_byte[j] = stage2_data[127 - 8*j -: 8];
      move_shift[j] = (j < 15 && descramble_next) ? above[j + 1][3:0] : 4'd0;
      move_valid[j] = stage2_keep[j] || !descramble_next;
    end
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 16; p++) begin
        take[b][p] = p >= (1 << b) && move_valid[p - (1 << b)] && move_shift[p - (1 << b)][b];
        next_shift[p] = move_shift[p];
        next_valid[p] = move_valid[p] && !move_shift[p][b];
        if (take[b][p]) begin
          next_shift[p] = move_shift[p - (1 << b)];
          next_valid[p] = 1'b1;
        end
      end
      move_shift = next_shift;
      move_valid = next_valid;
    end
    for (int p = 0; p < 16; p++) begin
      packed_byte[p] = move_byte[p];
      if (p >= 1 && take[0][p]) begin
        packed_byte[p] = move_byte[p - 1];
      end
    end
    packed_take = {take[3], take[2], take[1]};
    packed_shift = move_shift;
    packed_valid = move_valid;

    // history bytes ahead of the packet start and in all, up to 6
    for (int j = 0; j < 16; j++) begin
      first_mask[j] = 4'(j) < stage2_first;
    end
    ahead = 5'($countones(stage2_keep_history & first_mask));
    pack_ahead = ahead > 5'd6 ? 3'd6 : ahead[2:0];
    counted = 5'($countones(stage2_keep_history));
    pack_history = counted > 5'd6 ? 3'd6 : counted[2:0];
  end

  logic         stage3_valid;
  logic [4:0]   stage3_context;
  logic         stage3_marker;
  logic         stage3_cbr;
  logic         stage3_dead;
  logic         stage3_payload;
  logic         stage3_acquire;
  logic         stage3_client;
  logic         stage3_sop;
  logic [3:0]   stage3_first;
  logic         stage3_eop;
  logic [3:0]   stage3_last;
  logic         stage3_error;
  logic [4:0]   stage3_kept;
  logic [2:0]   stage3_ahead;
  logic [2:0]   stage3_history;
  // packed, as stage1_term
  logic [15:0][7:0] stage3_byte;
  logic [47:0]  stage3_take;
  logic [15:0][3:0] stage3_shift;
  logic [15:0]  stage3_packed;
  logic         stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int p = 0; p < 16; p++) begin
      stage3_byte[p] <= packed_byte[p];
      stage3_shift[p] <= packed_shift[p];
    end
    stage3_take <= packed_take;
    stage3_packed <= packed_valid;
    stage3_kept <= pack_kept;
    stage3_ahead <= pack_ahead;
    stage3_history <= pack_history;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_context <= '0;
      stage3_marker <= 1'b0;
      stage3_cbr <= 1'b0;
      stage3_dead <= 1'b0;
      stage3_payload <= 1'b0;
      stage3_acquire <= 1'b0;
      stage3_client <= 1'b0;
      stage3_sop <= 1'b0;
      stage3_eop <= 1'b0;
      stage3_error <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_context <= stage2_context;
      stage3_marker <= stage2_marker;
      stage3_cbr <= stage2_cbr;
      stage3_dead <= stage2_dead || flush_of(stage2_context);
      stage3_payload <= stage2_payload;
      stage3_acquire <= stage2_acquire;
      stage3_client <= stage2_client;
      stage3_sop <= stage2_sop;
      stage3_eop <= stage2_eop;
      stage3_error <= stage2_error;
    end
  end

  // descrambler stage: x^43 + 1 over payload area bytes only, with the 43
  // stored bits right below the packed bytes; the descrambled bytes are moved
  // back to their places. The count of bytes descrambled since presync, up to
  // 6, decides whether a packet that starts can be delivered, and the bytes
  // of one that cannot are held back up to its end.
  typedef struct packed {
    logic [42:0] scrambler;
    logic [2:0]  history;
    logic        skip;
  } descrambler_t;

  descrambler_t history;
  /* verilator lint_off UNUSEDSIGNAL */
  descrambler_t history_stored [CONTEXTS];
  /* verilator lint_on UNUSEDSIGNAL */
  descrambler_t history_next;
  logic         history_write;

  context_state #(
    .CONTEXTS (CONTEXTS),
    .WIDTH    ($bits(descrambler_t))
  ) u_descrambler_state (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_context  (stage2_context),
    .read_state    (history),
    .write_enable  (history_write),
    .write_context (stage3_context),
    .write_state   (history_next),
    .entries       (history_stored)
  );

  logic         descramble;
  logic [7:0]   stream [22];
  logic [127:0] descrambled;
  logic         start_ok;
  logic         whole;
  logic         out_sop;
  logic         out_eop;
  logic         out_client;

  always_comb begin
    logic [7:0]  move_byte  [16];
    logic [3:0]  move_shift [16];
    logic [15:0] move_valid;
    logic [7:0]  next_byte  [16];
    logic [3:0]  next_shift [16];
    logic [15:0] next_valid;
    logic [7:0]  pack_byte  [16];
    logic [47:0] earlier;
    logic [4:0]  gap;
    logic [2:0]  seen;
    logic [4:0]  total;
    int          index;

    descramble = stage3_payload && !stage3_cbr;

    // last three shifts of the pack
    for (int p = 0; p < 16; p++) begin
      pack_byte[p] = stage3_byte[p];
    end
    for (int b = 1; b < 4; b++) begin
      for (int p = 0; p < 16; p++) begin
        if (p >= (1 << b) && stage3_take[16*(b - 1) + p]) begin
          next_byte[p] = pack_byte[p - (1 << b)];
        end else begin
          next_byte[p] = pack_byte[p];
        end
      end
      pack_byte = next_byte;
    end

    // stream: stored bytes right below the packed payload bytes
    earlier = {5'b0, history.scrambler};
    gap = 5'd16 - stage3_kept;
    for (int i = 0; i < 22; i++) begin
      stream[i] = '0;
      index = i - int'(gap);
      if (index >= 0 && index < 6) begin
        stream[i] = earlier[47 - 8*index -: 8];
      end
      if (i >= 6 && stage3_packed[i - 6]) begin
        stream[i] = pack_byte[i - 6];
      end
    end

    // each packed byte with the bits 43 payload bits earlier, then unpacked
    // by shifting by 8, 4, 2 and 1; bytes that are not payload area come out
    // in any order, since they are never part of a packet
    for (int p = 0; p < 16; p++) begin
      move_byte[p] = pack_byte[p] ^ (descramble ? {stream[p][2:0], stream[p + 1][7:3]} : 8'h00);
    end
    for (int p = 0; p < 16; p++) begin
      move_shift[p] = stage3_shift[p];
    end
    move_valid = stage3_packed;
    for (int b = 3; b >= 0; b--) begin
      for (int p = 0; p < 16; p++) begin
        next_byte[p] = move_byte[p];
        next_shift[p] = move_shift[p];
        next_valid[p] = move_valid[p] && !move_shift[p][b];
        if (p + (1 << b) < 16 && move_valid[p + (1 << b)] && move_shift[p + (1 << b)][b]) begin
          next_byte[p] = move_byte[p + (1 << b)];
          next_shift[p] = move_shift[p + (1 << b)];
          next_valid[p] = 1'b1;
        end
      end
      move_byte = next_byte;
      move_shift = next_shift;
      move_valid = next_valid;
    end
    for (int j = 0; j < 16; j++) begin
      descrambled[127 - 8*j -: 8] = move_byte[j];
    end

    // delivery
    seen = stage3_acquire ? 3'd0 : history.history;
    start_ok = 4'(seen) + 4'(stage3_ahead) >= 4'd6;
    whole = stage3_sop && stage3_eop && stage3_first <= stage3_last;
    out_sop = stage3_sop && start_ok;
    out_eop = stage3_eop && (whole ? start_ok : !history.skip);
    if (stage3_sop || stage3_eop) begin
      out_client = out_sop || out_eop;
    end else begin
      out_client = stage3_client && !history.skip;
    end

    total = stage3_acquire ? 5'(stage3_history) : 5'(seen) + stage3_kept;
    history_next.scrambler = {stream[16][2:0], stream[17], stream[18], stream[19], stream[20], stream[21]};
    history_next.history = total > 5'd6 ? 3'd6 : total[2:0];
    if (stage3_sop && !whole) begin
      history_next.skip = !start_ok;
    end else if (stage3_eop) begin
      history_next.skip = 1'b0;
    end else begin
      history_next.skip = history.skip;
    end
    if (stage3_marker) begin
      history_next = '0;
    end
  end

  assign history_write = stage3_valid && !stage3_dead && !stage3_cbr
                      && (stage3_payload || stage3_marker);

  // output stage
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage3_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    gfp_data <= descrambled;
    gfp_first <= stage3_first;
    gfp_last <= stage3_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gfp_valid <= 1'b0;
      gfp_context <= '0;
      gfp_marker <= 1'b0;
      gfp_cbr <= 1'b0;
      gfp_dead <= 1'b0;
      gfp_client <= 1'b0;
      gfp_sop <= 1'b0;
      gfp_eop <= 1'b0;
      gfp_error <= 1'b0;
    end else begin
      gfp_valid <= stage3_valid;
      gfp_context <= stage3_context;
      gfp_marker <= stage3_marker;
      gfp_cbr <= stage3_cbr;
      gfp_dead <= stage3_dead || flush_of(stage3_context);
      gfp_client <= out_client;
      gfp_sop <= out_sop;
      gfp_eop <= out_eop;
      gfp_error <= stage3_error && out_eop;
    end
  end

endmodule
