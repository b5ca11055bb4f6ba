module gmp_decision #(
  parameter int CONTEXTS = 10
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [127:0]           stage_data,
  input  logic                   stage_valid,
  input  logic                   stage_straddle,
  input  logic                   stage_round_end,
  input  logic                   stage_multiframe_start,
  input  logic                   stage_frame_start,
  input  logic                   stage_frame_restart,
  input  logic                   stage_omfi_step,
  input  logic [6:0]             following_omfi,
  input  logic                   following_omfi_ready,
  input  logic [15:0]            label_valid,
  input  logic [16*5-1:0]        label_context,
  input  logic                   jc_valid,
  input  logic [23:0]            jc_bytes,
  input  logic [6:0]             jc_omfi,
  input  logic [CONTEXTS*7-1:0]  highest_slot,
  input  logic [CONTEXTS-1:0]    highest_valid,
  input  logic [CONTEXTS-1:0]    context_clear,
  output logic [127:0]           mask_data,
  output logic [CONTEXTS*16-1:0] context_mask,
  output logic                   append_valid,
  output logic [CONTEXTS*14-1:0] cm_value,
  output logic [CONTEXTS-1:0]    cm_valid,
  output logic [CONTEXTS-1:0]    jc_error_event
);

  localparam logic [15:0] PERIOD = 16'd15200;
  localparam int INDEX_BITS = $clog2(CONTEXTS);

  function automatic logic [7:0] jc_crc(input logic [15:0] bits);
    logic [7:0] crc;
    crc = '0;
    for (int k = 15; k >= 0; k--) begin
      if (crc[7] ^ bits[k]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h0d;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // Cm = 16 q + low nibble, and 16 and 256 are 1 mod 5
  function automatic logic [6:0] mod80(input logic [13:0] value);
    logic [5:0] sum;
    logic [4:0] fold;
    logic [2:0] rest;
    sum = 6'(value[7:4]) + 6'(value[11:8]) + 6'(value[13:12]);
    fold = 5'(sum[5:4]) + 5'(sum[3:0]);
    if (fold >= 5'd15) begin
      rest = 3'(fold - 5'd15);
    end else if (fold >= 5'd10) begin
      rest = 3'(fold - 5'd10);
    end else if (fold >= 5'd5) begin
      rest = 3'(fold - 5'd5);
    end else begin
      rest = 3'(fold);
    end
    return {rest, value[3:0]};
  endfunction

  // Cm comes from the frame whose OMFI is the context's highest slot less
  // one. A value above 15,200 is kept as 15,200, so every round carries data.
  logic [13:0]         received_cm;
  logic [13:0]         limited_cm;
  logic                crc_good;
  logic [CONTEXTS-1:0] jc_target;
  logic [CONTEXTS-1:0] jc_accept;

  always_comb begin
    received_cm = {jc_bytes[23:16], jc_bytes[15:10]};
    limited_cm = (received_cm > PERIOD[13:0]) ? PERIOD[13:0] : received_cm;
    crc_good = jc_crc(jc_bytes[23:8]) == jc_bytes[7:0];
    for (int c = 0; c < CONTEXTS; c++) begin
      jc_target[c] = jc_valid && highest_valid[c] && highest_slot[7 * c +: 7] == jc_omfi;
    end
    jc_accept = jc_target & {CONTEXTS{crc_good}} & ~context_clear;
  end

  logic [13:0]         cm [CONTEXTS];
  logic [15:0]         cm_less [CONTEXTS];
  logic [13:0]         cm_next [CONTEXTS];
  logic [CONTEXTS-1:0] pending_valid;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_cm
    logic        cm_clk;
    logic        pending_clk;
    logic [13:0] cm_kept;
    logic [15:0] cm_less_kept;
    logic [13:0] pending_cm;

    clock_gate u_cm_gate (
      .clk         (clk),
      .enable      ((stage_multiframe_start && pending_valid[c]) || reset),
      .test_enable (scan_en),
      .gated_clk   (cm_clk)
    );

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (jc_accept[c] || reset),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    // Cm less 15,200 is kept beside Cm, for the level update
    always_ff @(posedge cm_clk) begin
      if (reset) begin
        cm_kept <= '0;
        cm_less_kept <= 16'd0 - PERIOD;
      end else begin
        cm_kept <= pending_cm;
        cm_less_kept <= 16'(pending_cm) - PERIOD;
      end
    end

    always_ff @(posedge pending_clk) begin
      pending_cm <= limited_cm;
    end

    assign cm[c] = cm_kept;
    assign cm_less[c] = cm_less_kept;
    assign cm_next[c] = pending_valid[c] ? pending_cm : cm_kept;
    assign cm_value[14 * c +: 14] = cm_kept;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cm_valid <= '0;
      pending_valid <= '0;
      jc_error_event <= '0;
    end else begin
      jc_error_event <= jc_target & ~{CONTEXTS{crc_good}};
      for (int c = 0; c < CONTEXTS; c++) begin
        if (context_clear[c]) begin
          cm_valid[c] <= 1'b0;
          pending_valid[c] <= 1'b0;
        end else if (jc_accept[c]) begin
          pending_valid[c] <= 1'b1;
        end else if (stage_multiframe_start && pending_valid[c]) begin
          cm_valid[c] <= 1'b1;
          pending_valid[c] <= 1'b0;
        end
      end
    end
  end

  // Frame-start level engine, one context at a time. Step 0 takes Cm mod 80,
  // steps 1 to 7 form (OMFI x Cm) mod 80 from the OMFI's top bit down, and
  // step 8 writes 190 times that plus Cm, the frame's first level + Cm. The
  // OMFI is rotated once per step, so it is whole again for the next context.
  logic                  prepare_busy;
  logic [INDEX_BITS-1:0] prepare_context;
  logic [3:0]            prepare_step;
  logic [6:0]            prepare_omfi;
  logic [6:0]            cm_residue;
  logic [6:0]            product;
  logic [13:0]           prepare_cm;
  logic [7:0]            product_sum;
  logic [6:0]            product_next;
  logic [14:0]           start_value;
  logic                  prepare_write;
  logic                  prepare_clk;

  always_comb begin
    prepare_cm = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (prepare_context == INDEX_BITS'(c)) begin
        prepare_cm = cm[c];
      end
    end
    product_sum = {product, 1'b0} + (prepare_omfi[6] ? 8'(cm_residue) : 8'd0);
    if (product_sum >= 8'd160) begin
      product_next = 7'(product_sum - 8'd160);
    end else if (product_sum >= 8'd80) begin
      product_next = 7'(product_sum - 8'd80);
    end else begin
      product_next = 7'(product_sum);
    end
    // 190 = 256 - 64 - 2
    start_value = 15'(prepare_cm) + {product, 8'd0} - {2'd0, product, 6'd0} - {7'd0, product, 1'b0};
    prepare_write = prepare_busy && prepare_step == 4'd8;
  end

  clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (prepare_busy || following_omfi_ready || reset),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    if (reset) begin
      prepare_busy <= 1'b0;
      prepare_context <= '0;
      prepare_step <= '0;
      prepare_omfi <= '0;
      cm_residue <= '0;
      product <= '0;
    end else if (following_omfi_ready) begin
      prepare_busy <= 1'b1;
      prepare_context <= '0;
      prepare_step <= '0;
      prepare_omfi <= following_omfi;
    end else if (prepare_busy) begin
      if (prepare_step == 4'd0) begin
        cm_residue <= mod80(prepare_cm);
        product <= '0;
        prepare_step <= 4'd1;
      end else if (prepare_step != 4'd8) begin
        product <= product_next;
        prepare_omfi <= {prepare_omfi[5:0], prepare_omfi[6]};
        prepare_step <= prepare_step + 4'd1;
      end else begin
        prepare_step <= '0;
        prepare_context <= prepare_context + INDEX_BITS'(1);
        if (prepare_context == INDEX_BITS'(CONTEXTS - 1)) begin
          prepare_busy <= 1'b0;
        end
      end
    end
  end

  // Each context keeps the start value for the next frame and the one for
  // the present frame. A frame that restarts early repeats the present
  // frame's OMFI, so it takes the present value.
  logic [15:0] start_next [CONTEXTS];
  logic [15:0] start_present [CONTEXTS];
  logic        present_clk;

  clock_gate u_present_gate (
    .clk         (clk),
    .enable      ((stage_frame_start && !stage_frame_restart) || reset),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_start
    logic        next_clk;
    logic [14:0] next_kept;
    logic [14:0] present_kept;

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      ((prepare_write && prepare_context == INDEX_BITS'(c)) || reset),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (reset) begin
        next_kept <= '0;
      end else begin
        next_kept <= start_value;
      end
    end

    always_ff @(posedge present_clk) begin
      if (reset) begin
        present_kept <= '0;
      end else begin
        present_kept <= next_kept;
      end
    end

    assign start_next[c] = {1'b0, next_kept};
    assign start_present[c] = {1'b0, present_kept};
  end

  // The level, (rounds so far x Cm) mod 15,200, is kept as level + Cm and
  // level + 2 Cm, so that the two decisions of a word are compares of
  // registers with constants. A round carries data when adding Cm wraps
  // the level. Every frame start reloads the level from the kept OMFI, and
  // Cm changes only at the multiframe start, where the level is 0.
  logic [15:0]         once [CONTEXTS];
  logic [15:0]         twice [CONTEXTS];
  logic [CONTEXTS-1:0] data_first;
  logic [CONTEXTS-1:0] data_second;
  logic [15:0]         frame_once [CONTEXTS];
  logic [15:0]         sum_base [CONTEXTS];
  logic [15:0]         sum_step [CONTEXTS];
  logic [15:0]         once_after [CONTEXTS];
  logic [15:0]         twice_after [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      data_first[c] = once[c] >= PERIOD;
      data_second[c] = data_first[c] ? twice[c] >= 2 * PERIOD : twice[c] >= PERIOD;
      frame_once[c] = stage_frame_restart ? start_present[c] : start_next[c];
      if (stage_frame_start) begin
        sum_base[c] = frame_once[c];
        sum_step[c] = 16'(cm[c]);
        once_after[c] = frame_once[c];
      end else if (data_first[c]) begin
        sum_base[c] = twice[c];
        sum_step[c] = cm_less[c];
        once_after[c] = twice[c] - PERIOD;
      end else begin
        sum_base[c] = twice[c];
        sum_step[c] = 16'(cm[c]);
        once_after[c] = twice[c];
      end
      twice_after[c] = sum_base[c] + sum_step[c];
    end
  end

  logic level_clk;

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (stage_round_end || stage_frame_start || reset),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        once[c] <= '0;
        twice[c] <= '0;
      end else if (stage_multiframe_start) begin
        once[c] <= 16'(cm_next[c]);
        twice[c] <= {1'b0, cm_next[c], 1'b0};
      end else begin
        once[c] <= once_after[c];
        twice[c] <= twice_after[c];
      end
    end
  end

  // data masks, with bytes 8 to 15 of a straddling word in the next round
  logic [15:0] mask_next [CONTEXTS];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int i = 0; i < 16; i++) begin
        logic data_round;
        data_round = (stage_straddle && i >= 8) ? data_second[c] : data_first[c];
        mask_next[c][i] = label_valid[i]
                       && label_context[5 * i +: 5] == 5'(c)
                       && cm_valid[c]
                       && data_round;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_data <= stage_data;
  end

  logic stage3_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_mask <= '0;
      stage3_valid <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      stage3_valid <= stage_valid;
      append_valid <= stage3_valid;
      for (int c = 0; c < CONTEXTS; c++) begin
        context_mask[16 * c +: 16] <= context_clear[c] ? 16'd0 : mask_next[c];
      end
    end
  end

  // The checks wait for the first reset. The reset synchroniser can power up
  // released, so the first edges see registers at their power-up values. Only
  // the checks read this flag, so synthesis drops it with its start value.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_applied <= 1'b1;
    end
  end

  // the level stays below 15,200 and both sums follow the Cm in force
  always_ff @(posedge clk) begin
    if (reset_applied && !reset) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        assert (twice[c] - once[c] == 16'(cm[c]) && once[c] - 16'(cm[c]) < PERIOD);
        assert (cm_less[c] == 16'(cm[c]) - PERIOD);
      end
    end
  end

  // The engine must finish before the frame it prepares, for the OMFI that
  // frame takes. Where the OMFI stepped by one after a whole frame, the
  // reload must equal what the round adds reached.
  always_ff @(posedge clk) begin
    if (reset_applied && !reset && stage_frame_start && !stage_frame_restart) begin
      assert (!prepare_busy && prepare_omfi == jc_omfi);
      if (stage_omfi_step && !stage_multiframe_start) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          assert (start_next[c] == once[c]);
        end
      end
    end
  end

endmodule
