module tributary_accumulator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] packed_data,
  input  logic [4:0]   packed_count,
  input  logic         append_valid,
  input  logic         clear,
  input  logic         word_taken,
  output logic [127:0] word_data,
  output logic [1:0]   words_waiting,
  output logic         word_completed,
  output logic         word_completing,
  output logic         word_overflow
);

  // three word slots in a ring, the one being filled and up to two
  // completed words waiting for their bank
  logic [1:0] fill_slot;
  logic [3:0] fill_offset;
  logic [1:0] read_slot;
  logic [7:0] store [3][16];

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    slot_after = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // barrel placement of the packed bytes at the fill offset
  logic [7:0] rotate [5][16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotate[0][i] = packed_data[8 * (15 - i) +: 8];
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (fill_offset[level]) begin
          rotate[level + 1][i] = rotate[level][(i - (1 << level)) & 15];
        end else begin
          rotate[level + 1][i] = rotate[level][i];
        end
      end
    end
  end

  // byte enables of the filling slot and of the slot after it
  logic [4:0]  fill_end;
  logic        completes;
  logic [1:0]  next_slot;
  logic [15:0] enable_here;
  logic [15:0] enable_next;
  logic        enable_byte [3][16];

  always_comb begin
    fill_end = {1'b0, fill_offset} + packed_count;
    completes = fill_end[4];
    next_slot = slot_after(fill_slot);
    for (int i = 0; i < 16; i++) begin
      enable_here[i] = (5'(i) >= {1'b0, fill_offset}) && (5'(i) < fill_end);
      enable_next[i] = completes && (4'(i) < fill_end[3:0]);
    end
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 16; i++) begin
        enable_byte[s][i] = (fill_slot == 2'(s) && enable_here[i])
                         || (next_slot == 2'(s) && enable_next[i]);
      end
    end
  end

  // word slots, one gate per byte
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar i = 0; i < 16; i++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_kept;

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (enable_byte[s][i] || reset),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_kept <= rotate[4][i];
      end

      assign store[s][i] = byte_kept;
    end
  end

  // a word completes at the next edge: the write arbitration serves first
  // the contexts that would otherwise reach two waiting words, or a third
  assign word_completing = completes;

  // ring pointers
  logic overflow_now;

  always_comb begin
    overflow_now = completes && words_waiting == 2'd2 && !word_taken;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fill_slot <= '0;
      fill_offset <= '0;
      read_slot <= '0;
      words_waiting <= '0;
      word_completed <= 1'b0;
      word_overflow <= 1'b0;
    end else begin
      fill_offset <= fill_end[3:0];
      if (completes) begin
        fill_slot <= next_slot;
      end
      if (word_taken) begin
        read_slot <= slot_after(read_slot);
      end
      if (!overflow_now) begin
        words_waiting <= words_waiting + 2'(completes) - 2'(word_taken);
      end
      word_completed <= completes;
      word_overflow <= overflow_now;
    end
  end

  // the fourth slot code never occurs and reads slot 0
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (read_slot)
        2'd1:    word_data[8 * (15 - i) +: 8] = store[1][i];
        2'd2:    word_data[8 * (15 - i) +: 8] = store[2][i];
        default: word_data[8 * (15 - i) +: 8] = store[0][i];
      endcase
    end
  end

  // bytes arrive only from words sampled four edges earlier, and a third
  // completed word never finds two still waiting
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (packed_count == 5'd0 || append_valid);
      assert (clear || !overflow_now);
    end
  end

endmodule
