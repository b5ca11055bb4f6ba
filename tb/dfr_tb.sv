`timescale 1ns / 1ps

module dfr_tb;
  import dfr_model_pkg::*;

  // DFR10 selects the ten-context level dfr10_top. DFR_SCAN_CHAINS gives
  // its scan width where that differs from dfr_top's.
`ifdef DFR10
  localparam int CONTEXTS = 10;
`else
  localparam int CONTEXTS = 8;
`endif
`ifdef DFR_SCAN_CHAINS
  localparam int SCAN_CHAINS = `DFR_SCAN_CHAINS;
`else
  localparam int SCAN_CHAINS = 41;
`endif
  localparam int unsigned ID_VALUE = 32'h44465200 | CONTEXTS;
  localparam int LOOP_LATENCY = 6;

  logic                    clk = 0;
  logic                    pclk = 0;
  logic                    rst_n = 0;
  logic                    presetn = 0;
  logic [159:0]            lane_data = '0;
  logic [3:0]              lane_valid = '0;
  logic [127:0]            fec_tx_data;
  logic                    fec_tx_valid;
  logic                    fec_tx_sof;
  logic [127:0]            fec_rx_data = '0;
  logic                    fec_rx_valid = 0;
  logic                    fec_rx_sof = 0;
  logic [127:0]            egress_data;
  logic                    egress_valid;
  logic                    egress_ready = 1;
  logic [4:0]              egress_context;
  logic                    egress_sop;
  logic [3:0]              egress_first;
  logic                    egress_eop;
  logic [3:0]              egress_last;
  logic                    egress_error;
  logic                    egress_cbr;
  logic [11:0]             apb_paddr = '0;
  logic                    apb_psel = 0;
  logic                    apb_penable = 0;
  logic                    apb_pwrite = 0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en = 0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

