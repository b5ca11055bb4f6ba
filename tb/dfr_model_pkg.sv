`timescale 1ns / 1ps

package dfr_model_pkg;

  localparam int OTU_BYTES   = 16320;
  localparam int OTU_ROW     = 4080;
  localparam int OTU_WORDS   = 1020;
  localparam int SLOT_BYTES  = 15200;
  localparam int ROW_SLOTS   = 3800;
  localparam int ROUNDS      = 190;
  localparam int ODU_BYTES   = 15296;
  localparam int ODU_ROW     = 3824;
  localparam int GFP_ROW     = 3808;
  localparam int MAX_CONTEXTS = 32;

  // checksums and byte patterns

  function automatic byte unsigned crc8_jc(byte unsigned jc1, byte unsigned jc2);
    logic [7:0] crc = 8'h00;
    logic [15:0] data = {jc1, jc2};
    for (int i = 15; i >= 0; i--) begin
      logic feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h0D;
    end
    return crc;
  endfunction

  function automatic shortint unsigned crc16_hec(shortint unsigned pli);
    logic [15:0] crc = 16'h0000;
    for (int i = 15; i >= 0; i--) begin
      logic feedback = crc[15] ^ pli[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic byte unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    h *= 32'h297A2D39;
    h ^= h >> 15;
    return h[7:0];
  endfunction

  // bit k + 5i of a lane word carries bit 7 - i of the logical lane byte
  function automatic logic [39:0] spread_byte(byte unsigned value);
    logic [39:0] word = '0;
    for (int i = 0; i < 8; i++) word[5 * i] = value[7 - i];
    return word;
  endfunction

  class rng;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234567 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // frame synchronous scrambler, 1 + x + x^3 + x^12 + x^16, all ones at byte 6

  class otu_scrambler;
    static byte unsigned table_bytes[OTU_BYTES];
    static bit ready = 0;

    static function void build();
      logic [15:0] state = 16'hFFFF;
      if (ready) return;
      for (int b = 0; b < OTU_BYTES; b++) begin
        byte unsigned value = 0;
        if (b >= 6) begin
          for (int i = 7; i >= 0; i--) begin
            value[i] = state[15];
            state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
          end
        end
        table_bytes[b] = value;
      end
      ready = 1;
    endfunction
  endclass

  // gfp-f transmit side

  localparam int GFP_SYNC    = 0;
  localparam int GFP_HUNT    = 1;
  localparam int GFP_PRESYNC = 2;

  function automatic bit header_good(byte unsigned b0, byte unsigned b1, byte unsigned b2, byte unsigned b3);
    shortint unsigned pli = {b0 ^ 8'hB6, b1 ^ 8'hAB};
    shortint unsigned chec = {b2 ^ 8'h31, b3 ^ 8'hE0};
    return crc16_hec(pli) == chec;
  endfunction

  // a frame placed by a run, with its core header made bad (a PLI bit
  // inverted) or with stray bytes after its payload
  class gfp_plan;
    longint at;
    int pli;
    bit bad;
    int extra;
  endclass

  class gfp_packet;
    longint pos;
    int length;
    int id;
    int previous_pli;
    bit may_skip;
  endclass

  class gfp_source;
    int ctx;
    rng random;

    int pli_min = 16;
    int pli_max = 600;
    int idle_percent = 10;
    int tiny_percent = 0;
    int fixed_pli = 0;
    longint idle_from = -1;
    longint idle_to = -1;
    longint hec_error_at[$];
    gfp_plan plans[$];

    longint position;
    int header_index = 4;
    byte unsigned header[4];
    int payload_length = 0;
    int payload_index = 0;
    int frame_id = 0;
    int previous_pli = 0;
    int skip_window = 0;
    bit frame_errored = 0;
    longint unsigned history = 0;
    gfp_packet packets[$];
    int headers_errored = 0;
    int packets_made = 0;
    int extra_length = 0;

    // the receiver's delineation as it follows this stream
    int receiver = GFP_SYNC;
    longint hunt_from = 0;
    byte unsigned hunt_bytes[$];
    int history_bytes = 6;
    int hec_counted = 0;
    int false_headers = 0;

    function new(int ctx_number, int unsigned seed);
      ctx = ctx_number;
      random = new(seed);
    endfunction

    // Places a frame at byte at and returns the byte after it. The gap
    // before it is filled by one frame, begun once a random frame could pass
    // at.
    function longint plan(longint at, int pli, bit bad = 0, int extra = 0);
      gfp_plan frame = new;
      frame.at = at;
      frame.pli = pli;
      frame.bad = bad;
      frame.extra = extra;
      plans.push_back(frame);
      return at + 4 + longint'(pli) + longint'(extra);
    endfunction

    function void start_frame();
      int pli;
      int longest = fixed_pli > pli_max ? fixed_pli : pli_max;
      bit bad = 0;
      bit deliver;
      shortint unsigned chec;
      extra_length = 0;
      if (plans.size() > 0 && plans[0].at == position) begin
        gfp_plan frame = plans.pop_front();
        pli = frame.pli;
        bad = frame.bad;
        extra_length = frame.extra;
      end else if (plans.size() > 0 && plans[0].at - position <= longint'(longest) + 8) begin
        if (plans[0].at - position < 4)
          $fatal(1, "context %0d: planned frame at %0d overlaps the frame at %0d", ctx, plans[0].at, position);
        pli = int'(plans[0].at - position) - 4;
      end else if (position >= idle_from && position < idle_to) pli = 0;
      else if (fixed_pli != 0) pli = fixed_pli;
      else if (random.below(100) < idle_percent) pli = 0;
      else if (random.below(100) < tiny_percent) pli = random.range(4, 15);
      else pli = random.range(pli_min, pli_max);
      chec = crc16_hec(shortint'(pli));
      header[0] = byte'(pli >> 8) ^ 8'hB6;
      header[1] = byte'(pli) ^ 8'hAB;
      header[2] = byte'(chec >> 8) ^ 8'h31;
      header[3] = byte'(chec) ^ 8'hE0;
      if (bad) header[1] ^= 8'h10;
      if (hec_error_at.size() > 0 && position >= hec_error_at[0]) begin
        void'(hec_error_at.pop_front());
        header[3] ^= 8'h01;
        bad = 1;
      end
      frame_errored = bad;
      if (bad) headers_errored++;
      deliver = follow_header(pli, bad);
      frame_id++;
      if (pli >= 16 && deliver) begin
        gfp_packet packet = new;
        packet.pos = position + 4;
        packet.length = pli;
        packet.id = frame_id;
        packet.previous_pli = previous_pli;
        packet.may_skip = skip_window > 0;
        packets.push_back(packet);
        packets_made++;
      end
      if (pli != 0 && skip_window > 0 && !frame_errored) skip_window--;
      previous_pli = pli;
      payload_length = pli;
      payload_index = 0;
      header_index = 0;
    endfunction

    // Hunt, presync and sync (DELTA = 1) at the header that starts at
    // position, and whether its frame can be delivered. A failed header
    // resumes the hunt at the next byte, and in hunt every position since
    // then is checked. A chance match there would start a presync that this
    // model does not follow, so the next four frames may then be lost.
    function bit follow_header(int pli, bit bad);
      bit deliver;
      if (receiver == GFP_HUNT) begin
        bit matched = 0;
        for (int i = 0; i < 3; i++) hunt_bytes.push_back(header[i]);
        for (int q = 0; q + 3 < hunt_bytes.size(); q++)
          if (header_good(hunt_bytes[q], hunt_bytes[q + 1], hunt_bytes[q + 2], hunt_bytes[q + 3])) matched = 1;
        hunt_bytes.delete();
        if (matched) begin
          false_headers++;
          receiver = GFP_SYNC;
          history_bytes = 6;
          skip_window = 4;
        end
      end
      if (bad) begin
        header_failed(position + 1);
        return 0;
      end
      if (receiver == GFP_HUNT) begin
        receiver = GFP_PRESYNC;
        history_bytes = pli > 6 ? 6 : pli;
        return 0;
      end

      // the descrambler needs 43 bits of payload area since presync
      receiver = GFP_SYNC;
      deliver = 8 * history_bytes >= 43;
      history_bytes = history_bytes + pli > 6 ? 6 : history_bytes + pli;
      return deliver;
    endfunction

    function void header_failed(longint resume);
      if (receiver == GFP_SYNC) hec_counted++;
      receiver = GFP_HUNT;
      hunt_from = resume;
    endfunction

    // Stray bytes stand where the receiver expects the next core header. The
    // hunt checks from the first of them, since the header that they start
    // holds bytes of the true one.
    function byte unsigned stray_byte();
      byte unsigned value = mix(ctx + 1, frame_id, 32'h10000 + payload_index - payload_length);
      if (payload_index == payload_length && receiver != GFP_HUNT) header_failed(position);
      payload_index++;
      return value;
    endfunction

    function byte unsigned next();
      byte unsigned value;
      if (header_index >= 4 && payload_index >= payload_length + extra_length) start_frame();
      if (header_index < 4) begin
        value = header[header_index];
        header_index++;
      end else if (payload_index >= payload_length) begin
        value = stray_byte();
      end else begin
        byte unsigned clear = mix(ctx + 1, frame_id, payload_index);
        value = clear ^ byte'(history >> 35);
        history = (history << 8) | longint'(value);
        payload_index++;
      end
      if (receiver == GFP_HUNT && position >= hunt_from) hunt_bytes.push_back(value);
      position++;
      return value;
    endfunction

    function byte unsigned packet_byte(gfp_packet packet, int index);
      return mix(ctx + 1, packet.id, index);
    endfunction
  endclass

  // odu2 or oduflex frames around the gfp stream

  class odu_source;
    longint position = 0;
    longint first_position = 0;
    gfp_source gfp;
    longint fas_lost_from = -1;
    int fas_lost_frames = 0;

    function new(gfp_source stream, longint start);
      int offset_in_frame, row, col;
      gfp = stream;
      position = start;
      first_position = start;
      offset_in_frame = int'(start % longint'(ODU_BYTES));
      row = offset_in_frame / ODU_ROW;
      col = offset_in_frame % ODU_ROW;
      col = col < 16 ? 0 : col - 16;
      gfp.position = (start / longint'(ODU_BYTES) * 4 + longint'(row)) * longint'(GFP_ROW) + longint'(col);
    endfunction

    function byte unsigned next();
      int offset_in_frame = int'(position % longint'(ODU_BYTES));
      int row = offset_in_frame / ODU_ROW;
      int col = offset_in_frame % ODU_ROW;
      byte unsigned value;
      longint number = position / longint'(ODU_BYTES);
      position++;
      if (col >= 16) return gfp.next();
      if (number >= fas_lost_from && number < fas_lost_from + longint'(fas_lost_frames)) value = 8'h00;
      else if (row == 0 && col < 3) value = 8'hF6;
      else if (row == 0 && col < 6) value = 8'h28;
      else value = 8'h00;
      return value;
    endfunction

    // gfp index of the first payload byte of the frame after the given one
    function longint frame_payload_start(longint frame);
      return frame * 4 * GFP_ROW;
    endfunction

    // index in the tributary's byte stream of a byte of the gfp stream
    function longint stream_index(longint gfp_index);
      longint row = gfp_index / GFP_ROW;
      return (row / 4) * ODU_BYTES + (row % 4) * ODU_ROW + 16 + gfp_index % GFP_ROW - first_position;
    endfunction
  endclass

  // one tributary as the transmitter maps it

  class tributary;
    int ctx;
    bit cbr;
    string name;
    int slots[$];
    bit framed = 0;
    int cm_default;
    int cm_schedule[int];
    int jc_announce_bad[int];
    int start_mf = 1 << 30;
    int pause_mf = -1;
    int next_slots[$];
    bit slots_change = 0;
    longint cbr_index = 0;
    longint mf_start_index[int];
    odu_source odu;
    gfp_source gfp;
    int last_mf = -1;

    function new(int ctx_number, bit is_cbr, int cm, int unsigned seed);
      ctx = ctx_number;
      cbr = is_cbr;
      cm_default = cm;
      if (!cbr) begin
        gfp = new(ctx_number, seed);
        odu = new(gfp, longint'(ODU_BYTES) - 32);
      end
    endfunction

    function int cm_for(int mf);
      return cm_schedule.exists(mf) ? cm_schedule[mf] : cm_default;
    endfunction

    function int highest_slot();
      int high = 0;
      foreach (slots[i]) if (slots[i] > high) high = slots[i];
      return high;
    endfunction

    function void begin_mf(int mf);
      if (mf != last_mf && mf >= start_mf && mf != pause_mf) begin
        if (cbr) mf_start_index[mf] = cbr_index;
        last_mf = mf;
      end
    endfunction

    function byte unsigned next_byte();
      if (cbr) begin
        byte unsigned value = cbr_byte(cbr_index);
        cbr_index++;
        return value;
      end
      return odu.next();
    endfunction

    // an odu2e starts each of its frames with the frame alignment signal
    function byte unsigned cbr_byte(longint index);
      int offset = int'(index % longint'(ODU_BYTES));
      if (framed && offset < 3) return 8'hF6;
      if (framed && offset < 6) return 8'h28;
      return mix(ctx + 101, int'(index >> 20), int'(index) & 32'hFFFFF);
    endfunction

    function longint progress();
      return cbr ? cbr_index : gfp.position;
    endfunction

    // bytes of the tributary's own stream sent so far, odu overhead included
    function longint sent();
      return cbr ? cbr_index : odu.position - odu.first_position;
    endfunction
  endclass

  class otu_frame;
    int number;
    byte unsigned bytes[OTU_BYTES];
    byte owner[OTU_BYTES];
    longint first_index[MAX_CONTEXTS];
    longint progress[MAX_CONTEXTS];
  endclass

  // otu4 frames, unscrambled, as the decoder returns them

  // frame.owner of a byte that fills a slot assigned to an absent context
  localparam byte ABSENT_OWNER = -2;

  class otu4_source;
    tributary tribs[MAX_CONTEXTS];
    int owner[80];
    int absent[80];
    int switch_frame = -1;
    int omfi_offset = 0;
    int omfi_corrupt[int];
    rng random;
    otu_frame frames[int];
    int built = 0;
    int first_kept = 0;

    function new(int unsigned seed);
      random = new(seed);
      foreach (owner[s]) owner[s] = -1;
      foreach (absent[s]) absent[s] = -1;
      otu_scrambler::build();
    endfunction

    // the kept OMFI, as the receiver's flywheel holds it, in segments between jumps
    int segment_start[$];
    int segment_omfi[$];
    int segment_mf[$];
    int lie_frame[$];
    int lie_value[$];

    function int segment_of(int frame);
      for (int i = segment_start.size() - 1; i >= 0; i--) if (frame >= segment_start[i]) return i;
      return -1;
    endfunction

    function int omfi(int frame);
      int i = segment_of(frame);
      if (i < 0) return (frame + omfi_offset) % 80;
      return (segment_omfi[i] + frame - segment_start[i]) % 80;
    endfunction

    function int mf(int frame);
      int i = segment_of(frame);
      if (i < 0) return (frame + omfi_offset) / 80;
      return segment_mf[i] + (segment_omfi[i] + frame - segment_start[i]) / 80;
    endfunction

    // frames from the given one carry OMFI value, value + 1 and value + 2; the
    // flywheel follows after the third, so the kept OMFI is value + 3 one frame later
    function void jump(int frame, int value);
      int start = frame + 3;
      int kept = (value + 3) % 80;
      int start_mf = mf(start - 1) + (kept == 0 ? 1 : 0);
      segment_start.push_back(start);
      segment_omfi.push_back(kept);
      segment_mf.push_back(start_mf);
      lie_frame.push_back(frame);
      lie_value.push_back(value);
    endfunction

    function int sent_omfi(int frame);
      if (omfi_corrupt.exists(frame)) return omfi_corrupt[frame];
      foreach (lie_frame[i])
        if (frame >= lie_frame[i] && frame < lie_frame[i] + 3) return (lie_value[i] + frame - lie_frame[i]) % 80;
      return omfi(frame);
    endfunction

    // frames cut short, which the receiver neither counts nor compares
    bit cut_frames[int];

    function int disagreements(int first, int last);
      int count = 0;
      for (int f = first + 3; f <= last; f++) if (!cut_frames.exists(f) && sent_omfi(f) != omfi(f)) count++;
      return count;
    endfunction

    // The receiver keeps the OMFI of a frame cut short for the next frame,
    // while the transmitter's OMFI goes on counting. The next three frames
    // therefore disagree with the kept value, which then follows them. The
    // tributary bytes of the words never received are sent again in the next
    // frame, which only a CBR tributary allows. Returns the number of bytes
    // that are lost for good, or -1 where a later OMFI jump is already set.
    function int cut(int number, int words);
      otu_frame frame = frames[number];
      int lost[MAX_CONTEXTS];
      int unrecoverable = 0;
      if (segment_start.size() > 0 && segment_start[segment_start.size() - 1] > number) return -1;
      foreach (lost[c]) lost[c] = 0;
      for (int i = 16 * words; i < OTU_BYTES; i++) if (frame.owner[i] >= 0) lost[frame.owner[i]]++;
      foreach (tribs[c]) begin
        if (tribs[c] == null || lost[c] == 0) continue;
        if (tribs[c].cbr) tribs[c].cbr_index -= longint'(lost[c]);
        else unrecoverable += lost[c];
      end
      segment_start.push_back(number + 1);
      segment_omfi.push_back(omfi(number));
      segment_mf.push_back(mf(number));
      cut_frames[number] = 1;
      jump(number + 1, (sent_omfi(number) + 1) % 80);
      return unrecoverable;
    endfunction

    function int frame_of(int multiframe, int value, int from);
      for (int f = from; f < from + 400; f++) if (mf(f) == multiframe && omfi(f) == value) return f;
      return -1;
    endfunction

    function void add(tributary trib, int slot_list[$]);
      tribs[trib.ctx] = trib;
      trib.slots = slot_list;
      foreach (slot_list[i]) begin
        owner[slot_list[i] - 1] = trib.ctx;
        absent[slot_list[i] - 1] = -1;
      end
    endfunction

    // Slots assigned to a context number that the block does not have. They
    // carry no client bytes, so they are filled like unassigned slots, and
    // their bytes are marked only to name them in a failure report.
    function void add_absent(int ctx, int slot_list[$]);
      foreach (slot_list[i]) begin
        if (owner[slot_list[i] - 1] >= 0)
          $fatal(1, "slot %0d of context %0d given to absent context %0d", slot_list[i], owner[slot_list[i] - 1], ctx);
        absent[slot_list[i] - 1] = ctx;
      end
    endfunction

    // The byte of an absent context's slot, equal to value, that was sent
    // between byte index of a cbr context and the context's byte before it
    function string absent_byte(int ctx, longint index, byte unsigned value);
      if (tribs[ctx] == null || !tribs[ctx].cbr) return "";
      foreach (frames[number]) begin
        otu_frame frame = frames[number];
        int previous = -1;
        longint count;
        if (index < frame.first_index[ctx] || index >= frame.progress[ctx]) continue;
        count = index - frame.first_index[ctx];
        for (int pos = 0; pos < OTU_BYTES; pos++) begin
          if (frame.owner[pos] != byte'(ctx)) continue;
          if (count == 0) begin
            for (int q = previous + 1; q < pos; q++) begin
              int k = (q / OTU_ROW) * ROW_SLOTS + q % OTU_ROW - 16;
              if (frame.owner[q] == ABSENT_OWNER && frame.bytes[q] == value)
                return $sformatf(", the byte of slot %0d (context %0d) at byte %0d of frame %0d", k % 80 + 1,
                                 absent[k % 80], q, number);
            end
            return "";
          end
          count--;
          previous = pos;
        end
      end
      return "";
    endfunction

    function void build(int number);
      otu_frame frame = new;
      int frame_omfi = omfi(number);
      int frame_mf = mf(number);
      int jc_owner = -1;
      int cm[MAX_CONTEXTS];
      bit data[MAX_CONTEXTS];

      if (switch_frame >= 0 && number == switch_frame) begin
        foreach (owner[s]) owner[s] = -1;
        foreach (tribs[c]) begin
          tributary trib = tribs[c];
          if (trib != null) begin
            if (trib.slots_change) trib.slots = trib.next_slots;
            trib.slots_change = 0;
            foreach (trib.slots[i]) owner[trib.slots[i] - 1] = c;
          end
        end
      end
      frame.number = number;
      foreach (frame.owner[i]) frame.owner[i] = -1;
      foreach (tribs[c]) begin
        if (tribs[c] != null) begin
          tribs[c].begin_mf(frame_mf);
          frame.first_index[c] = tribs[c].sent();
          cm[c] = tribs[c].cm_for(frame_mf);
          if (tribs[c].highest_slot() == frame_omfi + 1 && tribs[c].slots.size() > 0) jc_owner = c;
        end
      end

      // overhead
      for (int row = 0; row < 4; row++)
        for (int col = 0; col < 16; col++)
          frame.bytes[row * OTU_ROW + col] = byte'(random.next());
      frame.bytes[0] = 8'hF6;
      frame.bytes[1] = 8'hF6;
      frame.bytes[2] = 8'hF6;
      frame.bytes[3] = 8'h28;
      frame.bytes[4] = 8'h28;
      frame.bytes[5] = 8'h28;
      frame.bytes[6] = byte'(number);
      if (jc_owner >= 0) begin
        int announce = tribs[jc_owner].cm_for(frame_mf + 1);
        byte unsigned jc1, jc2, jc3;
        bit bad = tribs[jc_owner].jc_announce_bad.exists(frame_mf);
        if (bad) announce = tribs[jc_owner].jc_announce_bad[frame_mf];
        jc1 = byte'(announce >> 6);
        jc2 = {announce[5:0], 2'(random.next())};
        jc3 = crc8_jc(jc1, jc2);
        if (bad) jc3 ^= 8'h24;
        frame.bytes[0 * OTU_ROW + 15] = jc1;
        frame.bytes[1 * OTU_ROW + 15] = jc2;
        frame.bytes[2 * OTU_ROW + 15] = jc3;
      end
      frame.bytes[3 * OTU_ROW + 15] = byte'(sent_omfi(number));

      // tributary slots, round by round
      for (int round = 0; round < ROUNDS; round++) begin
        int j = 190 * frame_omfi + round + 1;
        foreach (tribs[c]) begin
          data[c] = 0;
          if (tribs[c] != null && frame_mf >= tribs[c].start_mf && frame_mf != tribs[c].pause_mf)
            data[c] = ((j * cm[c]) % SLOT_BYTES) < cm[c];
        end
        for (int s = 0; s < 80; s++) begin
          int k = round * 80 + s;
          int pos = (k / ROW_SLOTS) * OTU_ROW + 16 + (k % ROW_SLOTS);
          int c = owner[s];
          if (c >= 0 && data[c]) begin
            frame.bytes[pos] = tribs[c].next_byte();
            frame.owner[pos] = byte'(c);
          end else begin
            frame.bytes[pos] = byte'(random.next());
            if (c < 0 && absent[s] >= 0) frame.owner[pos] = ABSENT_OWNER;
          end
        end
      end

      // fixed stuff and fec
      for (int row = 0; row < 4; row++) begin
        for (int col = 3816; col < 3824; col++) frame.bytes[row * OTU_ROW + col] = 8'h00;
        for (int col = 3824; col < OTU_ROW; col++) frame.bytes[row * OTU_ROW + col] = byte'(random.next());
      end

      foreach (tribs[c]) frame.progress[c] = tribs[c] != null ? tribs[c].progress() : 0;
      frames[number] = frame;
      built = number + 1;
      if (frames.exists(number - 12)) frames.delete(number - 12);
    endfunction

    function otu_frame get(int number);
      while (built <= number) build(built);
      if (!frames.exists(number)) return null;
      return frames[number];
    endfunction

    function logic [127:0] word(int number, int index);
      otu_frame frame = get(number);
      logic [127:0] value;
      for (int i = 0; i < 16; i++) value[127 - 8 * i -: 8] = frame.bytes[16 * index + i];
      return value;
    endfunction
  endclass

  // otl4.4: lane rotation, llm, bit interleave and skew

  class lane_source;
    otu4_source otu;
    rng random;
    int first_frame;
    int lane_at[20];
    int skew_bits[20];
    longint unsigned bits[20];
    int bit_count[20];
    int prefix_bytes[20];
    int frame[20];
    int group[20];
    int offset[20];
    bit lost[20];
    bit fas_missed[int];
    int corrupt[int];
    logic [39:0] spread[256];
    otu_frame held[20];

    function new(otu4_source source, int start_frame, int unsigned seed);
      otu = source;
      random = new(seed);
      first_frame = start_frame;
      foreach (spread[v]) spread[v] = spread_byte(byte'(v));
      foreach (lane_at[p]) lane_at[p] = p;
      foreach (frame[l]) begin
        frame[l] = start_frame;
        group[l] = 0;
        offset[l] = 0;
        lost[l] = 0;
      end
    endfunction

    function void shuffle();
      for (int i = 19; i > 0; i--) begin
        int j = random.below(i + 1);
        int t = lane_at[i];
        lane_at[i] = lane_at[j];
        lane_at[j] = t;
      end
    endfunction

    function void set_skew(int lane, int skew);
      skew_bits[lane] = skew;
      prefix_bytes[lane] = skew / 8;
      bit_count[lane] = skew % 8;
      bits[lane] = longint'(random.next()) & ((64'd1 << bit_count[lane]) - 1);
    endfunction

    // A new skew taken mid-stream: random bits are inserted, or the lane's
    // next bits dropped, so that it lags its source by skew bits from here on.
    function void retime(int lane, int skew);
      int change = skew - skew_bits[lane];
      skew_bits[lane] = skew;
      if (change >= 0) begin
        prefix_bytes[lane] += change / 8;
        bits[lane] = (bits[lane] << (change % 8)) | (longint'(random.next()) & ((64'd1 << (change % 8)) - 1));
        bit_count[lane] += change % 8;
        return;
      end
      change = -change;
      while (change > 0) begin
        int taken;
        if (bit_count[lane] == 0) begin
          bits[lane] = longint'(lane_byte(lane));
          bit_count[lane] = 8;
        end
        taken = change < bit_count[lane] ? change : bit_count[lane];
        bit_count[lane] -= taken;
        bits[lane] &= (64'd1 << bit_count[lane]) - 1;
        change -= taken;
      end
    endfunction

    function byte unsigned lane_byte(int lane);
      int g, index;
      otu_frame source;
      byte unsigned value;
      if (prefix_bytes[lane] > 0) begin
        prefix_bytes[lane]--;
        return byte'(random.next());
      end
      g = ((lane - frame[lane]) % 20 + 20) % 20 + 20 * group[lane];
      index = 16 * g + offset[lane];
      if (held[lane] == null || held[lane].number != frame[lane]) held[lane] = otu.get(frame[lane]);
      source = held[lane];
      if (index >= 6) value = source.bytes[index] ^ otu_scrambler::table_bytes[index];
      else if (index == 5) value = byte'(frame[lane] % 240);
      else value = source.bytes[index];
      // the last OA2 of the pattern changed, so that the lane's FAS is missing
      if (index == 4 && fas_missed.exists(frame[lane])) value ^= 8'h01;
      if (lost[lane]) begin
        value = byte'(random.next());
        if (corrupt.exists(frame[lane])) corrupt[frame[lane]] |= 1 << lane;
        else corrupt[frame[lane]] = 1 << lane;
      end
      offset[lane]++;
      if (offset[lane] == 16) begin
        offset[lane] = 0;
        group[lane]++;
        if (group[lane] == 51) begin
          group[lane] = 0;
          frame[lane]++;
        end
      end
      return value;
    endfunction

    function byte unsigned lane_next8(int lane);
      if (bit_count[lane] < 8) begin
        bits[lane] = (bits[lane] << 8) | longint'(lane_byte(lane));
        bit_count[lane] += 8;
      end
      bit_count[lane] -= 8;
      return byte'(bits[lane] >> bit_count[lane]);
    endfunction

    function logic [39:0] physical_word(int n);
      logic [39:0] word = '0;
      for (int k = 0; k < 5; k++) word |= spread[lane_next8(lane_at[5 * n + k])] << k;
      return word;
    endfunction

    function bit is_corrupt(int number, int g);
      int lane = (g + number) % 20;
      return corrupt.exists(number) && corrupt[number][lane];
    endfunction
  endclass

  // egress scoreboard

  class context_checker;
    int ctx;
    tributary trib;
    bit active = 0;
    bit locked = 0;
    bit open = 0;
    bit disrupt = 0;
    bit tolerant = 0;
    bit first_error_required = 0;
    longint last_word = 0;
    longint cbr_next = 0;
    int cbr_min_mf = 0;
    longint lock_min_pos = 0;
    int words = 0;
    int packets = 0;
    int eops = 0;
    int error_eops = 0;
    int locks = 0;
    int skipped = 0;
    int both_marks = 0;
    int cbr_first_error = 0;
    longint cbr_first = -1;
    longint cbr_bytes = 0;
    longint cbr_word_start = -1;
    longint unsigned cbr_recent = 0;
    int cbr_fas = 0;
    bit retyped = 0;
    bit flushed = 0;
    int retyped_words = 0;
    longint delivered_pos[$];
    int delivered_length[$];
    string last_failure = "";
    longint wrong_index = -1;
    byte unsigned wrong_value = 0;

    function new(int ctx_number);
      ctx = ctx_number;
    endfunction

    function void attach(tributary t);
      trib = t;
      active = 1;
      locked = 0;
      open = 0;
      if (!t.cbr) lock_min_pos = t.odu.frame_payload_start(2);
    endfunction

    function byte unsigned at(logic [127:0] data, int index);
      return data[127 - 8 * index -: 8];
    endfunction

    // delivered cbr bytes and frame alignment signals, taken from the egress data alone
    function void count_cbr(logic [127:0] data);
      for (int i = 0; i < 16; i++) begin
        cbr_recent = ((cbr_recent << 8) | longint'(at(data, i))) & 64'hFFFF_FFFF_FFFF;
        if (cbr_recent == 64'hF6F6_F628_2828) cbr_fas++;
      end
      cbr_bytes += 16;
    endfunction

    function bit cbr_word(logic [127:0] data, bit error);
      if (locked) begin
        bit same = 1;
        for (int i = 0; i < 16; i++) if (at(data, i) != trib.cbr_byte(cbr_next + longint'(i))) same = 0;
        if (same) begin
          if (error) begin
            last_failure = $sformatf("cbr word at byte %0d carries egress_error", cbr_next);
            return 0;
          end
          cbr_word_start = cbr_next;
          cbr_next += 16;
          count_cbr(data);
          return 1;
        end
        if (!(disrupt || tolerant)) begin
          for (int i = 15; i >= 0; i--) begin
            if (at(data, i) != trib.cbr_byte(cbr_next + longint'(i))) begin
              wrong_index = cbr_next + longint'(i);
              wrong_value = at(data, i);
            end
          end
          last_failure = $sformatf("cbr data differ at byte %0d: byte %0d is %02h, expected %02h", cbr_next,
                                   wrong_index, wrong_value, trib.cbr_byte(wrong_index));
          return 0;
        end
      end
      foreach (trib.mf_start_index[m]) begin
        if (m >= cbr_min_mf) begin
          longint start = trib.mf_start_index[m];
          bit same = 1;
          for (int i = 0; i < 16; i++) if (at(data, i) != trib.cbr_byte(start + longint'(i))) same = 0;
          if (same) begin
            if (first_error_required && !error) begin
              last_failure = "first cbr word after a flush has no egress_error";
              return 0;
            end
            if (!first_error_required && error) cbr_first_error++;
            first_error_required = 0;
            locked = 1;
            locks++;
            if (!tolerant) disrupt = 0;
            cbr_word_start = start;
            cbr_next = start + 16;
            if (cbr_first < 0) cbr_first = start;
            count_cbr(data);
            return 1;
          end
        end
      end
      last_failure = locked ? $sformatf("cbr data differ at byte %0d", cbr_next)
                            : "cbr word matches no multiframe start";
      return 0;
    endfunction

    // compares the packet bytes of word w, from packet index p onwards
    function bit compare(logic [127:0] data, longint w, int p, int skip_head);
      for (int q = p; q < trib.gfp.packets.size() && q <= p + 1; q++) begin
        gfp_packet packet = trib.gfp.packets[q];
        for (int i = 0; i < 16; i++) begin
          longint g = w * 16 + longint'(i);
          if (g >= packet.pos && g < packet.pos + longint'(packet.length)) begin
            int index = int'(g - packet.pos);
            if (!(q == p && index < skip_head) && at(data, i) != trib.gfp.packet_byte(packet, index))
              return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit expected_marks(longint w, int p, output bit sop, output int first,
                                output bit eop, output int last);
      gfp_packet packet = trib.gfp.packets[p];
      longint end_pos = packet.pos + longint'(packet.length) - 1;
      sop = 0;
      eop = 0;
      first = 0;
      last = 0;
      if (packet.pos / 16 == w) begin
        sop = 1;
        first = int'(packet.pos % 16);
      end
      if (end_pos / 16 == w) begin
        eop = 1;
        last = int'(end_pos % 16);
        if (p + 1 < trib.gfp.packets.size() && trib.gfp.packets[p + 1].pos / 16 == w) begin
          sop = 1;
          first = int'(trib.gfp.packets[p + 1].pos % 16);
        end
      end
      return 1;
    endfunction

    function void advance(longint w, bit eop, bit sop);
      bit was_open = open;
      last_word = w;
      if (eop) begin
        gfp_packet packet = trib.gfp.packets.pop_front();
        delivered_pos.push_back(packet.pos);
        delivered_length.push_back(packet.length);
        packets++;
      end
      open = was_open ? (eop ? sop : 1'b1) : (sop && !eop);
    endfunction

    // A lost packet is reported once, and the scoreboard then follows the
    // packet found so that later losses are reported too.
    function bit try_lock(logic [127:0] data, int first, bit eop, int last);
      int limit = trib.gfp.packets.size();
      for (int p = 0; p < limit; p++) begin
        gfp_packet packet = trib.gfp.packets[p];
        bit esop, eeop;
        int efirst, elast;
        int lost = 0;
        longint w = packet.pos / 16;
        if (packet.pos < lock_min_pos || packet.pos % 16 != longint'(first)) continue;
        void'(expected_marks(w, p, esop, efirst, eeop, elast));
        if (eeop != eop || (eop && elast != last)) continue;
        if (!compare(data, w, p, 0)) continue;
        for (int q = 0; q < p; q++) begin
          gfp_packet missing = trib.gfp.packets.pop_front();
          if (!disrupt && !tolerant && !missing.may_skip && locked) begin
            if (lost == 0)
              last_failure = $sformatf("packet %0d of context %0d lost (%0d bytes from byte %0d, egress_first %0d on word %0d)",
                                       missing.id, ctx, missing.length, missing.pos, missing.pos % 16, missing.pos / 16);
            lost++;
          end
          skipped++;
        end
        if (lost > 1) last_failure = $sformatf("%s and %0d more before packet %0d", last_failure, lost - 1, packet.id);
        locked = 1;
        locks++;
        open = 0;
        if (!tolerant) disrupt = 0;
        advance(w, eop, 1);
        return lost == 0;
      end
      last_failure = "gfp word starts no expected packet";
      return 0;
    endfunction

    function bit gfp_word(logic [127:0] data, bit sop, int first, bit eop, int last, bit error);
      if (error) begin
        if (!eop) begin
          last_failure = "egress_error without egress_eop";
          return 0;
        end
        if (!open || !(disrupt || tolerant)) begin
          last_failure = open ? "packet cut short without a flush" : "egress_error with no open packet";
          return 0;
        end
        void'(trib.gfp.packets.pop_front());
        error_eops++;
        open = 0;
        locked = 0;
        return 1;
      end
      if (locked && trib.gfp.packets.size() > 0) begin
        longint w = open ? last_word + 1 : trib.gfp.packets[0].pos / 16;
        bit esop, eeop;
        int efirst, elast;
        void'(expected_marks(w, 0, esop, efirst, eeop, elast));
        if (sop == esop && eop == eeop && (!sop || first == efirst) && (!eop || last == elast)
            && compare(data, w, 0, 0)) begin
          if (eop && sop) both_marks++;
          advance(w, eop, sop);
          return 1;
        end
        if (open && !(disrupt || tolerant)) begin
          last_failure = $sformatf("word %0d of packet %0d differs (marks %0d/%0d %0d/%0d, expected %0d/%0d %0d/%0d)",
                                   w, trib.gfp.packets[0].id, sop, first, eop, last, esop, efirst, eeop, elast);
          return 0;
        end
      end
      // a flush or a lost frame may cut the open packet, but only with egress_eop and egress_error
      if (open) begin
        last_failure = (disrupt || tolerant) ? "open packet neither continued nor closed with egress_error"
                                             : "open packet not continued";
        return 0;
      end
      if (!sop) begin
        last_failure = "gfp word outside a packet";
        return 0;
      end
      return try_lock(data, first, eop, last);
    endfunction

    function bit word(logic [127:0] data, bit sop, int first, bit eop, int last, bit error, bit cbr);
      words++;
      wrong_index = -1;
      if (eop) eops++;
      if (!active) begin
        last_failure = "word of an inactive context";
        return 0;
      end
      if (retyped && (cbr || retyped_words > 0)) return retyped_word(sop, eop, error, cbr);
      if (cbr != trib.cbr) begin
        last_failure = "egress_cbr does not match the context type";
        return 0;
      end
      if (trib.cbr) begin
        if (sop || eop) begin
          last_failure = "packet marks on a cbr word";
          return 0;
        end
        return cbr_word(data, error);
      end
      return gfp_word(data, sop, first, eop, last, error);
    endfunction

    // a gfp context made cbr: its open packet is closed, then cbr words follow, the first with egress_error
    function bit retyped_word(bit sop, bit eop, bit error, bit cbr);
      if (!cbr) begin
        last_failure = "gfp word after the first cbr word of the new type";
        return 0;
      end
      if (open) begin
        last_failure = "cbr word before the open packet was closed";
        return 0;
      end
      if (retyped_words == 0 && !error) begin
        last_failure = "first cbr word after the type change has no egress_error";
        return 0;
      end
      if (sop || eop) begin
        last_failure = "packet marks on a cbr word";
        return 0;
      end
      retyped_words++;
      return 1;
    endfunction

    // flush of this context: the open packet may end with an error, then a fresh lock
    function void flush(int min_mf);
      disrupt = 1;
      flushed = 1;
      cbr_min_mf = min_mf;
      if (trib.cbr) first_error_required = 1;
    endfunction

    function void deactivate();
      active = 0;
    endfunction
  endclass

endpackage
