module eb_write #(
  parameter int CONTEXTS = 10
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [79:0]             active_assigned,
  input  logic [80*5-1:0]         active_context,
  input  logic [CONTEXTS-1:0]     activation_flush,
  input  logic [CONTEXTS*128-1:0] accumulated_data,
  input  logic [CONTEXTS*2-1:0]   words_waiting,
  input  logic [CONTEXTS-1:0]     word_completed,
  input  logic [CONTEXTS-1:0]     word_completing,
  input  logic [CONTEXTS-1:0]     word_overflow,
  input  logic [CONTEXTS-1:0]     read_release,
  input  logic [CONTEXTS-1:0]     cm_in_force,
  output logic [CONTEXTS-1:0]     word_taken,
  output logic [CONTEXTS-1:0]     context_clear,
  output logic [CONTEXTS-1:0]     flush,
  output logic [CONTEXTS-1:0]     commit,
  output logic [CONTEXTS-1:0]     drop_event,
  output logic [CONTEXTS*9-1:0]   context_fill,
  output logic [CONTEXTS*7-1:0]   highest_slot,
  output logic [CONTEXTS-1:0]     highest_valid,
  output logic [2:0]              bank_write_enable,
  output logic [3*7-1:0]          bank_write_address,
  output logic [3*128-1:0]        bank_write_data
);

  function automatic logic [8:0] granule_base(input logic [6:0] index);
    if (index < 7'd64) begin
      granule_base = 9'(index) * 9'd5;
    end else begin
      granule_base = {index, 2'b00} + 9'd64;
    end
  endfunction

  function automatic logic [2:0] granule_last(input logic [6:0] index);
    granule_last = (index < 7'd64) ? 3'd4 : 3'd3;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_set(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] earlier;
    earlier = bits << 1;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      earlier = earlier | (earlier << step);
    end
    lowest_set = bits & ~earlier;
  endfunction

  // the first request at or above the pointer, else the first request
  function automatic logic [CONTEXTS-1:0] round_robin(
    input logic [CONTEXTS-1:0] request,
    input logic [4:0]          pointer
  );
    logic [CONTEXTS-1:0] upper;
    for (int c = 0; c < CONTEXTS; c++) begin
      upper[c] = request[c] && 5'(c) >= pointer;
    end
    round_robin = (|upper) ? lowest_set(upper) : lowest_set(request);
  endfunction

  function automatic logic [4:0] number_of(input logic [CONTEXTS-1:0] one_hot);
    number_of = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (one_hot[c]) begin
        number_of = number_of | 5'(c);
      end
    end
  endfunction

  function automatic logic [4:0] pointer_after(input logic [4:0] number);
    pointer_after = (number == 5'(CONTEXTS - 1)) ? 5'd0 : number + 5'd1;
  endfunction

  function automatic logic [4:0] ones_in(input logic [15:0] bits);
    logic [2:0] quarter [4];
    for (int q = 0; q < 4; q++) begin
      quarter[q] = 3'(bits[4 * q]) + 3'(bits[4 * q + 1]) + 3'(bits[4 * q + 2]) + 3'(bits[4 * q + 3]);
    end
    ones_in = (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
  endfunction

  // A search answers within CONTEXTS + 2 cycles of its request, and a
  // context writes at most one word a cycle through granules of at least
  // four words, so knowing this many slots ahead keeps a context that
  // writes in every cycle from waiting for a search
  // (Gedrite-DFR specification, Elastic-buffer write).
  localparam int LOOKAHEAD = (CONTEXTS + 6) / 4;
  localparam int KNOWN_BITS = $clog2(LOOKAHEAD + 1);

  // write position and ring state per context
  logic [8:0] fill         [CONTEXTS];
  logic [8:0] capacity     [CONTEXTS];
  logic [6:0] highest      [CONTEXTS];
  logic [8:0] address      [CONTEXTS];
  logic [2:0] words_left   [CONTEXTS];
  logic [6:0] slot         [CONTEXTS];
  logic [CONTEXTS-1:0] position_valid;
  logic [CONTEXTS-1:0] next_valid;
  logic [6:0] last_known   [CONTEXTS];
  logic [CONTEXTS-1:0] queue_full;
  logic [CONTEXTS-1:0] init_needed;
  logic [CONTEXTS-1:0] highest_ok;

  // flush on a table change, a full ring, or a word with nowhere to wait
  logic [CONTEXTS-1:0] ring_full;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ring_full[c] = word_completed[c] && fill[c] == capacity[c] && !read_release[c];
      context_clear[c] = activation_flush[c] || ring_full[c] || word_overflow[c];
    end
  end

  // Shared slot walker for a context's first and last slot, the LOOKAHEAD
  // slots that follow its present one, and its ring capacity, in a pipeline:
  // the pick, the members of the context in the active table, the search and
  // position update, and the capacity one cycle after. A walk starts from
  // the last slot that the context knows, and its answer goes to the end of
  // the context's queue of known slots. A context has one walk at most in
  // flight, and a flush cancels it at any stage. At the pick the flush is
  // applied after the arbiter, to keep it off the arbiter's chain. The table
  // can change under a walk only at an activation, which flushes every
  // context whose members change.
  //
  // Contexts with a Cm in force are picked first, by round robin among
  // them. The walks that an activation asks for at once would otherwise
  // hold back a running context, while a context without a Cm writes
  // nothing before the next multiframe. Both round robins are formed side
  // by side and the choice between them comes last, to keep the pick's
  // chain short.
  logic [CONTEXTS-1:0] walk_request;
  logic [CONTEXTS-1:0] walk_favoured;
  logic [CONTEXTS-1:0] walk_pick;
  logic [4:0]          walk_pointer;
  logic                walk_valid;
  logic [CONTEXTS-1:0] walk_grant;
  logic [4:0]          walk_context;
  logic                walk_init;
  logic [6:0]          walk_from;
  logic                search_valid;
  logic [CONTEXTS-1:0] search_grant;
  logic                search_init;
  logic [CONTEXTS-1:0] search_apply;
  logic [CONTEXTS-1:0] capacity_apply;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      walk_request[c] = (init_needed[c] || (position_valid[c] && !queue_full[c]))
                     && !walk_grant[c]
                     && !search_grant[c];
    end
    walk_favoured = walk_request & cm_in_force;
    walk_pick = (|walk_favoured) ? round_robin(walk_favoured, walk_pointer)
                                 : round_robin(walk_request, walk_pointer);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      walk_valid <= 1'b0;
      walk_grant <= '0;
      walk_context <= '0;
      walk_init <= 1'b0;
      walk_from <= '0;
    end else begin
      walk_valid <= |(walk_pick & ~context_clear);
      walk_grant <= walk_pick & ~context_clear;
      if (|walk_request) begin
        walk_pointer <= pointer_after(number_of(walk_pick));
        walk_context <= number_of(walk_pick);
        walk_init <= |(walk_pick & init_needed);
        walk_from <= '0;
        for (int c = 0; c < CONTEXTS; c++) begin
          if (walk_pick[c]) begin
            walk_from <= last_known[c];
          end
        end
      end
    end
  end

  // members of the context, and those above its present slot
  logic [79:0] member;
  logic [79:0] above;

  always_comb begin
    for (int k = 0; k < 80; k++) begin
      member[k] = active_assigned[k] && active_context[5 * k +: 5] == walk_context;
      above[k] = member[k] && (walk_init || 7'(k) > walk_from);
    end
  end

  logic        search_clk;
  logic [79:0] search_member;
  logic [79:0] search_above;

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (walk_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk) begin
    search_member <= member;
    search_above <= above;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_grant <= '0;
      search_init <= 1'b0;
    end else begin
      search_valid <= walk_valid && !(|(walk_grant & context_clear));
      search_grant <= walk_grant & ~context_clear;
      search_init <= walk_init;
    end
  end

  // The next slot is the lowest member above the present slot, else the
  // lowest member. With the members above the present slot placed below
  // all members in one vector, it is that vector's lowest set bit, found
  // by a log-depth prefix and read out as a one-hot.
  logic [159:0] ordered;
  logic [159:0] ordered_before;
  logic [79:0]  member_after;
  logic [79:0]  chosen;
  logic [79:0]  last;
  logic         member_any;
  logic [6:0]   chosen_index;
  logic [8:0]   chosen_base;
  logic [2:0]   chosen_words;
  logic [6:0]   last_index;

  always_comb begin
    ordered = {search_member, search_above};
    ordered_before = {ordered[158:0], 1'b0};
    for (int step = 1; step < 160; step = step * 2) begin
      ordered_before = ordered_before | (ordered_before << step);
    end
    member_after = {1'b0, search_member[79:1]};
    for (int step = 1; step < 80; step = step * 2) begin
      member_after = member_after | (member_after >> step);
    end
    for (int k = 0; k < 80; k++) begin
      chosen[k] = (ordered[k] && !ordered_before[k]) || (ordered[80 + k] && !ordered_before[80 + k]);
      last[k] = search_member[k] && !member_after[k];
    end
    member_any = |search_member;

    chosen_index = '0;
    chosen_base = '0;
    chosen_words = '0;
    last_index = '0;
    for (int k = 0; k < 80; k++) begin
      chosen_index = chosen_index | ({7{chosen[k]}} & 7'(k));
      chosen_base = chosen_base | ({9{chosen[k]}} & granule_base(7'(k)));
      chosen_words = chosen_words | ({3{chosen[k]}} & granule_last(7'(k)));
      last_index = last_index | ({7{last[k]}} & 7'(k));
    end

    search_apply = search_valid ? (search_grant & ~context_clear) : '0;
  end

  // Ring capacity, five words per member below slot 65 and four above. It
  // is written one cycle after the position, which is safe because only an
  // init walk writes it and a context that needs one has an empty ring and
  // no Cm.
  logic                capacity_clk;
  logic                capacity_valid;
  logic [CONTEXTS-1:0] capacity_grant;
  logic [6:0]          low_members;
  logic [4:0]          high_members;
  logic [8:0]          walk_capacity;

  clock_gate u_capacity_gate (
    .clk         (clk),
    .enable      (search_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (capacity_clk)
  );

  always_ff @(posedge capacity_clk) begin
    low_members <= (7'(ones_in(search_member[15:0])) + 7'(ones_in(search_member[31:16])))
                 + (7'(ones_in(search_member[47:32])) + 7'(ones_in(search_member[63:48])));
    high_members <= ones_in(search_member[79:64]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capacity_valid <= 1'b0;
      capacity_grant <= '0;
    end else begin
      capacity_valid <= search_valid && search_init;
      capacity_grant <= search_apply;
    end
  end

  always_comb begin
    walk_capacity = {low_members, 2'b00} + 9'(low_members) + {2'b00, high_members, 2'b00};
    capacity_apply = capacity_valid ? (capacity_grant & ~context_clear) : '0;
  end

  // Only a context's oldest word competes for its bank, so its words are
  // written and committed in ring order. A bank serves first the contexts
  // that would hold two waiting words and complete a third at this edge,
  // then those that would hold two, counting a word that completes at this
  // edge, then the rest, by round robin within each class.
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] bank_grant [3];
  logic [4:0]          bank_pointer [3];
  logic [4:0]          grant_context [3];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      eligible[c] = position_valid[c]
                 && words_waiting[2 * c +: 2] != 2'd0
                 && (words_left[c] != 3'd0 || next_valid[c]);
    end
    for (int b = 0; b < 3; b++) begin
      logic [CONTEXTS-1:0] request;
      logic [CONTEXTS-1:0] critical;
      logic [CONTEXTS-1:0] urgent;
      logic [CONTEXTS-1:0] chosen_class;
      for (int c = 0; c < CONTEXTS; c++) begin
        request[c] = eligible[c] && address[c][8:7] == 2'(b);
        critical[c] = request[c] && words_waiting[2 * c + 1] && word_completing[c];
        urgent[c] = request[c] && (words_waiting[2 * c + 1] || word_completing[c]);
      end
      if (|critical) begin
        chosen_class = critical;
      end else if (|urgent) begin
        chosen_class = urgent;
      end else begin
        chosen_class = request;
      end
      bank_grant[b] = round_robin(chosen_class, bank_pointer[b]);
      grant_context[b] = number_of(bank_grant[b]);
    end
    word_taken = (bank_grant[0] | bank_grant[1] | bank_grant[2]) & ~context_clear;
  end

  // bank write registers, written to the macros at the next edge
  logic [2:0]   bank_valid;
  logic [6:0]   bank_address [3];
  logic [4:0]   bank_context [3];
  logic [127:0] bank_data [3];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic         bank_clk;
    logic [127:0] selected_data;
    logic [127:0] held_data;
    logic [6:0]   selected_address;

    always_comb begin
      selected_data = '0;
      selected_address = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        selected_data = selected_data | ({128{bank_grant[b][c]}} & accumulated_data[128 * c +: 128]);
        selected_address = selected_address | ({7{bank_grant[b][c]}} & address[c][6:0]);
      end
    end

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((|bank_grant[b]) || reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      held_data <= selected_data;
    end

    assign bank_data[b] = held_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_valid[b] <= 1'b0;
        bank_address[b] <= '0;
        bank_context[b] <= '0;
        bank_pointer[b] <= '0;
      end else begin
        bank_valid[b] <= |(bank_grant[b] & ~context_clear);
        if (|bank_grant[b]) begin
          bank_address[b] <= selected_address;
          bank_context[b] <= grant_context[b];
          bank_pointer[b] <= pointer_after(grant_context[b]);
        end
      end
    end

    assign bank_write_enable[b] = bank_valid[b];
    assign bank_write_address[7 * b +: 7] = bank_address[b];
    assign bank_write_data[128 * b +: 128] = bank_data[b];
  end

  // per-context position and ring registers
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic       position_clk;
    logic       ring_clk;
    logic [8:0] kept_address;
    logic [2:0] kept_words_left;
    logic [6:0] kept_slot;
    logic [6:0] queue_slot    [LOOKAHEAD];
    logic [8:0] queue_address [LOOKAHEAD];
    logic [KNOWN_BITS-1:0] known;
    logic [8:0] kept_capacity;
    logic [6:0] kept_highest;
    logic       moving;
    logic [KNOWN_BITS-1:0] tail;

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (word_taken[c] || search_apply[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    // the last word of a granule moves the position to the first known
    // slot, and the queue moves up by one; a search answer goes to its end
    assign moving = word_taken[c] && kept_words_left == 3'd0;
    assign tail = known - KNOWN_BITS'(moving);

    always_ff @(posedge position_clk) begin
      if (search_apply[c] && search_init) begin
        kept_address <= chosen_base;
        kept_words_left <= chosen_words;
        kept_slot <= chosen_index;
        kept_highest <= last_index;
      end else begin
        for (int i = 0; i < LOOKAHEAD; i++) begin
          if (search_apply[c] && tail == KNOWN_BITS'(i)) begin
            queue_slot[i] <= chosen_index;
            queue_address[i] <= chosen_base;
          end else if (moving && i < LOOKAHEAD - 1) begin
            queue_slot[i] <= queue_slot[i + 1];
            queue_address[i] <= queue_address[i + 1];
          end
        end
        if (word_taken[c]) begin
          if (kept_words_left == 3'd0) begin
            kept_address <= queue_address[0];
            kept_words_left <= granule_last(queue_slot[0]);
            kept_slot <= queue_slot[0];
          end else begin
            kept_address <= kept_address + 9'd1;
            kept_words_left <= kept_words_left - 3'd1;
          end
        end
      end
    end

    logic [6:0] queue_last;

    always_comb begin
      queue_last = kept_slot;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (known == KNOWN_BITS'(i + 1)) begin
          queue_last = queue_slot[i];
        end
      end
    end

    assign last_known[c] = queue_last;

    assign next_valid[c] = known != '0;
    assign queue_full[c] = known == KNOWN_BITS'(LOOKAHEAD);

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (capacity_apply[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      if (capacity_apply[c]) begin
        kept_capacity <= walk_capacity;
      end
    end

    assign address[c] = kept_address;
    assign words_left[c] = kept_words_left;
    assign slot[c] = kept_slot;
    assign capacity[c] = kept_capacity;
    assign highest[c] = kept_highest;

    always_ff @(posedge clk) begin
      if (reset) begin
        position_valid[c] <= 1'b0;
        known <= '0;
        init_needed[c] <= 1'b1;
        highest_ok[c] <= 1'b0;
        fill[c] <= '0;
      end else if (context_clear[c]) begin
        position_valid[c] <= 1'b0;
        known <= '0;
        init_needed[c] <= 1'b1;
        highest_ok[c] <= 1'b0;
        fill[c] <= '0;
      end else begin
        if (search_apply[c] && search_init) begin
          position_valid[c] <= member_any;
          highest_ok[c] <= member_any;
          init_needed[c] <= 1'b0;
          known <= '0;
        end else begin
          known <= tail + KNOWN_BITS'(search_apply[c]);
        end
        fill[c] <= fill[c] + 9'(word_completed[c]) - 9'(read_release[c] && fill[c] != '0);
      end
    end

    assign context_fill[9 * c +: 9] = fill[c];
    assign highest_slot[7 * c +: 7] = highest[c];
    assign highest_valid[c] = highest_ok[c];
  end

  // pulses to the read side and the counters. A word written in the cycle
  // of its context's flush is not committed.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= '0;
      commit <= '0;
      drop_event <= '0;
    end else begin
      flush <= context_clear;
      drop_event <= ring_full | word_overflow;
      for (int c = 0; c < CONTEXTS; c++) begin
        logic written;
        written = 1'b0;
        for (int b = 0; b < 3; b++) begin
          written = written || (bank_valid[b] && bank_context[b] == 5'(c));
        end
        commit[c] <= written && !context_clear[c];
      end
    end
  end

  // a capacity is written only while the ring is empty
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (!capacity_apply[c] || (fill[c] == '0 && !word_completed[c]));
      end
    end
  end

endmodule
