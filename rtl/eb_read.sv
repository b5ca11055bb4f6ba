module eb_read #(
  parameter int CONTEXTS = 10
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [79:0]           active_assigned,
  input  logic [80*5-1:0]       active_context,
  input  logic [CONTEXTS-1:0]   active_cbr,
  input  logic [CONTEXTS-1:0]   commit,
  input  logic [CONTEXTS-1:0]   flush,

  output logic                  eb_read_enable,
  output logic [8:0]            eb_read_address,
  input  logic [127:0]          eb_read_data,
  output logic [CONTEXTS-1:0]   read_release,

  input  logic [1:0]            credit_return,

  output logic [4:0]            word_next_context,
  output logic                  word_valid,
  output logic [4:0]            word_context,
  output logic                  word_marker,
  output logic                  word_cbr,
  output logic                  word_dead,
  output logic [127:0]          word_data
);

  function automatic logic flush_of(input logic [4:0] number);
    flush_of = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (number == 5'(c)) begin
        flush_of = flush[c];
      end
    end
  endfunction

  function automatic logic [31:0] lowest_single_32(input logic [31:0] bits);
    logic [31:0] covered;
    covered = bits;
    for (int step = 1; step < 32; step = step * 2) begin
      covered = covered | (covered << step);
    end
    return bits & ~(covered << 1);
  endfunction

  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    logic [7:0] single;
    single = bits & ~(bits << 1) & ~(bits << 2) & ~(bits << 3) & ~(bits << 4)
           & ~(bits << 5) & ~(bits << 6) & ~(bits << 7);
    first_of_8 = '0;
    for (int j = 0; j < 8; j++) begin
      if (single[j]) begin
        first_of_8 = first_of_8 | 3'(j);
      end
    end
  endfunction

  function automatic logic [4:0] encode_32(input logic [31:0] single);
    encode_32 = '0;
    for (int j = 0; j < 32; j++) begin
      if (single[j]) begin
        encode_32 = encode_32 | 5'(j);
      end
    end
  endfunction

  // per-context read state
  logic [8:0] count          [CONTEXTS];
  logic [6:0] position_index [CONTEXTS];
  logic [2:0] position_offset[CONTEXTS];
  logic [CONTEXTS-1:0] count_nonzero;
  logic [CONTEXTS-1:0] position_valid;
  logic [CONTEXTS-1:0] next_valid;
  logic [CONTEXTS-1:0] marker_pending;
  logic [CONTEXTS-1:0] at_last;

  logic [CONTEXTS-1:0] request;
  logic [4:0]          credits;
  logic                credits_nonzero;
  logic [4:0]          last_grant;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      request[c] = marker_pending[c]
                || (count_nonzero[c] && position_valid[c] && (!at_last[c] || next_valid[c]));
    end
  end

  // round robin pick
  logic                grant_valid;
  logic [4:0]          grant_context;
  logic [CONTEXTS-1:0] grant;
  logic                grant_marker;
  logic                grant_cbr;
  logic                grant_flush;
  logic [6:0]          grant_index;
  logic [2:0]          grant_offset;

  always_comb begin
    logic [31:0] requests;
    logic [31:0] above_last;
    logic [31:0] grant_single;
    requests = 32'(request);
    for (int c = 0; c < 32; c++) begin
      above_last[c] = requests[c] && 5'(c) > last_grant;
    end
    grant_valid = requests != '0 && credits_nonzero;
    grant_single = above_last != '0 ? lowest_single_32(above_last) : lowest_single_32(requests);
    grant_context = encode_32(grant_single);
    grant_marker = 1'b0;
    grant_cbr = 1'b0;
    grant_flush = 1'b0;
    grant_index = '0;
    grant_offset = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant[c] = grant_valid && grant_single[c];
      if (grant_single[c]) begin
        grant_marker = marker_pending[c];
        grant_cbr = active_cbr[c];
        grant_flush = flush[c];
        grant_index = position_index[c];
        grant_offset = position_offset[c];
      end
    end
  end

  // successor search: select, slot groups, result
  // the slots of the selected context are registered first, then each group
  // of 8 slots is reduced to its first slot, so that no stage has to search
  // all 80
  localparam int GROUPS = 10;

  logic [CONTEXTS-1:0] search_owner;
  logic [6:0]          search_index;
  logic                search_from_start;
  logic [79:0]         search_member;
  logic [CONTEXTS-1:0] group_owner;

  logic [CONTEXTS-1:0] search_need;
  logic [31:0]         select_single;
  logic [CONTEXTS-1:0] select_owner;
  logic [4:0]          select_context;
  logic [6:0]          select_index;
  logic                select_position_valid;
  logic [79:0]         member;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      search_need[c] = !next_valid[c] && (position_valid[c] || count_nonzero[c])
                    && !search_owner[c] && !group_owner[c];
    end
    select_single = lowest_single_32(32'(search_need));
    select_index = '0;
    select_position_valid = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      select_owner[c] = select_single[c] && !flush[c];
      if (select_single[c]) begin
        select_index = select_index | position_index[c];
        select_position_valid = position_valid[c];
      end
    end
    select_context = encode_32(select_single);
    for (int j = 0; j < 80; j++) begin
      member[j] = active_assigned[j] && active_context[j*5 +: 5] == select_context;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_owner <= '0;
      search_index <= '0;
      search_from_start <= 1'b0;
      search_member <= '0;
    end else begin
      search_owner <= select_owner;
      search_index <= select_index;
      search_from_start <= !select_position_valid;
      search_member <= member;
    end
  end

  // first slot of each group, among the context's slots after the present
  // one if there are any, else among all its slots
  logic [79:0]       above;
  logic              above_any;
  logic [GROUPS-1:0] group_flag;
  logic [2:0]        group_first [GROUPS];

  always_comb begin
    for (int j = 0; j < 80; j++) begin
      above[j] = search_member[j] && (search_from_start || 7'(j) > search_index);
    end
    above_any = above != '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (above_any) begin
        group_flag[g] = above[8*g +: 8] != '0;
        group_first[g] = first_of_8(above[8*g +: 8]);
      end else begin
        group_flag[g] = search_member[8*g +: 8] != '0;
        group_first[g] = first_of_8(search_member[8*g +: 8]);
      end
    end
  end

  logic [GROUPS-1:0] group_found;
  // packed, so that each register bit has one name in the netlist and in
  // any reading of the RTL
  logic [GROUPS-1:0][2:0] group_first_stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_owner <= '0;
      group_found <= '0;
    end else begin
      group_owner <= search_owner & ~flush;
      group_found <= group_flag;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first_stored[g] <= group_first[g];
    end
  end

  // result: the first group found
  logic        found_member;
  logic [6:0]  search_result;

  always_comb begin
    logic [GROUPS-1:0] group_single;
    logic [2:0]        first;
    found_member = group_found != '0;
    group_single = GROUPS'(lowest_single_32(32'(group_found)));
    first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_single[g]) begin
        first = first | group_first_stored[g];
      end
    end
    search_result = {4'(encode_32(32'(group_single))), first};
  end

  // context state updates
  logic [CONTEXTS-1:0] advance;
  logic [CONTEXTS-1:0] resolve;
  logic [CONTEXTS-1:0] search_write;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      advance[c] = grant[c] && !marker_pending[c];
      resolve[c] = !position_valid[c] && next_valid[c];
      search_write[c] = group_owner[c];
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic position_clk;
    logic next_clk;
    logic [6:0] index_stored;
    logic [2:0] offset_stored;
    logic [6:0] next_stored;
    logic [8:0] count_up;
    logic [8:0] count_down;
    logic       count_one;
    logic       last_stored;

    assign position_index[c] = index_stored;
    assign at_last[c] = last_stored;
    assign count_up = count[c] + 9'd1;
    assign count_down = count[c] - 9'd1;
    assign count_one = count[c] == 9'd1;
    assign position_offset[c] = offset_stored;

    always_ff @(posedge clk) begin
      if (reset || flush[c]) begin
        count[c] <= '0;
        count_nonzero[c] <= 1'b0;
        position_valid[c] <= 1'b0;
        next_valid[c] <= 1'b0;
        marker_pending[c] <= !reset;
      end else begin
        // both neighbours of the count are formed ahead of the grant
        if (commit[c] && !advance[c]) begin
          count[c] <= count_up;
          count_nonzero[c] <= 1'b1;
        end else if (advance[c] && !commit[c]) begin
          count[c] <= count_down;
          count_nonzero[c] <= !count_one;
        end
        if (resolve[c]) begin
          position_valid[c] <= 1'b1;
        end
        if (resolve[c] || (advance[c] && at_last[c])) begin
          next_valid[c] <= 1'b0;
        end else if (search_write[c]) begin
          next_valid[c] <= found_member;
        end
        if (grant[c]) begin
          marker_pending[c] <= 1'b0;
        end
      end
    end

    clock_gate u_position_gate (
      .clk         (clk),
      .enable      (advance[c] || resolve[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (reset) begin
        index_stored <= '0;
        offset_stored <= '0;
        last_stored <= 1'b0;
      end else if (resolve[c] || at_last[c]) begin
        index_stored <= next_stored;
        offset_stored <= '0;
        last_stored <= 1'b0;
      end else begin
        offset_stored <= offset_stored + 3'd1;
        // slots 1 to 64 hold 5 words, slots 65 to 80 hold 4
        if (index_stored < 7'd64) begin
          last_stored <= offset_stored == 3'd3;
        end else begin
          last_stored <= offset_stored == 3'd2;
        end
      end
    end

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (search_write[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (reset) begin
        next_stored <= '0;
      end else begin
        next_stored <= search_result;
      end
    end
  end

  // credits: one per egress fifo entry
  logic [4:0] credits_returned;
  logic [4:0] credits_taken;

  always_comb begin
    credits_returned = credits + 5'(credit_return[0]) + 5'(credit_return[1]);
    credits_taken = credits_returned - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'd16;
      credits_nonzero <= 1'b1;
      last_grant <= '0;
    end else begin
      if (grant_valid) begin
        credits <= credits_taken;
        credits_nonzero <= credits_taken != '0;
        last_grant <= grant_context;
      end else begin
        credits <= credits_returned;
        credits_nonzero <= credits_returned != '0;
      end
    end
  end

  // pick stage
  logic       pick_valid;
  logic [4:0] pick_context;
  logic       pick_marker;
  logic       pick_cbr;
  logic       pick_dead;
  logic [6:0] pick_index;
  logic [2:0] pick_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_context <= '0;
      pick_marker <= 1'b0;
      pick_cbr <= 1'b0;
      pick_dead <= 1'b0;
      pick_index <= '0;
      pick_offset <= '0;
    end else begin
      pick_valid <= grant_valid;
      pick_context <= grant_context;
      pick_marker <= grant_marker;
      pick_cbr <= grant_cbr;
      pick_dead <= grant_flush;
      pick_index <= grant_index;
      pick_offset <= grant_offset;
    end
  end

  // address stage: slot s = index + 1 starts at 5 (s - 1) below slot 65 and
  // at 320 + 4 (s - 65) above, that is 4 index + min(index, 64)
  logic       address_valid;
  logic [4:0] address_context;
  logic       address_marker;
  logic       address_cbr;
  logic       address_dead;
  logic [8:0] granule_base;

  always_comb begin
    if (pick_index < 7'd64) begin
      granule_base = {pick_index, 2'b00} + 9'(pick_index);
    end else begin
      granule_base = {pick_index, 2'b00} + 9'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eb_read_enable <= 1'b0;
      eb_read_address <= '0;
      address_valid <= 1'b0;
      address_context <= '0;
      address_marker <= 1'b0;
      address_cbr <= 1'b0;
      address_dead <= 1'b0;
    end else begin
      eb_read_enable <= pick_valid && !pick_marker && !pick_dead && !flush_of(pick_context);
      eb_read_address <= granule_base + 9'(pick_offset);
      address_valid <= pick_valid;
      address_context <= pick_context;
      address_marker <= pick_marker;
      address_cbr <= pick_cbr;
      address_dead <= pick_dead || flush_of(pick_context);
    end
  end

  // a word read in the cycle of its context's flush belongs to the old ring,
  // so its release is held back
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      read_release[c] = eb_read_enable && address_context == 5'(c) && !flush[c];
    end
  end

  // macro stage
  logic       macro_valid;
  logic [4:0] macro_context;
  logic       macro_marker;
  logic       macro_cbr;
  logic       macro_dead;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_valid <= 1'b0;
      macro_context <= '0;
      macro_marker <= 1'b0;
      macro_cbr <= 1'b0;
      macro_dead <= 1'b0;
    end else begin
      macro_valid <= address_valid;
      macro_context <= address_context;
      macro_marker <= address_marker;
      macro_cbr <= address_cbr;
      macro_dead <= address_dead || flush_of(address_context);
    end
  end

  assign word_next_context = macro_context;

  // read data register
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (macro_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    word_data <= eb_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_context <= '0;
      word_marker <= 1'b0;
      word_cbr <= 1'b0;
      word_dead <= 1'b0;
    end else begin
      word_valid <= macro_valid;
      word_context <= macro_context;
      word_marker <= macro_marker;
      word_cbr <= macro_cbr;
      word_dead <= macro_dead || flush_of(macro_context);
    end
  end

endmodule