`ifdef DFR10
  dfr10_top dut (
`else
  dfr_top dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .fec_tx_data    (fec_tx_data),
    .fec_tx_valid   (fec_tx_valid),
    .fec_tx_sof     (fec_tx_sof),
    .fec_rx_data    (fec_rx_data),
    .fec_rx_valid   (fec_rx_valid),
    .fec_rx_sof     (fec_rx_sof),
    .egress_data    (egress_data),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_context (egress_context),
    .egress_sop     (egress_sop),
    .egress_first   (egress_first),
    .egress_eop     (egress_eop),
    .egress_last    (egress_last),
    .egress_error   (egress_error),
    .egress_cbr     (egress_cbr),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks

  real period_ns = 1.0;
  real pclk_ns = 10.0;
  string test = "workload";
  int unsigned seed = 1;
  realtime half_period = 0.5ns;

  // long waits sleep in time rather than in clock events, which keeps the scheduler idle
  task automatic idle(int cycles);
    // verilator lint_off ZERODLY
    #(2 * half_period * cycles);
    // verilator lint_on ZERODLY
  endtask

  // the period is read after the plusargs, which are taken at time 0
  initial begin
    #0.1;
    half_period = period_ns * 0.5ns;
    // verilator lint_off ZERODLY
    forever #half_period clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Setting up the slot table and reading the counters back take a pclk of
  // 2.5 ns, since the slave and its crossing work at any ratio of the clocks.
  // Accesses whose outcome depends on where a reset falls, the workload and
  // the lane run keep the interface's 10 ns. The period is changed only
  // between accesses.
  localparam real PCLK_FAST_NS = 2.5;

  initial begin
    #2.3;
    // verilator lint_off ZERODLY
    forever #(pclk_ns * 0.5ns) pclk = ~pclk;
    // verilator lint_on ZERODLY
  end

  // results

  int errors = 0;
  int reported = 0;
  longint cycle = 0;
  longint watchdog_limit = 400_000;

  function automatic void fail(string message);
    errors++;
    if (reported < 25) $display("ERROR cycle %0d: %s", cycle, message);
    reported++;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      finish_run();
    end
  end

  // a failed run ends through $fatal, so that the simulation exits with a nonzero status
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
  endfunction

  // model

  otu4_source otu = null;
  lane_source lanes = null;
  context_checker checkers[CONTEXTS];
  int unsigned shadow_slot[80] = '{default: 0};
  int unsigned shadow_type[32] = '{default: 0};
  bit slot_unknown[80] = '{default: 0};
  bit type_unknown[32] = '{default: 0};
  int activations = 0;

  int feed_mode = 0;
  bit feed_on = 0;
  int stop_word = -1;
  int gap_percent = 0;
  rng feed_random = null;
  bit follow_gaps = 0;
  int gap_frame = -1;
  int rx_frame = 0;
  int rx_word = 0;
  int full_frames = 0;
  int rx_words_in_frame = -1;
  longint rx_reset_release = 0;
  int last_full_frame = -1;
  int cut_frame = -1;
  int cut_word = 0;

  // loopback of fec_tx into fec_rx
  logic [129:0] loop_line[LOOP_LATENCY] = '{default: '0};
  int loop_frame[LOOP_LATENCY] = '{default: -1};
  int loop_word[LOOP_LATENCY] = '{default: -1};

  int lane_phase[4] = '{default: 0};
  bit lanes_on = 0;

  // egress ready
  int ready_mode = 0;
  int ready_run = 0;
  bit ready_next = 1;
  rng ready_random = null;

  // word shown while egress_ready was low, which must hold until taken
  bit held = 0;
  logic [150:0] held_word = '0;
  int held_cycles = 0;
  int short_stalls = 0;
  int long_stalls = 0;

  // outputs are judged only once their domain's reset has been applied and released
  bit core_live = 0;
  bit apb_live = 0;
  bit in_core_reset = 1;
  longint core_reset_at = 0;
  longint outputs_checked_from = 1 << 40;

  always @(rst_n) core_live = rst_n;
  always @(posedge presetn) apb_live = 1;

  // fec_tx checker
  bit fec_check_on = 0;
  bit fec_disrupt = 0;
  int fec_frame = -1;
  int fec_word = -1;
  int fec_frames_checked = 0;
  int fec_frames_total = 0;
  int fec_first_frame = -1;
  longint fec_sof_cycles[$];
  int fec_short_frames = 0;
  int fec_bad_words = 0;

  int active_frame = 0;
  int first_rx_frame = 0;

  // plusargs and models in one block, so that no model is built before its seed is read
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    feed_random = new(seed * 31 + 7);
    ready_random = new(seed * 53 + 11);
    otu = new(seed);
    for (int c = 0; c < CONTEXTS; c++) checkers[c] = new(c);
    if (!check_queue_arrays(CONTEXTS / 2 + (seed & 1)))
      fail("queue methods on an element of an array of queues lost entries");
  end

  // drive and observe in the middle of each clk cycle

  // egress_ready is chosen first, since the word shown now is taken at the next edge only if it is high
  always @(negedge clk) begin
    ready_next = choose_ready();
    observe_fec_tx();
    observe_egress(ready_next);
    observe_unknown();
    drive_lanes();
    drive_fec_rx();
    egress_ready <= ready_next;
  end

  // stalls of 1 to 20 cycles, half of them single, between runs of 1 to 60 ready cycles
  function automatic bit choose_ready();
    case (ready_mode)
      1: begin
        if (ready_run == 0) begin
          if (!ready_next) ready_run = ready_random.range(1, 60);
          else ready_run = ready_random.below(2) ? 1 : ready_random.range(2, 20);
          ready_next = !ready_next;
        end
        ready_run--;
        return ready_next;
      end
      2: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic void drive_lanes();
    if (!lanes_on) begin
      lane_valid <= '0;
      return;
    end
    for (int n = 0; n < 4; n++) begin
      if ((cycle + longint'(lane_phase[n])) % 5 != 0) begin
        lane_valid[n] <= 1'b1;
        lane_data[40 * n +: 40] <= lanes.physical_word(n);
      end else begin
        lane_valid[n] <= 1'b0;
        lane_data[40 * n +: 40] <= {8'(feed_random.next()), 32'(feed_random.next())};
      end
    end
  endfunction

  function automatic void count_rx_word(bit sof, int frame);
    if (sof) rx_words_in_frame = 0;
    if (rx_words_in_frame >= 0) begin
      rx_words_in_frame++;
      if (rx_words_in_frame == OTU_WORDS) begin
        full_frames++;
        last_full_frame = frame;
        rx_words_in_frame = -1;
      end
    end
  endfunction

  function automatic void drive_fec_rx();
    bit boundary_gap;
    if (feed_mode == 2) begin
      logic [129:0] head = loop_line[LOOP_LATENCY - 1];
      int head_frame = loop_frame[LOOP_LATENCY - 1];
      int head_word = loop_word[LOOP_LATENCY - 1];
      for (int i = LOOP_LATENCY - 1; i > 0; i--) begin
        loop_line[i] = loop_line[i - 1];
        loop_frame[i] = loop_frame[i - 1];
        loop_word[i] = loop_word[i - 1];
      end
      loop_line[0] = {fec_tx_valid, fec_tx_sof, fec_tx_data};
      loop_frame[0] = fec_frame;
      loop_word[0] = fec_word - 1;
      fec_rx_valid <= head[129];
      fec_rx_sof <= head[128];
      fec_rx_data <= head[127:0];
      if (head[129] && rx_counts_now()) begin
        count_rx_word(head[128], head_frame);
        if (!fec_disrupt) note_appends(head_frame, head_word);
      end
      return;
    end
    if (feed_on && rx_word == stop_word) begin
      feed_on = 0;
      stop_word = -1;
    end
    // a frame cut short goes on with word 0 of the next frame
    if (feed_mode == 1 && feed_on && rx_frame == cut_frame && rx_word == cut_word) begin
      int lost;
      lost = otu.cut(rx_frame, rx_word);
      if (lost != 0) fail($sformatf("frame %0d cut short with no model of its lost bytes (%0d)", rx_frame, lost));
      rx_frame++;
      rx_word = 0;
      cut_frame = -1;
    end
    // Where follow_gaps is set, fec_rx idles for a cycle ahead of each frame
    // whose kept OMFI is taken from the received values, since a gap there
    // must not delay the new value.
    boundary_gap = follow_gaps && feed_mode == 1 && feed_on && rx_word == 0 && rx_frame != gap_frame &&
                   (rx_frame == first_rx_frame + 3 ||
                    (rx_frame > first_rx_frame + 3 && otu.omfi(rx_frame) != (otu.omfi(rx_frame - 1) + 1) % 80));
    if (boundary_gap) gap_frame = rx_frame;
    if (feed_mode == 1 && feed_on && !boundary_gap && (gap_percent == 0 || feed_random.below(100) >= gap_percent)) begin
      fec_rx_valid <= 1'b1;
      fec_rx_sof <= rx_word == 0;
      fec_rx_data <= otu.word(rx_frame, rx_word);
      if (rx_counts_now()) begin
        count_rx_word(rx_word == 0, rx_frame);
        note_appends(rx_frame, rx_word);
      end
      rx_word++;
      if (rx_word == OTU_WORDS) begin
        rx_word = 0;
        rx_frame++;
      end
    end else begin
      fec_rx_valid <= 1'b0;
      fec_rx_sof <= 1'b0;
      fec_rx_data <= {4{feed_random.next()}};
    end
  endfunction

  // the core ignores fec_rx until its reset synchronizer has released
  function automatic bit rx_counts_now();
    return !in_core_reset && rst_n && cycle > rx_reset_release + 6;
  endfunction

  function automatic void observe_fec_tx();
    if (!core_live || !fec_tx_valid) return;
    if (lanes == null) begin
      fail("fec_tx_valid without lane input");
      return;
    end
    if (fec_tx_sof) begin
      fec_sof_cycles.push_back(cycle);
      if (fec_word >= 0 && fec_word < OTU_WORDS) begin
        fec_short_frames++;
        if (!fec_disrupt) fail($sformatf("fec_tx frame %0d ended after %0d words", fec_frame, fec_word));
      end
      begin
        int mfas = int'(fec_tx_data[127 - 8 * 6 -: 8]);
        int expected = fec_frame >= 0 ? fec_frame + 1 : -1;
        // word 0 of a frame whose group 0 rides on a garbage lane has no usable MFAS
        if (expected >= 0 && lanes.is_corrupt(expected, 0)) mfas = expected & 255;
        if (expected < 0 || (expected & 255) != mfas || (fec_disrupt && !lanes.is_corrupt(expected, 0))) begin
          expected = -1;
          for (int f = otu.built - 1; f >= otu.built - 12 && f >= 0; f--)
            if ((f & 255) == mfas && otu.frames.exists(f)) begin
              expected = f;
              break;
            end
        end
        if (expected < 0) begin
          fail($sformatf("fec_tx frame with MFAS %0d matches no transmitted frame", mfas));
          fec_frame = -1;
          fec_word = -1;
          return;
        end
        if (fec_frame >= 0 && expected != fec_frame + 1 && !fec_disrupt)
          fail($sformatf("fec_tx frame %0d follows frame %0d", expected, fec_frame));
        fec_frame = expected;
        if (fec_first_frame < 0) fec_first_frame = expected;
        fec_frames_total++;
      end
      fec_word = 0;
    end
    if (fec_frame < 0 || fec_word < 0) begin
      if (fec_check_on && fec_frame >= 0) fail("fec_tx word outside a frame");
      return;
    end
    if (fec_word >= OTU_WORDS) begin
      fail($sformatf("fec_tx frame %0d longer than 1020 words", fec_frame));
      fec_word = -1;
      return;
    end
    if (fec_check_on && otu.frames.exists(fec_frame)) begin
      logic [127:0] expected = otu.word(fec_frame, fec_word);
      if (fec_word == 0 && lanes.fas_missed.exists(fec_frame)) expected[127 - 8 * 4 -: 8] ^= 8'h01;
      if (!lanes.is_corrupt(fec_frame, fec_word) && fec_tx_data !== expected) begin
        fec_bad_words++;
        if (fec_bad_words <= 5)
          fail($sformatf("fec_tx frame %0d word %0d: %032h, expected %032h", fec_frame, fec_word,
                         fec_tx_data, expected));
      end
    end
    fec_word++;
    if (fec_word == OTU_WORDS && fec_check_on) fec_frames_checked++;
  endfunction

  function automatic void observe_egress(bit ready);
    logic [150:0] shown = {egress_data, egress_context, egress_sop, egress_first, egress_eop, egress_last,
                           egress_error, egress_cbr};
    if (!core_live) begin
      if (egress_valid && in_core_reset && cycle > core_reset_at + 6) fail("egress_valid during a core reset");
      held = 0;
      return;
    end
    if (!egress_valid) begin
      if (egress_sop || egress_eop || egress_error)
        fail("egress_sop, egress_eop or egress_error high without egress_valid");
      if (held) fail("egress_valid fell before the word was taken");
      held = 0;
      return;
    end
    if (held && shown !== held_word) fail("egress outputs changed while egress_ready was low");
    if (!ready) begin
      held_cycles = held ? held_cycles + 1 : 1;
      held = 1;
      held_word = shown;
      return;
    end
    if (held) begin
      if (held_cycles == 1) short_stalls++;
      else long_stalls++;
    end
    held = 0;
    if (int'(egress_context) >= CONTEXTS) begin
      fail($sformatf("egress_context %0d out of range", egress_context));
      return;
    end
    if (debug_egress > 0 && !egress_cbr) begin
      if (debug_egress == debug_first) dump_packets();
      debug_egress--;
      note($sformatf("egress ctx %0d sop %0d/%0d eop %0d/%0d err %0d cbr %0d %032h", egress_context, egress_sop,
                     egress_first, egress_eop, egress_last, egress_error, egress_cbr, egress_data));
    end
    if (egress_eop && egress_error) note($sformatf("context %0d: packet cut with egress_error", egress_context));
    begin
      context_checker tracker = checkers[int'(egress_context)];
      if (!tracker.word(egress_data, egress_sop, int'(egress_first), egress_eop, int'(egress_last), egress_error,
                        egress_cbr))
        fail($sformatf("egress context %0d: %s%s", egress_context, tracker.last_failure,
                       tracker.wrong_index < 0 ? "" :
                       otu.absent_byte(int'(egress_context), tracker.wrong_index, tracker.wrong_value)));
      else if (egress_cbr && !tracker.retyped) check_latency(int'(egress_context), tracker.cbr_word_start);
      else if (!egress_cbr && !egress_error && tracker.locked && !tracker.flushed)
        check_latency(int'(egress_context), otu.tribs[int'(egress_context)].odu.stream_index(16 * tracker.last_word));
    end
  endfunction

  // Latency of words through the elastic buffer, from the edge that appends
  // a word's last byte to the edge that takes it from the egress. The write
  // side's bound is derived in the specification: 237 payload words of a row,
  // then the bank empties in max(B, K + 3) cycles with B = 15K/16 + 1, and 2
  // cycles to the commit. The read side adds its 12-stage pipeline and up to
  // two rounds of its round robin. A gfp word is timed from the elastic-buffer
  // word that holds its last byte, since the LO framer's output word ends in
  // the word it reads.
  localparam int EB_BANK_WORDS = 15 * CONTEXTS / 16 + 1;
  localparam int EB_WRITE_BOUND = 237 + (EB_BANK_WORDS > CONTEXTS + 3 ? EB_BANK_WORDS : CONTEXTS + 3) + 2;
  localparam int EB_READ_BOUND = 12 + 2 * CONTEXTS;

  // Queue methods on an element of an array of queues, written as a copy,
  // the change and a write-back. Verilator 5.046 runs push_front, push_back,
  // pop_front and sort on an element chosen by an index that needs a range
  // check (the array's size not a power of two, as at CONTEXTS = 10) on a
  // scratch queue of the call site that is never loaded from the element.
  // check_queue_arrays() tries these at time zero.
  function automatic void list_push_back(ref int lists[CONTEXTS][$], input int c, input int value);
    int list[$] = lists[c];
    list.push_back(value);
    lists[c] = list;
  endfunction

  function automatic void list_push_front(ref int lists[CONTEXTS][$], input int c, input int value);
    int list[$] = lists[c];
    list.push_front(value);
    lists[c] = list;
  endfunction

  function automatic void list_sort(ref int lists[CONTEXTS][$], input int c);
    int list[$] = lists[c];
    list.sort();
    lists[c] = list;
  endfunction

  function automatic void stamp_push(ref longint stamps[CONTEXTS][$], input int c, input longint value);
    longint list[$] = stamps[c];
    list.push_back(value);
    stamps[c] = list;
  endfunction

  function automatic void stamp_pop(ref longint stamps[CONTEXTS][$], input int c);
    longint list[$] = stamps[c];
    void'(list.pop_front());
    stamps[c] = list;
  endfunction

  // the helpers above on the last context and on one chosen at run time
  function automatic bit check_queue_arrays(int mid);
    int lists[CONTEXTS][$];
    longint stamps[CONTEXTS][$];
    int last = CONTEXTS - 1;
    list_push_back(lists, last, 3);
    list_push_back(lists, last, 1);
    list_push_front(lists, last, 2);
    list_push_back(lists, mid, 7);
    list_sort(lists, last);
    stamp_push(stamps, mid, 40);
    stamp_push(stamps, mid, 41);
    stamp_pop(stamps, mid);
    return lists[last].size() == 3 && lists[last][0] == 1 && lists[last][1] == 2 && lists[last][2] == 3
        && lists[mid].size() == 1 && lists[mid][0] == 7 && stamps[mid].size() == 1 && stamps[mid][0] == 41;
  endfunction

  bit latency_checked = 1;
  longint feed_index[CONTEXTS];
  bit [15:0] whole_appends[CONTEXTS][3];
  longint appended_end[CONTEXTS][$];
  longint appended_at[CONTEXTS][$];
  int latency_worst = 0;
  int latency_words = 0;

  // the word sampled at the next edge has its bytes appended four edges later
  function automatic void note_appends(int frame, int word);
    otu_frame source;
    int count[CONTEXTS] = '{default: 0};
    if (!otu.frames.exists(frame) || word < 0 || word >= OTU_WORDS) return;
    source = otu.frames[frame];
    for (int i = 0; i < 16; i++) begin
      int c = int'(source.owner[16 * word + i]);
      if (c >= 0 && c < CONTEXTS) count[c]++;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (word == 0) feed_index[c] = source.first_index[c];
      if (count[c] == 0) continue;
      // fill level and ring entry of a cbr context follow from its byte count
      if (count[c] == 16) whole_appends[c][int'(feed_index[c] / 16 % 3)][int'(feed_index[c] % 16)] = 1;
      feed_index[c] += count[c];
      if (otu.tribs[c] == null || (!otu.tribs[c].cbr && checkers[c].flushed)) continue;
      stamp_push(appended_end, c, feed_index[c]);
      stamp_push(appended_at, c, cycle + 5);
    end
  endfunction

  function automatic void check_latency(int c, longint start);
    int latency;
    while (appended_end[c].size() > 0 && appended_end[c][0] <= start + 15) begin
      stamp_pop(appended_end, c);
      stamp_pop(appended_at, c);
    end
    if (!latency_checked || appended_end[c].size() == 0) return;
    latency = int'(cycle + 1 - appended_at[c][0]);
    latency_words++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > EB_WRITE_BOUND + EB_READ_BOUND)
      fail($sformatf("context %0d: word at byte %0d left %0d cycles after its last byte was appended", c, start,
                     latency));
  endfunction

  // the egress outputs come from registers, so egress_ready toggling at the falling edge must not move them
  always @(egress_valid, egress_sop, egress_eop, egress_error, egress_context) begin
    if (core_live && !clk && cycle > 0) fail("egress output changed between clock edges");
  end

  function automatic void observe_unknown();
    if (apb_live && presetn && $isunknown(apb_pready)) fail("unknown value on apb_pready");
    if (cycle < outputs_checked_from || in_core_reset || !core_live) return;
    if ($isunknown({fec_tx_valid, egress_valid, scan_out}))
      fail("unknown value on a control output");
    if (fec_tx_valid && $isunknown({fec_tx_data, fec_tx_sof})) fail("unknown value on fec_tx");
    if (egress_valid && $isunknown({egress_data, egress_context, egress_sop, egress_first, egress_eop,
                                    egress_last, egress_error, egress_cbr}))
      fail("unknown value on the egress");
    if ($isunknown({egress_sop, egress_eop, egress_error})) fail("unknown value on the egress marks");
  endfunction

  always @(negedge clk) begin
    if (in_core_reset && cycle > core_reset_at + 6 && fec_tx_valid) fail("fec_tx_valid during a core reset");
  end

  // apb master, driven 1 ns after the falling pclk edge

  int debug_egress = 0;
  int debug_first = 0;
  initial begin
    void'($value$plusargs("debug_egress=%d", debug_egress));
    debug_first = debug_egress;
  end
  bit apb_error_allowed = 0;
  bit debug_apb = 0;
  initial debug_apb = $test$plusargs("debug_apb");
  int apb_accesses = 0;
  bit pready_reset_check = 0;

  always @(negedge pclk) begin
    if (pready_reset_check && apb_pready) fail("apb_pready high during an APB reset");
  end

  task automatic apb_access(input bit write, input int addr, input int unsigned wdata,
                            output int unsigned rdata, output bit error, output bit aborted);
    int waits = 0;
    bit started_in_reset = 0;
    aborted = 0;
    rdata = 0;
    error = 0;
    @(negedge pclk);
    #1;
    started_in_reset = !presetn;
    apb_paddr = 12'(addr);
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1;
    apb_penable = 0;
    @(negedge pclk);
    #1;
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      #1;
      if (!presetn && !started_in_reset) begin
        apb_psel = 0;
        apb_penable = 0;
        aborted = 1;
        return;
      end
      if (apb_pready) break;
      if (presetn) waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %03h never completed", addr));
        aborted = 1;
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_accesses++;
    if (debug_apb) note($sformatf("apb %0d addr %03h waits %0d", write, addr, waits));
    if (waits < 4 && !started_in_reset)
      fail($sformatf("APB access to %03h completed after %0d wait cycles", addr, waits));
    if ($isunknown({rdata, error})) fail("unknown APB response");
  endtask

  function automatic bit expected_value(int addr, output int unsigned value);
    int a = addr & 'hFFC;
    value = 0;
    if (a == 'h000) begin
      value = ID_VALUE;
      return 1;
    end
    if (a >= 'h100 && a < 'h240) begin
      value = shadow_slot[(a - 'h100) / 4];
      return !slot_unknown[(a - 'h100) / 4];
    end
    if (a >= 'h300 && a < 'h380) begin
      int c = (a - 'h300) / 4;
      value = c < CONTEXTS ? shadow_type[c] : 0;
      return c >= CONTEXTS || !type_unknown[c];
    end
    if ((a >= 'h380 && a < 'h480) || (a >= 'h500 && a < 'h700))
      return ((a & 'h07F) / 4) >= CONTEXTS;
    if (a == 'h004 || a == 'h008 || (a >= 'h700 && a < 'h710)) return 0;
    return 1;
  endfunction

  task automatic apb_read(input int addr, output int unsigned data);
    int unsigned expected;
    bit error, aborted;
    apb_access(0, addr, 0, data, error, aborted);
    if (aborted) return;
    if (error) begin
      if (!apb_error_allowed) fail($sformatf("APB read of %03h ended with pslverr", addr));
      if (data != 0) fail($sformatf("APB read of %03h with pslverr returned %08h", addr, data));
      return;
    end
    if (expected_value(addr, expected) && data != expected)
      fail($sformatf("APB read of %03h returned %08h, expected %08h", addr, data, expected));
  endtask

  task automatic apb_write(input int addr, input int unsigned data);
    int unsigned ignored;
    bit error, aborted;
    int a = addr & 'hFFC;
    apb_access(1, addr, data, ignored, error, aborted);
    if (error && !apb_error_allowed) fail($sformatf("APB write of %03h ended with pslverr", addr));
    if (a >= 'h100 && a < 'h240) begin
      shadow_slot[(a - 'h100) / 4] = data & 32'h9F;
      slot_unknown[(a - 'h100) / 4] = error || aborted;
    end
    if (a >= 'h300 && a < 'h300 + 4 * CONTEXTS) begin
      shadow_type[(a - 'h300) / 4] = data & 32'h1;
      type_unknown[(a - 'h300) / 4] = error || aborted;
    end
  endtask

  task automatic expect_register(input int addr, input int unsigned expected, input string name);
    int unsigned data;
    apb_read(addr, data);
    if (data != expected) fail($sformatf("%s reads %0d (%08h), expected %0d", name, data, data, expected));
  endtask

  // register map checks that need no traffic

  task automatic register_map_check();
    int unsigned data;
    apb_read('h000, data);
    apb_read('h001, data);
    apb_write('h000, 32'hFFFF_FFFF);
    apb_read('h000, data);
    apb_read('h00C, data);
    apb_write('h00C, 32'h1234_5678);
    apb_read('h00C, data);
    apb_write('h260, 32'hFFFF_FFFF);
    apb_read('h260, data);
    apb_write('h800, 32'hFFFF_FFFF);
    apb_read('h800, data);
    apb_read('hFFC, data);
    apb_write('h13C, 32'hFFFF_FFFF);
    apb_read('h13C, data);
    apb_write('h13C, 0);
    apb_read('h13C, data);
    apb_write('h300 + 4 * CONTEXTS, 1);
    apb_read('h300 + 4 * CONTEXTS, data);
    apb_read('h380 + 4 * CONTEXTS, data);
    apb_read('h680 + 4 * (CONTEXTS + 1), data);
    apb_write('h704, 32'h55);
    expect_register('h008, 0, "TABLE_CONTROL after reset");
    expect_register('h700, 0, "LANE_LOSS_COUNT after reset");
    expect_register('h70C, 0, "DESKEW_ERROR_COUNT after reset");
  endtask

  // resets

  task automatic reset_all();
    rst_n = 0;
    presetn = 0;
    in_core_reset = 1;
    core_reset_at = cycle;
    repeat (4) @(posedge pclk);
    #3.7;
    rst_n = 1;
    presetn = 1;
    in_core_reset = 0;
    rx_reset_release = cycle;
    outputs_checked_from = cycle + 8;
    repeat (10) @(posedge pclk);
  endtask

  // contexts and the slot table

  function automatic tributary add_context(int ctx, bit cbr, int cm, int slot_list[$], string name);
    tributary trib = new(ctx, cbr, cm, seed * 977 + ctx * 7919 + 3);
    trib.name = name;
    otu.add(trib, slot_list);
    checkers[ctx].attach(trib);
    return trib;
  endfunction

  // deals slots from 80 downwards, so that every context's highest slot is near the end
  function automatic void deal_slots(int counts[], ref int lists[CONTEXTS][$]);
    int remaining[CONTEXTS];
    int slot = 80;
    foreach (lists[c]) lists[c] = {};
    foreach (counts[c]) remaining[c] = counts[c];
    while (slot >= 1) begin
      bit any = 0;
      foreach (counts[c]) begin
        if (remaining[c] > 0 && slot >= 1) begin
          list_push_front(lists, c, slot);
          remaining[c]--;
          slot--;
          any = 1;
        end
      end
      if (!any) break;
    end
  endfunction

  task automatic write_table();
    for (int c = 0; c < CONTEXTS; c++) begin
      tributary trib = otu.tribs[c];
      if (trib != null) begin
        foreach (trib.slots[i]) apb_write('h100 + 4 * (trib.slots[i] - 1), 32'h80 | c);
        apb_write('h300 + 4 * c, 32'(otu.tribs[c].cbr));
      end
    end
  endtask

  // every shadow entry, compared with what the bench wrote
  task automatic read_table();
    int unsigned data;
    for (int s = 0; s < 80; s++) apb_read('h100 + 4 * s, data);
    for (int c = 0; c < CONTEXTS; c++) apb_read('h300 + 4 * c, data);
  endtask

  task automatic activate(output int frame);
    int unsigned data;
    apb_write('h008, 1);
    apb_read('h008, data);
    check(data[0] == 1, "TABLE_CONTROL shows no pending activation after the write");
    check(data[8] == activations[0], "TABLE_CONTROL activation count changed early");
    frame = boundary_after(rx_frame);
  endtask

  // The bench shortens each wait for a multiframe boundary with OMFI values that
  // count from elsewhere for three frames, which the flywheel then follows.
  function automatic int force_boundary(int frame);
    if (frame < otu.built) frame = otu.built;
    if (frame < first_rx_frame + 3) frame = first_rx_frame + 3;
    if (otu.omfi(frame) == 77) frame++;
    otu.jump(frame, 77);
    return frame + 3;
  endfunction

  // The direct runs start the OMFI at 77, and the workload gives 77 to frame 40,
  // its first aligned frame. The flywheel then sets the kept OMFI to 0 three
  // frames after the feed starts, the first boundary that an activation can
  // use. Later boundaries are forced.
  function automatic int boundary_after(int frame);
    int natural = next_boundary(frame);
    if (natural >= frame + 1 && natural <= frame + 4 && natural >= first_rx_frame + 3 && natural >= otu.built)
      return natural;
    return force_boundary(frame + 1);
  endfunction

  // Jumps over the frames of a multiframe that carry no JC bytes wanted here,
  // so that the kept OMFI reaches each wanted value in turn, and then ends
  // the multiframe early. A context whose JC frame is jumped over keeps its
  // Cm, and GMP rounds follow the kept OMFI, so no client byte is lost.
  function automatic void jump_to_jc(int frame, bit wanted[80]);
    int at = frame < otu.built ? otu.built : frame;
    for (int value = 0; value < 80; value++) begin
      if (!wanted[value]) continue;
      if (otu.omfi(at) + 4 <= value) begin
        otu.jump(at, value - 3);
        at += 4;
      end else if (otu.omfi(at) <= value) begin
        at = otu.frame_of(otu.mf(at), value, at) + 1;
      end
    end
    if (otu.omfi(at) > 0 && otu.omfi(at) + 4 <= 77) otu.jump(at, 77);
  endfunction

  // every JC frame from OMFI 72 on, for contexts already in force
  function automatic void skip_to_jc(int frame);
    bit wanted[80] = '{default: 0};
    for (int value = 72; value < 80; value++) wanted[value] = 1;
    jump_to_jc(frame, wanted);
  endfunction

  // the JC frames of the new contexts follow the activation at once
  task automatic start_contexts(int frame);
    bit wanted[80] = '{default: 0};
    for (int c = 0; c < CONTEXTS; c++) begin
      tributary trib = otu.tribs[c];
      if (trib == null || trib.slots.size() == 0) continue;
      trib.start_mf = otu.mf(frame) + 1;
      wanted[trib.highest_slot() - 1] = 1;
    end
    active_frame = frame;
    jump_to_jc(frame, wanted);
  endtask

  function automatic int next_boundary(int frame);
    return otu.frame_of(otu.mf(frame) + 1, 0, frame);
  endfunction

  task automatic wait_frame(int frame);
    while (current_frame() < frame) idle(100);
  endtask

  function automatic int current_frame();
    return feed_mode == 2 ? fec_frame : rx_frame;
  endfunction

  task automatic confirm_activation();
    int unsigned data;
    activations++;
    apb_read('h008, data);
    check(data[0] == 0, "activation still pending after the multiframe boundary");
    check(data[8] == activations[0], $sformatf("TABLE_CONTROL count bit %0d after %0d activations", data[8], activations));
  endtask

  task automatic wait_locked(int limit_frame);
    bit all;
    do begin
      all = 1;
      for (int c = 0; c < CONTEXTS; c++)
        if (checkers[c].active && checkers[c].locks == 0) all = 0;
      if (!all) idle(200);
    end while (!all && current_frame() < limit_frame);
    if (!all)
      for (int c = 0; c < CONTEXTS; c++)
        if (checkers[c].active && checkers[c].locks == 0)
          fail($sformatf("context %0d delivered nothing by frame %0d", c, limit_frame));
  endtask

  task automatic check_context_status(int c, bit gfp_sync);
    int unsigned data;
    int cm;
    if (otu.tribs[c] == null) begin
      apb_read('h380 + 4 * c, data);
      check(!data[16], $sformatf("CONTEXT_STATUS[%0d] %08h shows a Cm for a context without slots", c, data));
      return;
    end
    cm = otu.tribs[c].cm_for(otu.mf(current_frame()));
    apb_read('h380 + 4 * c, data);
    check(int'(data[13:0]) == cm, $sformatf("CONTEXT_STATUS[%0d] Cm %0d, expected %0d", c, data[13:0], cm));
    check(data[16], $sformatf("CONTEXT_STATUS[%0d] Cm not valid", c));
    if (!otu.tribs[c].cbr && gfp_sync) begin
      check(data[17], $sformatf("CONTEXT_STATUS[%0d] LO frame not in frame", c));
      check(data[18], $sformatf("CONTEXT_STATUS[%0d] GFP not in sync", c));
    end
  endtask

  task automatic check_status_direct();
    int unsigned data;
    apb_read('h004, data);
    check(data[20:0] == 0, $sformatf("STATUS %08h shows lanes without lane input", data));
    check(data[21] == 1, "STATUS: fec_rx frame count not running");
    check(data[22] == 1, "STATUS: OMFI not set");
  endtask

  // end of traffic: stop the feed, drain, read the counters

  int expect_jc[CONTEXTS] = '{default: 0};
  int expect_hec[CONTEXTS] = '{default: 0};
  int expect_drop[CONTEXTS] = '{default: 0};
  bit skip_fill_check = 0;

  // the elastic buffer holds 384 words and the egress takes one a cycle
  task automatic stop_and_drain();
    if (feed_mode == 1) begin
      stop_word = (rx_word + 2) % OTU_WORDS;
      while (feed_on) idle(10);
    end else begin
      lanes_on = 0;
    end
    idle(800);
  endtask

  task automatic final_checks();
    int unsigned data;
    expect_register('h704, full_frames, "FRAME_COUNT");
    expect_register('h708, otu.disagreements(first_rx_frame, last_full_frame), "OMFI_ERROR_COUNT");
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_register('h580 + 4 * c, expect_jc[c], $sformatf("JC_ERROR_COUNT[%0d]", c));
      expect_register('h600 + 4 * c, expect_hec[c], $sformatf("HEC_ERROR_COUNT[%0d]", c));
      expect_register('h680 + 4 * c, expect_drop[c], $sformatf("DROP_COUNT[%0d]", c));
      expect_register('h500 + 4 * c, checkers[c].eops, $sformatf("PACKET_COUNT[%0d]", c));
      if (!skip_fill_check) expect_register('h400 + 4 * c, 0, $sformatf("CONTEXT_FILL[%0d] after draining", c));
    end
    completeness();
  endtask

  // every byte sent before the last full frame must have left
  function automatic void completeness();
    otu_frame frame = otu.frames.exists(last_full_frame) ? otu.frames[last_full_frame] : null;
    if (frame == null) return;
    for (int c = 0; c < CONTEXTS; c++) begin
      context_checker tracker = checkers[c];
      if (!tracker.active || otu.tribs[c] == null || tracker.retyped || otu.tribs[c].slots.size() == 0) continue;
      if (otu.tribs[c].cbr) begin
        if (tracker.cbr_next < frame.progress[c] - 32)
          fail($sformatf("context %0d: cbr bytes %0d to %0d never left", c, tracker.cbr_next, frame.progress[c]));
      end else if (otu.tribs[c].gfp.packets.size() > 0) begin
        gfp_packet packet = otu.tribs[c].gfp.packets[0];
        if (tracker.locks > 0 && packet.pos + longint'(packet.length) < frame.progress[c] - 64)
          fail($sformatf("context %0d: packet %0d at %0d never left", c, packet.id, packet.pos));
      end
    end
  endfunction

  function automatic void summary();
    if (latency_checked) begin
      check(latency_words > 0, "no egress word was timed through the elastic buffer");
      note($sformatf("%0d words left the egress at most %0d cycles after their last byte was appended (bound %0d: %0d to the bank write, %0d to the commit, %0d for the read side)",
                     latency_words, latency_worst, EB_WRITE_BOUND + EB_READ_BOUND, EB_WRITE_BOUND - 2, EB_WRITE_BOUND,
                     EB_READ_BOUND));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!checkers[c].active && checkers[c].words == 0) continue;
      note($sformatf("context %0d %s: %0d words, %0d packets, %0d cut, %0d locks, %0d skipped before lock",
                     c, otu.tribs[c] != null ? otu.tribs[c].name : "-", checkers[c].words, checkers[c].packets,
                     checkers[c].error_eops, checkers[c].locks, checkers[c].skipped));
    end
  endfunction

  // direct drive of fec_rx

  task automatic start_direct(int omfi_offset, int gaps);
    otu.omfi_offset = omfi_offset;
    feed_mode = 1;
    gap_percent = gaps;
    rx_frame = 0;
    rx_word = 0;
    feed_on = 1;
  endtask

  task automatic common_start_direct(int gaps);
    reset_all();
    start_direct(77, gaps);
  endtask

  task automatic bring_up(output int frame);
    write_table();
    activate(frame);
    start_contexts(frame);
    note($sformatf("slot table written, activation at frame %0d, data from frame %0d", frame, next_boundary(frame)));
    fork
      read_table();
      wait_frame(frame + 1);
    join
    confirm_activation();
    check_status_direct();
  endtask

  // lane stimulus

  // Logical lane l first shows the FAS in frame first + (l - first) mod 20, so
  // the last lane comes in frame with group 0 of frame first + 39 and the
  // alignment starts at group 0 of frame first + 40. The lanes that carry
  // group 0 of frames first + 39 and first + 40 are put in deskew bank 0, and
  // a lane may be given receive position 7.
  task automatic start_lanes(int first_frame, int max_skew, bit spread_skew, int lane_at_7 = -1);
    lanes = new(otu, first_frame, seed * 13 + 5);
    lanes.shuffle();
    for (int p = 0; p < 20; p++) begin
      if (lanes.lane_at[p] == lane_at_7) begin
        lanes.lane_at[p] = lanes.lane_at[7];
        lanes.lane_at[7] = lane_at_7;
      end
    end
    for (int p = 10; p < 20; p++) begin
      if ((lanes.lane_at[p] + 20 - (first_frame + 39) % 20) % 20 < 2) begin
        int lane = lanes.lane_at[p];
        int q = 0;
        while (q == 7 || (lanes.lane_at[q] + 20 - (first_frame + 39) % 20) % 20 < 2) q++;
        lanes.lane_at[p] = lanes.lane_at[q];
        lanes.lane_at[q] = lane;
      end
    end
    for (int l = 0; l < 20; l++) lanes.set_skew(l, lanes.random.below(max_skew + 1));
    if (spread_skew) begin
      lanes.set_skew(lanes.random.below(10), 0);
      lanes.set_skew(10 + lanes.random.below(10), max_skew);
    end
    for (int n = 0; n < 4; n++) lane_phase[n] = lanes.random.below(5);
    feed_mode = 2;
    lanes_on = 1;
  endtask

  // Lane first + 40 carries group 0 of frame first + 40, where the alignment
  // starts, and takes the whole skew. It is the first lane of deskew bank 0 to
  // go in frame, and the other nine lanes of the bank finish their groups in
  // the same cycles, so the round robin serves it last and each of its groups
  // waits 9 cycles for the write port. Lane first + 39 has no skew and carries
  // group 19 of that frame, the last read of the first round. It goes to bank
  // 1, whose lanes finish their groups in ten different cycles, so it never
  // waits. Physical lanes 0 and 1 are idle in the first cycle of the lanes and
  // every fifth cycle after it, lanes 2 and 3 one cycle earlier, which puts
  // the two lanes' group ends furthest apart for the skew.
  function automatic void lanes_at_skew_limit(int skew);
    int latest = (lanes.first_frame + 40) % 20;
    int earliest = (lanes.first_frame + 39) % 20;
    int byte_offset = 1;
    // the first lane words go out at the next falling edge of clk
    longint first_cycle = clk ? cycle : cycle + 1;
    for (int p = 0; p < 10; p++) begin
      if (lanes.lane_at[p] == earliest) begin
        int q = 10 + lanes.random.below(10);
        lanes.lane_at[p] = lanes.lane_at[q];
        lanes.lane_at[q] = earliest;
      end
    end
    for (int p = 0; p < 10; p++)
      lanes.set_skew(lanes.lane_at[p], skew % 128 + 128 * lanes.random.below(skew / 128 + 1));
    lanes.set_skew(latest, skew);
    for (int p = 10; p < 20; p++) begin
      if (lanes.lane_at[p] == earliest) begin
        lanes.set_skew(earliest, 0);
      end else begin
        lanes.set_skew(lanes.lane_at[p], 8 * byte_offset + 128 * lanes.random.below((skew - 8 * byte_offset) / 128 + 1));
        byte_offset++;
      end
    end
    lane_phase[0] = int'((5 - first_cycle % 5) % 5);
    lane_phase[1] = lane_phase[0];
    lane_phase[2] = (lane_phase[0] + 1) % 5;
    lane_phase[3] = lane_phase[2];
  endfunction

  // waits until every lane has sent group g of frame f
  task automatic wait_lanes_past(int f, int g);
    int least;
    do begin
      least = lanes.frame[0] * 51 + lanes.group[0];
      for (int l = 1; l < 20; l++)
        if (lanes.frame[l] * 51 + lanes.group[l] < least) least = lanes.frame[l] * 51 + lanes.group[l];
      if (least < f * 51 + g) idle(40);
    end while (least < f * 51 + g);
  endtask

  // the fifth FAS that a lane misses, the first being in frame first or later
  function automatic int fifth_missed(int lane, int first);
    return first + ((lane - first) % 20 + 20) % 20 + 80;
  endfunction

  task automatic wait_alignment(int limit_cycles);
    longint start = cycle;
    while (fec_frame < 0 && cycle < start + longint'(limit_cycles)) idle(100);
    if (fec_frame < 0) fail("lanes never aligned");
    else check(fec_frame <= lanes.first_frame + 40,
               $sformatf("alignment started at frame %0d, after the group 0 of frame %0d", fec_frame, lanes.first_frame + 40));
  endtask

  // tests

  task automatic test_workload();
    int lists[CONTEXTS][$];
    int counts[] = '{8, 8, 9, 9, 12, 10, 12, 12};
    int first, frame;
    int unsigned data;
    watchdog_limit = 100_000;
    reset_all();
    otu.omfi_offset = 37;
    if (CONTEXTS == 8) begin
      deal_slots(counts, lists);
      void'(add_context(0, 0, 14650, lists[0], "ODU2 GFP"));
      void'(add_context(1, 0, 14650, lists[1], "ODU2 GFP"));
      void'(add_context(2, 0, 15100, lists[2], "ODUflex GFP"));
      begin
        tributary odu2e = add_context(3, 1, 13607, lists[3], "ODU2e CBR");
        odu2e.framed = 1;
      end
      void'(add_context(4, 0, 15100, lists[4], "ODUflex GFP"));
      void'(add_context(5, 1, 15100, lists[5], "ODUflex CBR"));
      void'(add_context(6, 0, 15150, lists[6], "ODUflex GFP"));
      void'(add_context(7, 0, 15050, lists[7], "ODUflex GFP"));
    end

    // the muxponder's load: ten ODU2 on 8 slots each, all 80 slots in use
    if (CONTEXTS == 10) begin
      int ten[] = '{8, 8, 8, 8, 8, 8, 8, 8, 8, 8};
      deal_slots(ten, lists);
      for (int c = 0; c < CONTEXTS; c++) void'(add_context(c, 0, 14650, lists[c], "ODU2 GFP"));
    end
    start_lanes(0, 600, 0);
    register_map_check();
    write_table();
    apb_write('h008, 1);
    read_table();
    wait_alignment(60_000);
    fec_check_on = 1;
    first = fec_frame;
    first_rx_frame = first;
    frame = boundary_after(first);
    start_contexts(frame);
    note($sformatf("lanes aligned at frame %0d, activation at frame %0d", first, frame));
    while (fec_sof_cycles.size() < 10) idle(100);
    begin
      longint span = fec_sof_cycles[9] - fec_sof_cycles[1];
      $display("FIGURE frame_cycles %0d", span / 8);
      check(span <= 8 * 1020, $sformatf("fec_tx takes %0d cycles for 8 frames", span));
    end
    apb_read('h004, data);
    check(data[20:0] == 21'h1FFFFF, $sformatf("STATUS %08h after alignment", data));
    wait_frame(frame + 1);
    confirm_activation();
    frame = next_boundary(frame);
    wait_frame(frame + 1);
    for (int c = 0; c < CONTEXTS; c++) check_context_status(c, 0);
    wait_locked(frame + 16);
    wait_frame(current_frame() + 1);
    for (int c = 0; c < CONTEXTS; c++) check_context_status(c, 1);
    stop_and_drain();
    final_checks();
    expect_register('h700, 0, "LANE_LOSS_COUNT");
    expect_register('h70C, 0, "DESKEW_ERROR_COUNT");
    check(fec_frames_checked >= 25, $sformatf("only %0d fec_tx frames checked", fec_frames_checked));
    summary();
  endtask

  task automatic test_lanes();
    int lost_lane, lost_position, first_missed;
    int unsigned data;
    longint start;
    watchdog_limit = 250_000;
    reset_all();
    otu.omfi_offset = 0;
    start_lanes(0, 1006, 1, 5);
    lanes_at_skew_limit(1184);
    register_map_check();
    wait_alignment(60_000);
    fec_check_on = 1;
    note($sformatf("lanes aligned at frame %0d", fec_frame));
    wait_frame(fec_frame + 3);
    apb_read('h004, data);
    check(data[20:0] == 21'h1FFFFF, $sformatf("STATUS %08h after alignment", data));
    expect_register('h700, 0, "LANE_LOSS_COUNT before the loss");
    expect_register('h70C, 0, "DESKEW_ERROR_COUNT with 1,184 bits of skew, before the loss");
    check(fec_frames_checked >= 2, "no fec_tx frame checked before the loss");

    // Every logical lane l showed its FAS in frame l + 40 while in frame, and
    // then misses it in frames l + 60 to l + 140. The lane at receive
    // position 7 carries garbage over the same frames. In the middle of each
    // frame, far from every FAS, STATUS must show each lane in frame up to
    // its fifth missed FAS and out of frame from there until the second FAS
    // after it. A lane out of frame takes a new skew, p mod 8 bits beyond a
    // whole byte for receive position p, so that the framers hunt again at
    // other bit offsets. The new skews never widen the spread between lanes.
    first_missed = lanes.first_frame + 60;
    for (int f = first_missed; f < first_missed + 100; f++) lanes.fas_missed[f] = 1;
    lost_position = 7;
    lost_lane = lanes.lane_at[lost_position];
    fec_disrupt = 1;
    note($sformatf("every lane misses five FAS from frame %0d, lane %0d at receive position %0d carries garbage",
                   first_missed, lost_lane, lost_position));
    for (int f = first_missed - 1; f < first_missed + 140; f++) begin
      wait_lanes_past(f, 12);
      if (f == fifth_missed(lost_lane, first_missed) - 81) lanes.lost[lost_lane] = 1;
      apb_read('h004, data);
      for (int p = 0; p < 20; p++) begin
        int lane = lanes.lane_at[p];
        int fifth = fifth_missed(lane, first_missed);
        bit expected = f < fifth || f >= fifth + 40;
        if (data[p] != expected)
          fail($sformatf("frame %0d: STATUS shows lane %0d at receive position %0d in frame %0d, expected %0d (fifth missed FAS in frame %0d)",
                         f, lane, p, data[p], expected, fifth));
        if (f == fifth && !expected) begin
          lanes.lost[lane] = 0;
          lanes.retime(lane, 8 * (lanes.skew_bits[lane] >= 16 ? lanes.skew_bits[lane] / 8 - 1 : 0) + p % 8);
        end
      end
      if (f < first_missed + 80) check(data[20], $sformatf("frame %0d: alignment lost with every lane in frame", f));
      else if (f < first_missed + 139) check(!data[20], $sformatf("frame %0d: lanes aligned with a lane out of frame", f));
    end
    note("every lane back in frame");
    expect_register('h700, 20, "LANE_LOSS_COUNT after the loss");
    expect_register('h70C, 1, "DESKEW_ERROR_COUNT after the loss");
    start = cycle;
    do begin
      idle(1000);
      apb_read('h004, data);
    end while (!data[20] && cycle < start + 60_000);
    check(data[20:0] == 21'h1FFFFF, $sformatf("STATUS %08h after the lanes returned", data));
    begin
      int checked = fec_frames_checked;
      int frames_before = fec_frames_total;
      int resumed;
      while (fec_frames_total == frames_before) idle(100);
      resumed = fec_frame;
      note($sformatf("realigned at frame %0d", resumed));
      wait_frame(resumed + 2);
      fec_disrupt = 0;

      // a cbr context on slot 1 once the kept OMFI follows the received one
      // again, so that words are timed through the elastic buffer with fec_rx
      // looped from fec_tx
      begin
        int slot_list[$] = '{1};
        int absent_slots[4] = '{2, 27, 41, 80};
        int absent_contexts[4] = '{CONTEXTS, 16, 15, 31};
        int boundary;
        void'(add_context(0, 1, 15000, slot_list, "CBR on slot 1"));
        apb_write('h100, 32'h80);
        apb_write('h300, 1);

        // Four slots go to context numbers that the block does not have, so
        // they carry no client bytes and context 0 must deliver its own
        // stream unchanged. Context 16 differs from context 0 in bit 4 only.
        foreach (absent_slots[k]) begin
          check(absent_contexts[k] >= CONTEXTS, $sformatf("context %0d is present", absent_contexts[k]));
          otu.add_absent(absent_contexts[k], '{absent_slots[k]});
          apb_write('h100 + 4 * (absent_slots[k] - 1), 32'h80 | absent_contexts[k]);
        end
        wait_frame(resumed + 3);
        apb_write('h008, 1);
        boundary = boundary_after(current_frame());
        otu.tribs[0].start_mf = otu.mf(boundary) + 1;
        otu.jump(boundary + 1, 77);
        wait_frame(boundary + 1);
        confirm_activation();
        wait_frame(boundary + 4);
        while (checkers[0].words < 4 && current_frame() < boundary + 6) idle(200);
        check(checkers[0].words >= 4, $sformatf("context on slot 1 delivered %0d words after the realignment",
                                                checkers[0].words));
      end
      wait_frame(resumed + 5);
      check(fec_frames_checked >= checked + 3, "fec_tx not checked after realignment");
    end
    stop_and_drain();
    expect_register('h700, 20, "LANE_LOSS_COUNT");
    expect_register('h70C, 1, "DESKEW_ERROR_COUNT");
    expect_register('h704, full_frames, "FRAME_COUNT");
    note($sformatf("%0d fec_tx frames checked, %0d short", fec_frames_checked, fec_short_frames));
    summary();
  endtask

  task automatic test_gmp();
    int lists[CONTEXTS][$];
    int counts[] = '{16, 8, 4, 8, 12, 8, 12, 12};
    tributary t[CONTEXTS];
    int frame, m1, m2;
    watchdog_limit = 60_000;
    pclk_ns = PCLK_FAST_NS;
    follow_gaps = 1;
    common_start_direct(2);
    deal_slots(counts, lists);
    t[0] = add_context(0, 1, 15200, lists[0], "Cm 1 then 15200");
    t[1] = add_context(1, 1, 15200, lists[1], "Cm 15200, bad JC");
    t[2] = add_context(2, 1, 0, lists[2], "Cm 0 then 14000");
    t[3] = add_context(3, 1, 14650, lists[3], "Cm 14650, bad JC");
    t[4] = add_context(4, 1, 7600, lists[4], "Cm 7600 then 7601");
    t[5] = add_context(5, 1, 15199, lists[5], "Cm 15199");
    t[6] = add_context(6, 1, 2, lists[6], "Cm 2 then 3");
    t[7] = add_context(7, 1, 12345, lists[7], "Cm 12345");
    bring_up(frame);
    m1 = otu.mf(frame) + 1;
    m2 = m1 + 1;
    frame = next_boundary(frame);
    t[0].cm_schedule[m1] = 1;
    t[2].cm_schedule[m2] = 14000;
    t[1].jc_announce_bad[m1] = 7000;
    t[3].jc_announce_bad[m1] = 12000;
    t[4].cm_schedule[m2] = 7601;
    t[6].cm_schedule[m2] = 3;
    expect_jc[1] = 1;
    expect_jc[3] = 1;

    // the kept OMFI jumps inside the multiframe while every Cm is in force, to
    // the data round of Cm 2 at OMFI 39 and then to the JC frames
    begin
      bit wanted[80] = '{default: 0};
      wanted[39] = 1;
      for (int value = 72; value < 80; value++) wanted[value] = 1;
      jump_to_jc(frame + 3, wanted);
    end
    // the frame that carries JC of context 4, whose highest slot is 76
    begin
      int corrupt = otu.frame_of(m1, t[4].highest_slot() - 1, frame);
      int unsigned count_before, count_after;
      otu.omfi_corrupt[corrupt] = 33;
      wait_frame(frame + 2);
      for (int c = 0; c < CONTEXTS; c++) check_context_status(c, 0);
      wait_frame(corrupt - 1);
      apb_read('h708, count_before);
      check(count_before == otu.disagreements(first_rx_frame, corrupt - 2),
            $sformatf("OMFI_ERROR_COUNT reads %0d after the OMFI jumps, expected %0d",
                      count_before, otu.disagreements(first_rx_frame, corrupt - 2)));
      wait_frame(corrupt + 2);
      apb_read('h708, count_after);
      check(count_after == count_before + 1, $sformatf("OMFI_ERROR_COUNT went from %0d to %0d over one corrupted OMFI", count_before, count_after));
    end
    frame = next_boundary(frame);

    // frame 1 of the multiframe is cut short in row 2, and the next frame
    // repeats its OMFI until the flywheel follows the received values again
    begin
      int unsigned count_before, count_after, data;
      cut_frame = frame + 1;
      cut_word = 400;
      wait_frame(frame + 1);
      apb_read('h708, count_before);
      wait_frame(frame + 2);
      apb_read('h004, data);
      check(!data[21], $sformatf("STATUS %08h shows the frame count running after a frame cut short", data));
      wait_frame(frame + 3);
      apb_read('h004, data);
      check(data[21], $sformatf("STATUS %08h shows the frame count stopped after a full frame", data));
      wait_frame(frame + 5);
      apb_read('h708, count_after);
      check(count_after == count_before + 3,
            $sformatf("OMFI_ERROR_COUNT went from %0d to %0d over a frame cut short", count_before, count_after));
      wait_frame(frame + 6);
    end
    wait_frame(frame + 3);
    for (int c = 0; c < CONTEXTS; c++) check_context_status(c, 0);
    check(checkers[0].words >= 2 && checkers[0].locks == 1, "Cm 1 context: its single word was not delivered");
    check(checkers[2].locks == 1, "Cm 0 context: no data after Cm 14000");
    stop_and_drain();
    final_checks();
    summary();
  endtask

  task automatic test_two_rounds();
    int frame;
    int slots_dr9[$] = '{1, 2, 3, 4, 77, 78, 79, 80};
    int slots_gfp[$];
    int slots_cbr[$];
    watchdog_limit = 35_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    for (int s = 5; s <= 28; s++) slots_gfp.push_back(s);
    slots_gfp.push_back(76);
    for (int s = 29; s <= 75; s++) slots_cbr.push_back(s);
    void'(add_context(0, 1, 14650, slots_dr9, "ODU2 on 1-4 and 77-80"));
    void'(add_context(1, 0, 15100, slots_gfp, "ODUflex GFP"));
    void'(add_context(4, 1, 15000, slots_cbr, "ODUflex CBR"));
    bring_up(frame);
    frame = next_boundary(frame);
    wait_frame(frame + 1);
    check(checkers[0].locks == 1 && checkers[0].words > 0, "ODU2 context gave no data in OMFI 0");
    wait_locked(frame + 12);
    wait_frame(current_frame() + 2);
    check_context_status(1, 1);
    stop_and_drain();
    final_checks();

    // the wide cbr context appends whole words at every fill level of every
    // ring entry, so that each entry takes the bytes that wrap from the one before
    for (int entry = 0; entry < 3; entry++)
      check(whole_appends[4][entry] == 16'hFFFF,
            $sformatf("ring entry %0d of context 4 took whole words only at fill levels %04h", entry,
                      whole_appends[4][entry]));
    summary();
  endtask

  task automatic test_ring_order();
    int lists[CONTEXTS][$];
    int counts[] = '{4, 4, 4, 24, 8, 8, 8, 12};
    int frame;
    watchdog_limit = 45_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    deal_slots(counts, lists);
    void'(add_context(0, 1, 15100, lists[0], "4 slots CBR"));
    void'(add_context(1, 1, 15000, lists[1], "4 slots CBR"));
    void'(add_context(2, 1, 15200, lists[2], "4 slots CBR"));
    void'(add_context(3, 0, 15100, lists[3], "24 slots GFP"));
    void'(add_context(4, 0, 14650, lists[4], "ODU2 GFP"));
    void'(add_context(5, 0, 15200, lists[5], "8 slots GFP"));
    void'(add_context(6, 0, 15150, lists[6], "8 slots GFP"));
    void'(add_context(7, 1, 15100, lists[7], "12 slots CBR"));
    bring_up(frame);
    frame = next_boundary(frame);
    wait_locked(frame + 14);
    wait_frame(frame + 12);
    for (int c = 0; c < CONTEXTS; c++) check_context_status(c, 1);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  task automatic test_resize();
    int lists[CONTEXTS][$];
    int counts[] = '{0, 8, 9, 16, 8, 8, 7, 8};
    int frame, switch_at;
    int spare[$];
    int own[$];
    int unsigned data;
    watchdog_limit = 80_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    deal_slots(counts, lists);
    for (int s = 1; s <= 8; s++) own.push_back(s);
    for (int s = 9; s <= 16; s++) spare.push_back(s);
    begin
      tributary resized = add_context(0, 0, 15100, own, "ODUflex GFP, 1500-byte frames, resized");
      tributary odu2e;
      resized.gfp.fixed_pli = 1500;
      resized.gfp.idle_percent = 0;
      void'(add_context(1, 0, 14650, lists[1], "ODU2 GFP"));
      odu2e = add_context(2, 1, 13607, lists[2], "ODU2e CBR");
      odu2e.framed = 1;
    end
    void'(add_context(3, 0, 15100, lists[3], "ODUflex GFP"));
    void'(add_context(4, 1, 14650, lists[4], "ODU2 CBR"));
    void'(add_context(5, 1, 15100, lists[5], "ODUflex CBR"));
    void'(add_context(6, 1, 15000, lists[6], "ODUflex CBR"));
    void'(add_context(7, 0, 15200, lists[7], "ODUflex GFP"));
    bring_up(frame);
    frame = next_boundary(frame);
    wait_locked(frame + 14);
    note("all contexts delivering, resizing context 0");
    foreach (spare[i]) apb_write('h100 + 4 * (spare[i] - 1), 32'h80);
    apb_write('h008, 1);
    apb_read('h008, data);
    check(data[0] == 1, "resize activation not pending");
    switch_at = force_boundary(current_frame() + 2);
    // the resized context's JC comes in OMFI 15, its slot 16 less one
    begin
      bit wanted[80] = '{default: 0};
      wanted[15] = 1;
      jump_to_jc(switch_at + 1, wanted);
    end
    otu.tribs[0].next_slots = otu.tribs[0].slots;
    foreach (spare[i]) otu.tribs[0].next_slots.push_back(spare[i]);
    otu.tribs[0].next_slots.sort();
    otu.tribs[0].slots_change = 1;
    otu.tribs[0].pause_mf = otu.mf(switch_at);
    otu.switch_frame = switch_at;
    checkers[0].flush(otu.mf(switch_at) + 1);
    fork
      read_table();
      wait_frame(switch_at + 1);
    join
    confirm_activation();
    wait_frame(switch_at + 3);
    for (int c = 1; c < CONTEXTS; c++) check_context_status(c, 1);
    frame = next_boundary(switch_at);
    wait_frame(frame + 1);
    check_context_status(0, 0);
    begin
      int start_locks = checkers[0].locks;
      while (checkers[0].locks == start_locks && current_frame() < switch_at + 40) idle(500);
      check(checkers[0].locks > start_locks, "resized context never delivered again");
    end
    wait_frame(current_frame() + 2);
    for (int c = 0; c < CONTEXTS; c++) check_context_status(c, 1);
    stop_and_drain();
    final_checks();
    check(checkers[0].error_eops == 1, $sformatf("resized context closed %0d packets with egress_error, expected 1",
                                                 checkers[0].error_eops));
    summary();
  endtask

  // Resume cases: each places a failed core header where the rest of its
  // word, or the next word, holds the true next header. The hunt must resume
  // from the byte after the failure, so the frame after the presync frame (57
  // bytes of payload, enough for the descrambler) is the first delivered, a
  // packet of 186 bytes. Words are counted in the GFP stream from column 17
  // of row 1 of LO frame 0, and case a is word 659 of an LO frame.
  string resume_names[5];
  longint resume_word[5];
  longint resume_bad_at[5];
  longint resume_first_at[5];

  task automatic plan_resume_cases(tributary t, int lo_frame);
    longint at;

    // a: bad idle header at byte 0, good header at byte 4
    resume_names[0] = "bad idle header at byte 0, good header at byte 4";
    resume_word[0] = lo_frame * 952 + 659;
    resume_bad_at[0] = 16 * resume_word[0];
    at = t.gfp.plan(resume_bad_at[0], 0, 1);
    at = t.gfp.plan(at, 57);
    resume_first_at[0] = at + 4;
    at = t.gfp.plan(at, 186);
    void'(t.gfp.plan(at, 143));

    // b: bad idle header at byte 13, good header at byte 1 of the next word
    resume_names[1] = "bad idle header at byte 13, good header in the next word";
    resume_word[1] = resume_word[0] + 500;
    resume_bad_at[1] = 16 * resume_word[1] + 13;
    at = t.gfp.plan(resume_bad_at[1], 0, 1);
    at = t.gfp.plan(at, 57);
    resume_first_at[1] = at + 4;
    void'(t.gfp.plan(at, 186));

    // c: hunt after a failure in sync, then the same failure in presync
    resume_names[2] = "bad idle header at byte 12, then one at byte 13 in presync, good header in the next word";
    resume_word[2] = resume_word[1] + 500;
    resume_bad_at[2] = 16 * resume_word[2] + 12;
    at = t.gfp.plan(resume_bad_at[2], 0, 1);
    at = t.gfp.plan(at, 57);
    at = t.gfp.plan(at, 0, 1);
    at = t.gfp.plan(at, 57);
    resume_first_at[2] = at + 4;
    void'(t.gfp.plan(at, 186));

    // d: a stray byte where the header is expected, the true header one byte later
    resume_names[3] = "stray byte at byte 5, good header at byte 6";
    resume_word[3] = resume_word[2] + 500;
    resume_bad_at[3] = 16 * resume_word[3] + 5;
    at = t.gfp.plan(resume_bad_at[3] - 104, 100, 0, 1);
    at = t.gfp.plan(at, 57);
    resume_first_at[3] = at + 4;
    void'(t.gfp.plan(at, 186));

    // e: the resumed chain fails again in the same word
    resume_names[4] = "bad idle headers at bytes 0 and 8, good headers at bytes 4 and 12";
    resume_word[4] = resume_word[3] + 500;
    resume_bad_at[4] = 16 * resume_word[4];
    at = t.gfp.plan(resume_bad_at[4], 0, 1);
    at = t.gfp.plan(at, 0);
    at = t.gfp.plan(at, 0, 1);
    at = t.gfp.plan(at, 57);
    resume_first_at[4] = at + 4;
    void'(t.gfp.plan(at, 186));
  endtask

  // hec_before: HEC_ERROR_COUNT of context 0 before case a
  task automatic check_resume_cases(int hec_before);
    for (int k = 0; k < 5; k++) begin
      string label = $sformatf("case %c (%s, word %0d)", 8'h61 + k, resume_names[k], resume_word[k]);
      longint after = -1;
      int length = 0;

      // the first packet delivered past the failed header
      while (checkers[0].delivered_pos.size() == 0 || checkers[0].delivered_pos[$] < resume_first_at[k]) idle(20);
      foreach (checkers[0].delivered_pos[i]) begin
        if (after < 0 && checkers[0].delivered_pos[i] > resume_bad_at[k]) begin
          after = checkers[0].delivered_pos[i];
          length = checkers[0].delivered_length[i];
        end
      end
      check(after == resume_first_at[k] && length == 186,
            $sformatf("%s: first packet after the failed header has %0d bytes from egress_first %0d on word %0d, expected 186 bytes from egress_first %0d on word %0d",
                      label, length, after % 16, after / 16, resume_first_at[k] % 16, resume_first_at[k] / 16));
      expect_register('h600, hec_before + k + 1, $sformatf("HEC_ERROR_COUNT after %s", label));
      if (after == resume_first_at[k])
        note($sformatf("%s: packet of %0d bytes from egress_first %0d on word %0d", label, length, after % 16, after / 16));
    end
  endtask

  // hunt from two errored headers and through idle frames, then the resume
  // cases from LO frame 12 on
  task automatic test_gfp_hunt();
    int slots[$];
    tributary t;
    int frame;
    int unsigned data;
    longint base;
    watchdog_limit = 35_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    for (int s = 1; s <= 80; s++) slots.push_back(s);
    t = add_context(0, 0, 15100, slots, "ODUflex GFP on 80 slots");
    base = t.odu.frame_payload_start(2);
    t.gfp.pli_min = 16;
    t.gfp.pli_max = 400;
    t.gfp.tiny_percent = 5;
    t.gfp.hec_error_at.push_back(base + 15_000);
    t.gfp.hec_error_at.push_back(base + 30_000);
    t.gfp.idle_from = base + 45_000;
    t.gfp.idle_to = base + 90_000;
    plan_resume_cases(t, 12);
    expect_hec[0] = 7;
    bring_up(frame);
    wait_locked(next_boundary(frame) + 6);
    while (t.gfp.position < base + 60_000) idle(100);
    wait_frame(current_frame() + 2);
    apb_read('h380, data);
    check(data[18] && data[17], $sformatf("CONTEXT_STATUS %08h during idle frames", data));
    expect_register('h600, 2, "HEC_ERROR_COUNT during idle frames");
    while (t.gfp.position < base + 125_000) idle(100);
    wait_frame(current_frame() + 1);
    check_context_status(0, 1);
    check_resume_cases(2);
    wait_frame(current_frame() + 1);
    check_context_status(0, 1);
    stop_and_drain();
    final_checks();
    check(t.gfp.headers_errored == 8, $sformatf("%0d bad headers sent, expected 8", t.gfp.headers_errored));
    check(t.gfp.hec_counted == expect_hec[0], $sformatf("model counts %0d cHEC errors in sync", t.gfp.hec_counted));
    check(t.gfp.false_headers == 0, "a chance cHEC match in the hunt leaves the resume cases unchecked");
    check(t.gfp.plans.size() == 0, "planned frames not sent");
    summary();
  endtask

  task automatic test_short_frames();
    int slots[$];
    tributary t;
    int frame;
    watchdog_limit = 30_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    for (int s = 1; s <= 80; s++) slots.push_back(s);
    // 65 client bytes and the 4-byte type header make PLI 69, 73 bytes with the core header
    t = add_context(0, 0, 15200, slots, "ODUflex GFP, 73-byte frames");
    t.gfp.fixed_pli = 69;
    t.gfp.idle_percent = 0;
    bring_up(frame);
    wait_locked(next_boundary(frame) + 6);
    wait_frame(current_frame() + 4);
    check_context_status(0, 1);
    stop_and_drain();
    final_checks();
    check(checkers[0].packets > 500, $sformatf("only %0d short packets delivered", checkers[0].packets));
    check(checkers[0].both_marks > 0, "no egress word ended one packet and started the next");
    summary();
  endtask

  task automatic test_backpressure();
    int lists[CONTEXTS][$];
    int cm[8] = '{15100, 15000, 14650, 15200, 15150, 14900, 15050, 14800};
    int frame;
    longint low_from;
    watchdog_limit = 60_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);

    // slots three apart, so that a word holds bytes of one context with two foreign bytes between them
    if (CONTEXTS == 8) begin
      for (int c = 1; c < CONTEXTS; c++) begin
        lists[c] = '{8 * c + 1, 8 * c + 4, 8 * c + 7, 80 - c};
        list_push_back(lists, 0, 8 * c + 2);
        list_push_back(lists, 0, 8 * c + 5);
        list_push_back(lists, 0, 8 * c + 8);
      end
      list_push_back(lists, 0, 66);
      list_push_back(lists, 0, 69);
      list_push_back(lists, 0, 80);
      void'(add_context(0, 0, cm[0], lists[0], "ODUflex GFP, slots three apart"));
      for (int c = 1; c < CONTEXTS; c++) void'(add_context(c, 1, cm[c], lists[c], "CBR, slots three apart"));
    end

    // Ten ODU2 on slots 8n - 7 to 8n put contexts 8 and 9 on the four-word
    // granules of slots 65 to 80. They are CBR, so that the words of a ring
    // are the words on the egress and no idle word returns a read credit.
    if (CONTEXTS == 10) begin
      watchdog_limit = 120_000;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int s = 8 * c + 1; s <= 8 * c + 8; s++) list_push_back(lists, c, s);
        void'(add_context(c, 1, 14650, lists[c], $sformatf("ODU2 CBR on slots %0d to %0d", 8 * c + 1, 8 * c + 8)));
      end
    end
    bring_up(frame);
    frame = next_boundary(frame);
    wait_locked(frame + 10);
    note("egress_ready stalls of 1 to 20 cycles");
    // the write-wait bound holds only while egress_ready is high, so words are
    // not timed from the first stall until every context has locked again
    latency_checked = 0;
    ready_mode = 1;
    wait_frame(current_frame() + 2);
    note($sformatf("%0d words held one cycle, %0d held longer", short_stalls, long_stalls));
    check(short_stalls > 0 && long_stalls > 0, "stalls did not hold words for one and for several cycles");
    if (CONTEXTS == 10) begin
      int full[$] = '{8, 9};
      ready_mode = 0;
      idle(400);
      fill_rings(full);
    end
    note("egress_ready held low");
    for (int c = 0; c < CONTEXTS; c++) begin
      checkers[c].tolerant = 1;
      checkers[c].flush(otu.mf(current_frame()) + 1);
    end
    ready_mode = 2;
    low_from = cycle;
    idle(1500);
    ready_mode = 0;
    for (int c = 0; c < CONTEXTS; c++) expect_drop[c] = 1;
    for (int c = 0; c < CONTEXTS; c++)
      expect_register('h680 + 4 * c, 1, $sformatf("DROP_COUNT[%0d] after the overflow", c));

    // every context must lock again, and a cbr context only with egress_error on its first word
    begin
      int locks[CONTEXTS];
      bit waiting;
      int walk_from = current_frame() + 2;
      for (int c = 0; c < CONTEXTS; c++) locks[c] = checkers[c].locks;

      // ten ODU2 take their Cm from JC frames 8 apart, which need a multiframe of their own
      if (CONTEXTS == 8) begin
        skip_to_jc(walk_from);
      end else begin
        bit wanted[80] = '{default: 0};
        for (int c = 0; c < CONTEXTS; c++) wanted[otu.tribs[c].highest_slot() - 1] = 1;
        walk_from = force_boundary(walk_from);
        jump_to_jc(walk_from, wanted);
      end
      frame = next_boundary(walk_from);
      wait_frame(frame + 1);
      do begin
        waiting = 0;
        for (int c = 0; c < CONTEXTS; c++) if (checkers[c].locks == locks[c]) waiting = 1;
        if (waiting) idle(500);
      end while (waiting && current_frame() < frame + 10);
      for (int c = 0; c < CONTEXTS; c++)
        check(checkers[c].locks > locks[c], $sformatf("context %0d did not recover after the overflow", c));
    end
    latency_checked = 1;
    wait_frame(current_frame() + 1);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  // Holds egress_ready low until the rings of the given contexts are full.
  // Once the egress has stopped, fec_rx pauses for a moment so that
  // CONTEXT_FILL holds still while it is read; this gives the words each
  // ring had read before the hold. The feed then pauses again as the first
  // of the rings takes its last word, and egress_ready rises with the feed
  // still paused, since a word completed before the read side answers the
  // release would overflow the full ring. Two contexts may differ by a word
  // in what they had read, so the hold is repeated until each ring has been
  // seen full.
  task automatic fill_rings(int full[$]);
    int capacity[$];
    int depth[$];
    longint read_before[$];
    bit all_seen;
    foreach (full[k]) begin
      capacity.push_back(granule_word(full[k], 81));
      depth.push_back(0);
      read_before.push_back(0);
    end
    for (int hold = 1; hold <= 4; hold++) begin
      bit first_full = 0;
      note($sformatf("hold %0d: egress_ready low until a ring of contexts%s is full", hold, slot_text(full)));
      ready_mode = 2;
      idle(200);
      pause_feed();
      foreach (full[k]) begin
        int unsigned data;
        apb_read('h400 + 4 * full[k], data);
        read_before[k] = feed_index[full[k]] / 16 - longint'(data[8:0]);
      end
      feed_on = 1;
      while (!first_full) begin
        idle(1);
        foreach (full[k]) if (feed_index[full[k]] / 16 - read_before[k] >= capacity[k]) first_full = 1;
      end
      pause_feed();
      foreach (full[k]) begin
        int unsigned data;
        longint expected = feed_index[full[k]] / 16 - read_before[k];
        apb_read('h400 + 4 * full[k], data);
        check(longint'(data[8:0]) == expected, $sformatf("CONTEXT_FILL[%0d] reads %0d with egress_ready low, expected %0d",
                                                        full[k], data[8:0], expected));
        if (int'(data[8:0]) > depth[k]) depth[k] = int'(data[8:0]);
        note($sformatf("context %0d: %0d of %0d ring words stored", full[k], data[8:0], capacity[k]));
      end
      ready_mode = 0;
      idle(200);
      feed_on = 1;
      idle(400);
      all_seen = 1;
      foreach (full[k]) if (depth[k] < capacity[k]) all_seen = 0;
      if (all_seen) break;
    end
    foreach (full[k]) begin
      check(depth[k] == capacity[k], $sformatf("ring of context %0d seen with %0d words at most, expected %0d", full[k],
                                               depth[k], capacity[k]));
      expect_register('h680 + 4 * full[k], 0, $sformatf("DROP_COUNT[%0d] after its ring was full", full[k]));
      $display("FIGURE ring_depth_%0d %0d", full[k], depth[k]);
    end
  endtask

  // fec_rx stops after its present word, and the demapper settles
  task automatic pause_feed();
    feed_on = 0;
    idle(12);
  endtask

  // Slots 1 to 70 go to one context, which completes a word in most cycles,
  // and slots 71 to 80 to five cbr contexts of five, two and one slots. Their
  // words go to bank 2, where they wait while the large context has two words
  // waiting. This gave the longest wait of the elastic-buffer write that
  // random slot tables showed.
  task automatic one_fast_five_slow(int fast, bit fast_cbr, ref int lists[CONTEXTS][$]);
    int first[5] = '{71, 76, 78, 79, 80};
    int last[5] = '{75, 77, 78, 79, 80};
    int cm[5] = '{14969, 14941, 14768, 14477, 14670};
    int c = 0;
    foreach (lists[k]) lists[k] = {};
    for (int s = 1; s <= 70; s++) list_push_back(lists, fast, s);
    void'(add_context(fast, fast_cbr, 14882, lists[fast], fast_cbr ? "ODUflex CBR on 70 slots" : "ODUflex GFP on 70 slots"));
    for (int k = 0; k < 5; k++) begin
      if (c == fast) c++;
      for (int s = first[k]; s <= last[k]; s++) list_push_back(lists, c, s);
      void'(add_context(c, 1, cm[k], lists[c], $sformatf("CBR on %0d slots", last[k] - first[k] + 1)));
      c++;
    end
  endtask

  task automatic test_core_reset();
    int lists[CONTEXTS][$];
    int frame;
    int unsigned data, expected;
    bit error, aborted;
    watchdog_limit = 50_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    one_fast_five_slow(4, 1, lists);
    bring_up(frame);
    wait_locked(next_boundary(frame) + 6);
    wait_frame(current_frame() + 1);

    summary();
    pclk_ns = 10.0;
    note("core reset during a read");
    expected = shadow_slot[lists[0][0] - 1];
    apb_error_allowed = 1;
    fork
      begin
        apb_access(0, 'h100 + 4 * (lists[0][0] - 1), 0, data, error, aborted);
        if (error) check(data == 0, $sformatf("read ended by a core reset returned %08h", data));
        else check(data == expected, $sformatf("read across a core reset returned %08h, expected %08h", data, expected));
      end
      begin
        repeat (2) @(posedge pclk);
        #2.6;
        rst_n = 0;
        in_core_reset = 1;
        core_reset_at = cycle;
      end
    join
    idle(200);
    for (int c = 0; c < CONTEXTS; c++) checkers[c].deactivate();
    foreach (shadow_slot[s]) shadow_slot[s] = 0;
    foreach (shadow_type[c]) shadow_type[c] = 0;
    activations = 0;
    @(posedge pclk);
    #2;
    rst_n = 1;
    in_core_reset = 0;
    rx_reset_release = cycle;
    full_frames = 0;
    rx_words_in_frame = -1;
    apb_access(0, 'h000, 0, data, error, aborted);
    check(error, "access in the first pclk cycle after a core reset ended without pslverr");
    if (error) check(data == 0, "access ended by a core reset returned data");
    else check(data == ID_VALUE, "access after a core reset returned wrong data");
    repeat (10) @(posedge pclk);
    apb_error_allowed = 0;
    expect_register('h000, ID_VALUE, "ID after a core reset");
    expect_register('h008, 0, "TABLE_CONTROL after a core reset");
    for (int s = 0; s < 80; s += 7) apb_read('h100 + 4 * s, data);
    for (int c = 0; c < CONTEXTS; c++) apb_read('h300 + 4 * c, data);
    expect_register('h500 + 4 * 1, 0, "PACKET_COUNT[1] after a core reset");
    expect_register('h380, 0, "CONTEXT_STATUS[0] after a core reset");

    pclk_ns = PCLK_FAST_NS;
    note("traffic continues without contexts, slot table written, then idle and reset");
    fork
      wait_frame(current_frame() + 5);
      begin
        for (int s = 0; s < 80; s++) apb_write('h100 + 4 * s, 32'h80 | (s % CONTEXTS));
        for (int c = 0; c < CONTEXTS; c++) apb_write('h300 + 4 * c, c % 2);
      end
    join
    expect_register('h704, full_frames, "FRAME_COUNT after a core reset");
    apb_write('h008, 1);
    apb_read('h004, data);
    check(data[23:21] == 3'b111, $sformatf("STATUS %08h before the idle reset", data));
    fork
      read_table();
      begin
        stop_word = 500;
        while (feed_on) idle(50);
        idle(800);
      end
    join
    rst_n = 0;
    in_core_reset = 1;
    core_reset_at = cycle;
    idle(100);
    foreach (shadow_slot[s]) shadow_slot[s] = 0;
    foreach (shadow_type[c]) shadow_type[c] = 0;
    rst_n = 1;
    in_core_reset = 0;
    rx_reset_release = cycle;
    full_frames = 0;
    repeat (12) @(posedge pclk);
    note("reading back after the idle reset");
    for (int s = 0; s < 80; s++) apb_read('h100 + 4 * s, data);
    for (int c = 0; c < CONTEXTS; c++) apb_read('h300 + 4 * c, data);
    expect_register('h004, 0, "STATUS after the idle reset");
    expect_register('h008, 0, "TABLE_CONTROL after the idle reset");
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_register('h380 + 4 * c, 0, $sformatf("CONTEXT_STATUS[%0d] after the idle reset", c));
      expect_register('h400 + 4 * c, 0, $sformatf("CONTEXT_FILL[%0d] after the idle reset", c));
      expect_register('h500 + 4 * c, 0, $sformatf("PACKET_COUNT[%0d] after the idle reset", c));
      expect_register('h580 + 4 * c, 0, $sformatf("JC_ERROR_COUNT[%0d] after the idle reset", c));
      expect_register('h600 + 4 * c, 0, $sformatf("HEC_ERROR_COUNT[%0d] after the idle reset", c));
      expect_register('h680 + 4 * c, 0, $sformatf("DROP_COUNT[%0d] after the idle reset", c));
    end
    expect_register('h700, 0, "LANE_LOSS_COUNT after the idle reset");
    expect_register('h704, 0, "FRAME_COUNT after the idle reset");
    expect_register('h708, 0, "OMFI_ERROR_COUNT after the idle reset");
    expect_register('h70C, 0, "DESKEW_ERROR_COUNT after the idle reset");
  endtask

  // the slave sees the core leave reset within 8 pclk cycles of rst_n rising, and the
  // refused request then needs one crossing of 4 cycles, as every access does
  localparam int RESET_PCLK_BOUND = 12;

  // outcomes of the reset sweep
  int pulse_errors = 0;
  int pulse_values = 0;
  string pulse_outcomes = "";
  int pulse_latest = 0;

  // one 5 ns core reset, starting offset ns after the given pclk edge of an access
  task automatic reset_during_access(bit write, int edge_number, realtime offset);
    int address = write ? 'h100 + 4 * edge_number : 'h000;
    int unsigned value = 32'h80 | 32'(edge_number);
    int unsigned data, readback;
    bit error, aborted;
    bit over = 0;
    int edges_after = 0;
    fork
      begin
        apb_access(write, address, value, data, error, aborted);
        over = 1;
      end
      begin
        @(posedge apb_psel);
        repeat (edge_number) @(posedge pclk);
        #(offset);
        rst_n = 0;
        in_core_reset = 1;
        core_reset_at = cycle;
        #5;
        rst_n = 1;
        in_core_reset = 0;
        while (!over && !apb_pready) begin
          @(negedge pclk);
          edges_after++;
        end
      end
    join
    check(!aborted, "access abandoned");
    check(edges_after <= RESET_PCLK_BOUND,
          $sformatf("apb_pready %0d pclk cycles after a core reset at edge %0d + %.1f ns", edges_after, edge_number,
                    offset));
    pulse_outcomes = {pulse_outcomes, error ? "E" : "V"};
    if (edges_after > pulse_latest) pulse_latest = edges_after;
    if (error) begin
      pulse_errors++;
      check(data == 0, $sformatf("read ended by a core reset returned %08h", data));
    end else begin
      pulse_values++;
      if (!write)
        check(data == ID_VALUE, $sformatf("read across a core reset at edge %0d + %.1f ns returned %08h without pslverr",
                                          edge_number, offset, data));
    end

    // An access set up in the first cycle after the answer must be served once
    // and in full, even while the master still held psel and penable for the
    // answered one. Its own answer may be an error while the slave has not yet
    // seen the core leave reset.
    apb_access(0, 'h000, 0, data, error, aborted);
    check(!aborted && !$isunknown({data, error}), "access after one ended by a core reset abandoned");
    if (error) check(data == 0, $sformatf("access after a core reset ended with pslverr and data %08h", data));
    else check(data == ID_VALUE, $sformatf("access right after a core reset returned %08h", data));

    // the slave sees the core out of reset within 8 pclk cycles, then every access is normal
    foreach (shadow_slot[s]) shadow_slot[s] = 0;
    foreach (shadow_type[c]) shadow_type[c] = 0;
    activations = 0;
    repeat (2) @(posedge pclk);
    apb_error_allowed = 0;
    if (write) begin
      apb_access(0, address, 0, readback, error, aborted);
      check(!error && (readback == 0 || readback == value),
            $sformatf("SLOT[%0d] reads %08h after a write cut by a core reset", edge_number, readback));
      apb_write(address, value ^ 32'h1);
      apb_read(address, readback);
    end else begin
      expect_register('h000, ID_VALUE, "ID after a core reset during a read");
    end
    apb_error_allowed = 1;
  endtask

  task automatic test_review();
    int lists[CONTEXTS][$];
    int counts[] = '{11, 44, 16, 9};
    tributary t[4];
    int frame, switch_at;
    int unsigned data;
    realtime offsets[3] = '{0.5, 2.5, 4.5};
    watchdog_limit = 85_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    deal_slots(counts, lists);
    t[0] = add_context(0, 0, 15100, lists[0], "ODUflex GFP, slots removed");
    t[1] = add_context(1, 0, 15100, lists[1], "ODUflex GFP, LO frame lost");
    t[2] = add_context(2, 0, 15100, lists[2], "ODUflex GFP, made CBR");
    t[3] = add_context(3, 1, 13607, lists[3], "ODU2e CBR");
    t[3].framed = 1;
    for (int c = 0; c < 3; c++) begin
      t[c].gfp.fixed_pli = 1500;
      t[c].gfp.idle_percent = 0;
    end
    bring_up(frame);
    wait_locked(next_boundary(frame) + 20);

    // lo frame loss, slots removed and type changed, all with a 1500-byte packet open
    note("context 1 FAS lost for five frames, context 0 slots removed, context 2 made CBR");
    t[1].odu.fas_lost_from = t[1].odu.position / longint'(ODU_BYTES) + 1;
    t[1].odu.fas_lost_frames = 5;
    checkers[1].flush(0);
    foreach (lists[0][i]) apb_write('h100 + 4 * (lists[0][i] - 1), 0);
    apb_write('h300 + 4 * 2, 1);
    apb_write('h008, 1);
    switch_at = force_boundary(current_frame() + 2);
    t[0].next_slots.delete();
    t[0].slots_change = 1;
    otu.switch_frame = switch_at;
    checkers[0].flush(0);
    checkers[2].flush(0);
    checkers[2].retyped = 1;
    fork
      read_table();
      wait_frame(switch_at + 1);
    join
    confirm_activation();
    // the new cbr context needs a Cm from the JC frames of this multiframe
    skip_to_jc(current_frame() + 1);
    while ((checkers[1].locks < 2 || checkers[2].retyped_words == 0) && current_frame() < switch_at + 30) idle(500);
    check(checkers[1].error_eops == 1 && checkers[1].locks >= 2,
          $sformatf("LO frame loss: %0d packets cut, %0d locks", checkers[1].error_eops, checkers[1].locks));
    check(checkers[0].error_eops == 1 && !checkers[0].open,
          $sformatf("slots removed: %0d packets cut, packet open %0d", checkers[0].error_eops, checkers[0].open));
    check(checkers[2].error_eops == 1 && checkers[2].retyped_words > 0,
          $sformatf("type changed: %0d packets cut, %0d cbr words", checkers[2].error_eops, checkers[2].retyped_words));
    apb_read('h380 + 4 * 1, data);
    check(data[17] && data[18], $sformatf("CONTEXT_STATUS[1] %08h after the LO frame returned", data));

    // stop at a frame boundary, so that the odu2e count covers whole frames
    stop_word = 0;
    while (feed_on) idle(50);
    idle(800);
    final_checks();
    begin
      context_checker odu2e = checkers[3];
      longint first = t[3].mf_start_index[t[3].start_mf];
      longint sent = otu.frames[last_full_frame].progress[3] - first;
      longint frames_expected = 0;
      for (longint position = 0; position + 6 <= first + odu2e.cbr_bytes; position += ODU_BYTES)
        if (position >= first) frames_expected++;
      check(odu2e.cbr_first == first, $sformatf("ODU2e: first byte delivered is %0d, expected %0d", odu2e.cbr_first, first));
      check(sent - odu2e.cbr_bytes >= 0 && sent - odu2e.cbr_bytes < 16,
            $sformatf("ODU2e: %0d bytes put in over whole frames, %0d delivered", sent, odu2e.cbr_bytes));
      check(frames_expected >= 2 && odu2e.cbr_fas == frames_expected,
            $sformatf("ODU2e: %0d frame alignment signals delivered, %0d sent", odu2e.cbr_fas, frames_expected));
      note($sformatf("ODU2e: %0d bytes put in, %0d delivered, %0d of %0d FAS delivered", sent, odu2e.cbr_bytes,
                     odu2e.cbr_fas, frames_expected));
    end
    summary();

    pclk_ns = 10.0;
    note("5 ns core resets across APB reads and writes");
    for (int c = 0; c < CONTEXTS; c++) checkers[c].deactivate();
    apb_error_allowed = 1;
    for (int write = 0; write < 2; write++)
      for (int edge_number = 0; edge_number < 8; edge_number++) begin
        pulse_outcomes = "";
        foreach (offsets[i]) reset_during_access(write, edge_number, offsets[i]);
        note($sformatf("%s, reset from pclk edge %0d after the setup: %s", write ? "write" : "read", edge_number,
                       pulse_outcomes));
      end
    apb_error_allowed = 0;
    note($sformatf("%0d accesses ended with pslverr, %0d with their result, apb_pready at most %0d pclk cycles after rst_n rose",
                   pulse_errors, pulse_values, pulse_latest));

    note("reset, then the eb_overflow table");
    test_eb_overflow();

    note($sformatf("reset, then %0d one-slot contexts added beside one on %0d slots", CONTEXTS - 1, 81 - CONTEXTS));
    test_activation_searches();
  endtask

  task automatic test_apb_reset();
    int lists[CONTEXTS][$];
    int frame;
    int unsigned data;
    bit error, aborted;
    watchdog_limit = 40_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    one_fast_five_slow(3, 0, lists);
    bring_up(frame);
    wait_locked(next_boundary(frame) + 6);

    pclk_ns = 10.0;
    note("APB reset during a write");
    fork
      begin
        apb_access(1, 'h300 + 4 * 5, 1, data, error, aborted);
        check(aborted, "write not abandoned by the APB reset");
      end
      begin
        repeat (3) @(posedge pclk);
        #4.1;
        presetn = 0;
      end
    join
    repeat (3) @(posedge pclk);
    pready_reset_check = 1;
    fork
      begin
        apb_access(0, 'h000, 0, data, error, aborted);
        check(!error && data == ID_VALUE, $sformatf("access set up in an APB reset returned %08h, pslverr %0d", data, error));
      end
      begin
        repeat (12) @(posedge pclk);
        pready_reset_check = 0;
        #3.3;
        presetn = 1;
      end
    join
    type_unknown[5] = 1;
    apb_read('h300 + 4 * 5, data);
    check(data == 0 || data == 1, "CONTEXT_TYPE[5] after the reset");
    type_unknown[5] = 0;
    shadow_type[5] = data;
    wait_frame(current_frame() + 1);

    note("APB reset, then an access in the first pclk cycle after it");
    @(negedge pclk);
    presetn = 0;
    repeat (3) @(posedge pclk);
    pready_reset_check = 1;
    repeat (5) @(posedge pclk);
    pready_reset_check = 0;
    #1.5;
    presetn = 1;
    begin
      int unsigned expected = shadow_slot[lists[1][0] - 1];
      apb_access(0, 'h100 + 4 * (lists[1][0] - 1), 0, data, error, aborted);
      check(!error && data == expected, $sformatf("access right after an APB reset returned %08h, pslverr %0d", data, error));
    end
    check_context_status(0, 0);
    check_context_status(3, 1);
    wait_frame(current_frame() + 2);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  // A run that goes on to a second table builds the models again from the
  // seed and clears the bookkeeping of its first traffic, so the second table
  // sees the same stimulus as it does in a run of its own.
  function automatic void fresh_models();
    otu = new(seed);
    foreach (checkers[c]) checkers[c] = new(c);
    foreach (shadow_slot[s]) shadow_slot[s] = 0;
    foreach (shadow_type[c]) shadow_type[c] = 0;
    foreach (slot_unknown[s]) slot_unknown[s] = 0;
    foreach (type_unknown[c]) type_unknown[c] = 0;
    activations = 0;
    full_frames = 0;
    rx_words_in_frame = -1;
    last_full_frame = -1;
    first_rx_frame = 0;
    active_frame = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_jc[c] = 0;
      expect_hec[c] = 0;
      expect_drop[c] = 0;
      feed_index[c] = 0;
      appended_end[c] = {};
      appended_at[c] = {};
    end
    latency_worst = 0;
    latency_words = 0;
  endfunction

  // A slot table on which the earlier bank arbitration overflowed a ring with
  // egress_ready held high. Context 0 completes a word in most cycles. Its
  // bank went to the one-slot context 2 while context 0 had a word waiting,
  // its next-slot search then waited one cycle behind another context's, and
  // it completed a third word with two still waiting.
  task automatic test_eb_overflow();
    int lists[CONTEXTS][$];
    int frame;
    watchdog_limit = cycle + 80_000;
    pclk_ns = PCLK_FAST_NS;
    fresh_models();
    common_start_direct(0);
    lists[1] = '{33, 37, 38, 41, 55, 56, 57, 66};
    lists[2] = '{52};
    for (int s = 1; s <= 80; s++) if (!(s inside {lists[1], lists[2]})) list_push_back(lists, 0, s);
    void'(add_context(0, 1, 14012, lists[0], "CBR on 71 slots"));
    void'(add_context(1, 1, 14902, lists[1], "CBR on 8 slots"));
    void'(add_context(2, 1, 14243, lists[2], "CBR on one slot"));
    bring_up(frame);
    wait_locked(next_boundary(frame) + 4);
    wait_frame(current_frame() + 10);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  // Context 0 carries an ODUflex on slots CONTEXTS to 80 and writes through
  // the four-word granules of slots 65 to 80 when an activation adds a
  // one-slot context on each of slots 1 to CONTEXTS - 1. Each new context
  // needs a first-slot search and (CONTEXTS + 6) / 4 next-slot searches from
  // the one shared search, so context 0 waits behind them for its next
  // slots. At CONTEXTS = 8 it writes 866.9 words a frame into a ring of 349,
  // and six frames after its first data it is two words into slot 72, with
  // 34 words of four-word granules ahead. At CONTEXTS = 10 it writes 843.1
  // words a frame into a ring of 339, and twelve frames after its first data
  // it is three words into slot 67, with 53 words of four-word granules
  // ahead, which outlast the 45 searches of the new contexts.
  task automatic test_activation_searches();
    int lists[CONTEXTS][$];
    int frame, data_from, switch_at;
    int frames_to_switch = CONTEXTS == 8 ? 6 : 12;
    watchdog_limit = cycle + 40_000;
    pclk_ns = PCLK_FAST_NS;
    fresh_models();
    common_start_direct(0);
    for (int s = CONTEXTS; s <= 80; s++) list_push_back(lists, 0, s);
    void'(add_context(0, 0, 15200, lists[0], $sformatf("ODUflex GFP on slots %0d to 80", CONTEXTS)));
    bring_up(frame);
    data_from = next_boundary(frame);
    switch_at = force_boundary(data_from + frames_to_switch - 3);
    check(switch_at == data_from + frames_to_switch, $sformatf("activation forced at frame %0d", switch_at));
    wait_locked(switch_at - 1);

    // the new contexts' JC frames are the first of the multiframe, and the
    // OMFI values that end it early go out with the last three of them
    for (int c = 1; c < CONTEXTS; c++) begin
      tributary trib;
      list_push_back(lists, c, c);
      trib = add_context(c, 1, 15200 - 50 * c, lists[c], "CBR on one slot");
      trib.start_mf = otu.mf(switch_at) + 1;
      apb_write('h100 + 4 * (c - 1), 32'h80 | c);
      apb_write('h300 + 4 * c, 1);
    end
    otu.jump(switch_at + CONTEXTS - 4, 77);
    check(current_frame() < switch_at && current_frame() > data_from, "new table written outside its multiframe");
    apb_write('h008, 1);
    note($sformatf("%0d one-slot contexts added at frame %0d, context 0 delivering from frame %0d", CONTEXTS - 1,
                   switch_at, data_from));
    begin
      int at = ring_word_at(0, switch_at);
      note($sformatf("the activation finds context 0 at ring word %0d of %0d, slot 65 at word %0d", at,
                     granule_word(0, 81), granule_word(0, 65)));
      check(at >= granule_word(0, 65), "the activation finds context 0 outside the granules of slots 65 to 80");
    end
    wait_frame(switch_at + 1);
    confirm_activation();
    check_context_status(0, 1);

    // every new context delivers once its Cm is in force
    begin
      bit waiting;
      do begin
        waiting = 0;
        for (int c = 1; c < CONTEXTS; c++) if (checkers[c].locks == 0) waiting = 1;
        if (waiting) idle(200);
      end while (waiting && current_frame() < switch_at + CONTEXTS + 2);
    end
    for (int c = 1; c < CONTEXTS; c++)
      check(checkers[c].locks == 1, $sformatf("one-slot context %0d delivered nothing", c));
    check(checkers[0].locks == 1 && checkers[0].error_eops == 0,
          $sformatf("context 0: %0d locks, %0d packets cut", checkers[0].locks, checkers[0].error_eops));
    check_context_status(0, 1);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  function automatic string slot_text(int slot_list[$]);
    string text = "";
    foreach (slot_list[i]) text = {text, $sformatf(" %0d", slot_list[i])};
    return text;
  endfunction

  // A slot table drawn from the seed, with one context on 60 to 77 slots,
  // which completes a word in most cycles, and one to seven small contexts on
  // the rest. egress_ready stays high. The small contexts are CBR, because a
  // context of a few slots would not lock on an ODU frame within the run.
  task automatic test_eb_tables();
    rng draw = new(seed * 89 + 17);
    int lists[CONTEXTS][$];
    int order[CONTEXTS];
    int slots[$];
    int large_slots, small_contexts, frame;
    int constructed = 0;
    if ($value$plusargs("table=%d", constructed)) begin
      test_eb_constructed(constructed);
      return;
    end
    watchdog_limit = 120_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);

    // slots and context numbers in random order
    for (int s = 1; s <= 80; s++) slots.push_back(s);
    for (int i = 79; i > 0; i--) begin
      int j = draw.below(i + 1);
      int kept = slots[i];
      slots[i] = slots[j];
      slots[j] = kept;
    end
    foreach (order[c]) order[c] = c;
    for (int i = CONTEXTS - 1; i > 0; i--) begin
      int j = draw.below(i + 1);
      int kept = order[i];
      order[i] = order[j];
      order[j] = kept;
    end

    // the large context first, then one slot for each small one, then the rest at random
    large_slots = draw.range(60, 77);
    small_contexts = draw.range(1, 80 - large_slots < CONTEXTS - 1 ? 80 - large_slots : CONTEXTS - 1);
    for (int i = 0; i < large_slots; i++) list_push_back(lists, order[0], slots.pop_front());
    for (int k = 1; k <= small_contexts; k++) list_push_back(lists, order[k], slots.pop_front());
    while (slots.size() > 0) list_push_back(lists, order[1 + draw.below(small_contexts)], slots.pop_front());

    for (int k = 0; k <= small_contexts; k++) begin
      int c = order[k];
      bit cbr = k > 0 || draw.below(4) != 0;
      int cm = draw.range(14000, 15200);
      string name = $sformatf("CBR on %0d slots", lists[c].size());
      if (!cbr) name = $sformatf("ODUflex GFP on %0d slots", lists[c].size());
      list_sort(lists, c);
      void'(add_context(c, cbr, cm, lists[c], name));
      note($sformatf("table: context %0d %s, Cm %0d, slots%s", c, name, cm, slot_text(lists[c])));
    end
    bring_up(frame);
    wait_locked(next_boundary(frame) + 8);
    for (int k = 0; k <= small_contexts; k++) check_context_status(order[k], 1);
    wait_frame(current_frame() + 30);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  // ring position of a context at the start of a frame, in words, from the
  // bytes that the model has put into its slots since its first multiframe
  function automatic int ring_word_at(int c, int frame);
    tributary trib = otu.tribs[c];
    longint bytes = 0;
    for (int f = 0; f < frame; f++) begin
      int m = otu.mf(f);
      int cm = trib.cm_for(m);
      if (m < trib.start_mf || m == trib.pause_mf) continue;
      for (int round = 0; round < ROUNDS; round++)
        if ((190 * otu.omfi(f) + round + 1) * cm % SLOT_BYTES < cm) bytes += longint'(trib.slots.size());
    end
    return int'(bytes / 16 % longint'(granule_word(c, 81)));
  endfunction

  // first ring word of a slot's granule, counted from the context's lowest slot
  function automatic int granule_word(int c, int slot);
    int word = 0;
    foreach (otu.tribs[c].slots[i]) if (otu.tribs[c].slots[i] < slot) word += otu.tribs[c].slots[i] <= 64 ? 5 : 4;
    return word;
  endfunction

  // Adds one-slot CBR contexts at a forced boundary that finds the fast
  // context between ring words at and at + 11. Its ring moves by about 169
  // words a frame, so such a boundary comes within some 60 frames. The
  // table is written in the frame before the jump, with no natural boundary
  // near, so the activation cannot take effect early.
  task automatic add_at_ring_word(int fast, int added[$], int added_slots[$], int at);
    int capacity = granule_word(fast, 81);
    int pick = -1;
    int boundary;
    int unsigned data;
    int none[$];
    bit wanted[80] = '{default: 0};
    for (int f = current_frame() + 3; f < current_frame() + 160 && pick < 0; f++) begin
      bit clear = otu.omfi(f) != 77;
      for (int g = f - 2; g <= f + 2; g++) if (otu.omfi(g) == 0) clear = 0;
      if (clear && (ring_word_at(fast, f + 3) - at + capacity) % capacity < 12) pick = f;
    end
    if (pick < 0) begin
      fail($sformatf("no boundary finds context %0d at ring word %0d", fast, at));
      return;
    end
    boundary = force_boundary(pick);
    check(boundary == pick + 3, $sformatf("boundary forced at frame %0d, expected %0d", boundary, pick + 3));
    note($sformatf("activation at frame %0d finds context %0d at ring word %0d, slot 65 at word %0d", boundary, fast,
                   ring_word_at(fast, boundary), granule_word(fast, 65)));
    wait_frame(pick - 1);
    foreach (added[k]) begin
      tributary trib = add_context(added[k], 1, 15200, none, "CBR on one slot, added");
      trib.next_slots = '{added_slots[k]};
      trib.slots_change = 1;
      trib.start_mf = otu.mf(boundary) + 1;
      wanted[added_slots[k] - 1] = 1;
      apb_write('h100 + 4 * (added_slots[k] - 1), 32'h80 | added[k]);
      apb_write('h300 + 4 * added[k], 1);
    end
    otu.switch_frame = boundary;
    jump_to_jc(boundary, wanted);
    apb_write('h008, 1);
    apb_read('h008, data);
    check(data[0] == 1, "no activation pending for the added contexts");
    check(current_frame() < boundary, "table of the added contexts written after its boundary");
    wait_frame(boundary + 1);
    confirm_activation();
    wait_locked(boundary + 16);
  endtask

  // slot s to context pattern[(s - 1) % size], up to slot last
  function automatic void interleave(int pattern[$], int last, ref int lists[CONTEXTS][$]);
    for (int s = 1; s <= last; s++) list_push_back(lists, pattern[(s - 1) % pattern.size()], s);
  endfunction

  // Constructed slot tables, chosen with +table=N in place of the seed's
  // draw, for the two ways in which a ring can overflow with egress_ready
  // high. Every context is CBR at Cm 15,200 unless set otherwise.
  //
  // Tables 1 to 8 hold an ODUflex GFP context on 73 slots behind the shared
  // search. An activation adds one-slot contexts on slots 1 to 7, and their
  // first walks and lookahead take the search for about 30 cycles, while the
  // large context runs through the four-word granules of slots 65 to 80 and
  // needs a new slot about every 4.4 cycles. The tables differ in the ring
  // word at which the activation finds it, in the number of contexts added
  // and in its context number.
  //
  // Tables 9 to 12 put several fast contexts into one bank at once. Their
  // slots are interleaved, so they move through the banks together and
  // complete words in the same cycles. Tables 11 and 12 came from searches
  // for the most contexts with two words waiting in one bank.
  //
  // Tables 13 and 14 load the search without an activation. Seven one-slot
  // contexts on consecutive slots change granules within a few cycles of one
  // another, every 400 cycles, beside a 73-slot ODUflex GFP context. These
  // two left the least time between an answer and its use in a search over
  // such tables.
  localparam int EB_CONSTRUCTED_TABLES = 14;

  task automatic test_eb_constructed(int number);
    int ring_at[8] = '{285, 273, 297, 309, 321, 333, 309, 285};
    int searched[80] = '{2, 1, 0, 0, 0, 3, 0, 3, 1, 0, 3, 3, 3, 0, 3, 2, 0, 3, 1, 2, 3, 3, 3, 3, 0, 3, 0, 0, 3, 3, 0, 1,
                         0, 4, 0, 0, 3, 0, 0, 2, 1, 3, 1, 2, 3, 3, 1, 0, 3, 3, 3, 0, 3, 3, 3, 0, 4, 3, 3, 3, 3, 5, 3, 3,
                         0, 1, 0, 7, 0, 6, 2, 2, 3, 3, 1, 3, 0, 3, 0, 2};
    int cm11[8] = '{15200, 15199, 15200, 15100, 15100, 15100, 15100, 15100};
    int cm12[8] = '{14978, 14982, 14303, 15016, 15035, 15012, 15010, 15056};
    int lists[CONTEXTS][$];
    int cm[CONTEXTS] = '{default: 15200};
    int added[$];
    int added_slots[$];
    int fast = -1;
    int frame;
    watchdog_limit = 160_000;
    pclk_ns = PCLK_FAST_NS;
    common_start_direct(0);
    case (number)
      1, 2, 3, 4, 5, 6, 7, 8: begin
        fast = number == 8 ? 7 : 0;
        for (int s = 8; s <= 80; s++) list_push_back(lists, fast, s);
        for (int k = 0; k < (number == 7 ? 6 : 7); k++) begin
          added.push_back(k < fast ? k : k + 1);
          added_slots.push_back(k + 1);
        end
      end
      9: interleave('{0, 1, 2, 3, 4, 5, 6, 7}, 80, lists);
      10: begin
        interleave('{0, 1, 2, 3}, 72, lists);
        for (int s = 73; s <= 80; s++) list_push_back(lists, 4 + (s - 73) / 2, s);
      end
      11: begin
        interleave('{3, 3, 0, 0, 3, 3, 2, 0, 1}, 74, lists);
        lists[4] = '{75, 79};
        lists[5] = '{76, 80};
        lists[6] = '{77};
        lists[7] = '{78};
        foreach (cm11[c]) cm[c] = cm11[c];
      end
      12: begin
        for (int s = 1; s <= 80; s++) list_push_back(lists, searched[s - 1], s);
        foreach (cm12[c]) cm[c] = cm12[c];
      end
      13, 14: begin
        int first = number == 13 ? 18 : 26;
        int others = 0;
        fast = number == 13 ? 0 : 4;
        for (int s = 1; s <= 80; s++) begin
          if (s < first || s >= first + 7) begin
            list_push_back(lists, fast, s);
          end else begin
            if (others == fast) others++;
            list_push_back(lists, others++, s);
          end
        end
      end
      default: begin
        fail($sformatf("no constructed table %0d", number));
        finish_run();
      end
    endcase

    for (int c = 0; c < CONTEXTS; c++) begin
      bit cbr = c != fast;
      string name;
      if (lists[c].size() == 0) continue;
      name = $sformatf("%s on %0d slots", cbr ? "CBR" : "ODUflex GFP", lists[c].size());
      void'(add_context(c, cbr, cm[c], lists[c], name));
      note($sformatf("table %0d: context %0d %s, Cm %0d, slots%s", number, c, name, cm[c], slot_text(lists[c])));
    end
    bring_up(frame);
    wait_locked(next_boundary(frame) + 8);
    if (added.size() > 0) add_at_ring_word(fast, added, added_slots, ring_at[number - 1]);
    for (int c = 0; c < CONTEXTS; c++) if (otu.tribs[c] != null) check_context_status(c, 1);
    wait_frame(current_frame() + 12);
    stop_and_drain();
    final_checks();
    summary();
  endtask

  function automatic void dump_packets();
    for (int c = 0; c < CONTEXTS; c++) begin
      tributary trib = otu.tribs[c];
      if (trib == null || trib.cbr) continue;
      for (int q = 0; q < 6 && q < trib.gfp.packets.size(); q++) begin
        gfp_packet packet = trib.gfp.packets[q];
        string bytes = "";
        for (int i = 0; i < 8; i++) bytes = {bytes, $sformatf("%02h", trib.gfp.packet_byte(packet, i))};
        note($sformatf("ctx %0d packet %0d pos %0d (word %0d byte %0d) len %0d: %s", c, packet.id, packet.pos,
                       packet.pos / 16, packet.pos % 16, packet.length, bytes));
      end
    end
  endfunction

  initial begin
    #1;
    note($sformatf("test %s, seed %0d, clk period %.3f ns", test, seed, period_ns));
    case (test)
      "workload": test_workload();
      "lanes": test_lanes();
      "gmp": test_gmp();
      "two_rounds": test_two_rounds();
      "ring_order": test_ring_order();
      "resize": test_resize();
      "gfp_hunt": test_gfp_hunt();
      "short_frames": test_short_frames();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "review": test_review();
      "eb_overflow": test_eb_overflow();
      "eb_tables": test_eb_tables();
      "activation_searches": test_activation_searches();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (debug_egress != 0) dump_packets();
    note($sformatf("%0d cycles, %0d APB accesses", cycle, apb_accesses));
    finish_run();
  end

endmodule
