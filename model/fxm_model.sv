package fxm_model;

  // FRAME FORMAT
  localparam int UNIT_BITS = 257;
  localparam int ROW_UNITS = 20;
  localparam int GAP_BITS = 300;
  localparam int FRAME_ROWS = 128;
  localparam int FRAME_BITS = 696320;
  localparam int PAYLOAD_SLOTS = 2558;
  localparam int PERIOD_WORDS = 34816;
  localparam int WORD_SYMBOLS = 20;
  localparam int INSTANCE_BITS = 100;       // bits of one instance in a lane word
  localparam int PREFILL_BIT = 687120;      // frame bit whose word raises prefill_req
  localparam int OH_FIELD_BITS = 51;
  localparam logic [127:0] AM_A = 128'h5A3C_96E1_0F87_C3B4_2D69_E178_4B1E_D2A5;

  // GMP
  localparam int CNOM_ETHERNET = 2418;
  localparam int CNOM_ODU = 2532;
  localparam int FILL_TARGET = 64;
  localparam int BUFFER_UNITS = 128;

  // RTL LATENCIES
  // Edges as the bench numbers them: a transfer carries the number of the edge that takes it, and
  // a port value carries the number of the first edge at which the bench samples it. Word W of the
  // builder is the one that the gearbox buffer loads at edge t(W).
  localparam int TOP_LANE_DELAY = 4;        // partition lane register to lane port
  localparam int LANE_PIPELINE = 4 + TOP_LANE_DELAY;  // t(W) .. sample of the word read while W is written
  localparam int FRAME_REQ_LEAD = 8;        // fill and running sampled at t(frame's first word) - 8
  localparam int PREFILL_TO_READY = 2;      // t(prefill word) .. cli_ready first sampled high
  localparam int WRITE_DELAY = 2;           // a transfer at edge a enters the fill at edge a + 2
  localparam int TAKE_LEAD = 5;             // fill drops by a pair at t(unit's first word) - 5
  localparam int READ_LEAD = 4;             // bank samples the pair address at t(unit's first word) - 4
  localparam int CLEAR_DELAY = 1;           // a stopped frame empties the buffer at its frame_req edge + 1

  localparam int PRINT_LIMIT = 12;

  typedef logic [256:0] unit_t;
  typedef logic [199:0] word_t;
  typedef logic [511:0] stream_t;

  // TRANSCODING
  function automatic unit_t transcode_ethernet(logic [263:0] data);
    logic [63:0] payload [4];
    logic [3:0] flags;
    int first;
    int position;
    unit_t unit;

    first = -1;
    for (int i = 0; i < 4; i++) begin
      payload[i] = data[66 * i + 2 +: 64];
      flags[i] = (data[66 * i +: 2] == 2'b01);
      if (!flags[i] && first < 0) begin
        first = i;
      end
    end

    if (first < 0) begin
      return {1'b1, payload[3], payload[2], payload[1], payload[0]};
    end

    unit = '0;
    unit[3:0] = flags;
    unit[7:4] = payload[first][7:4];
    position = 8;
    for (int i = 0; i < 4; i++) begin
      if (i == first) begin
        unit[position +: 56] = payload[i][63:8];
        position += 56;
      end else begin
        unit[position +: 64] = payload[i];
        position += 64;
      end
    end
    return unit;
  endfunction

  function automatic unit_t transcode(logic [263:0] data, bit client_type);
    if (client_type) begin
      return {1'b0, data[255:0]};
    end
    return transcode_ethernet(data);
  endfunction

  // MARKER AND OVERHEAD
  function automatic unit_t marker_unit(bit instance_b);
    if (instance_b) begin
      return {1'b0, AM_A, ~AM_A};
    end
    return {1'b0, ~AM_A, AM_A};
  endfunction

  function automatic unit_t overhead_unit(int mfas, logic [31:0] gid, int cm, bit run, bit instance_b, bit client_type);
    logic [63:0] gid_pair;
    logic [11:0] cm_field;
    unit_t unit;

    gid_pair = {~gid, gid};
    cm_field = cm[11:0];
    unit = '0;
    unit[7:0] = mfas[7:0];
    unit[15:8] = gid_pair[8 * (mfas % 8) +: 8];
    unit[27:16] = cm_field;
    unit[43:32] = ~cm_field;
    unit[48] = run;
    unit[49] = instance_b;
    unit[50] = client_type;
    return unit;
  endfunction

  // GMP
  function automatic bit slot_carries_data(int slot, int cm);
    return ((slot * cm) % PAYLOAD_SLOTS) < cm;
  endfunction

  function automatic int cm_rule(int fill, bit running, bit client_type);
    int cm;

    if (!running) begin
      return 0;
    end
    cm = (client_type ? CNOM_ODU : CNOM_ETHERNET) + ((fill - FILL_TARGET) >>> 1);
    if (cm < 0) begin
      return 0;
    end
    if (cm > PAYLOAD_SLOTS) begin
      return PAYLOAD_SLOTS;
    end
    return cm;
  endfunction

  // INTERLEAVER
  function automatic int bit_reverse(int value, int bits);
    int reversed;

    reversed = 0;
    for (int i = 0; i < bits; i++) begin
      reversed = (reversed << 1) | ((value >> i) & 1);
    end
    return reversed;
  endfunction

  // Output position p carries input position (p + rotation) mod 20.
  function automatic word_t rotate_word(word_t word, int rotation);
    word_t rotated;

    for (int p = 0; p < WORD_SYMBOLS; p++) begin
      rotated[10 * p +: 10] = word[10 * ((p + rotation) % WORD_SYMBOLS) +: 10];
    end
    return rotated;
  endfunction

  function automatic word_t unrotate_word(word_t word, int rotation);
    word_t restored;

    for (int p = 0; p < WORD_SYMBOLS; p++) begin
      restored[10 * ((p + rotation) % WORD_SYMBOLS) +: 10] = word[10 * p +: 10];
    end
    return restored;
  endfunction

  function automatic word_t interleave(logic [99:0] a_bits, logic [99:0] b_bits);
    word_t word;

    for (int i = 0; i < 10; i++) begin
      word[20 * i +: 10] = a_bits[10 * i +: 10];
      word[20 * i + 10 +: 10] = b_bits[10 * i +: 10];
    end
    return word;
  endfunction

  // SETTING HISTORY
  // A ring setting as the core side sees it. A change lands somewhere between two edges, and a
  // frame built between them may carry either value.
  class fxm_setting;
    logic [31:0] values [$];
    longint change_low [$];
    longint change_high [$];

    function new(logic [31:0] value);
      values.push_back(value);
    endfunction

    function void change(logic [31:0] value, longint low, longint high);
      values.push_back(value);
      change_low.push_back(low);
      change_high.push_back(high);
    endfunction

    function logic [31:0] current();
      return values[values.size() - 1];
    endfunction

    // value of the latest change taken at or before cycle
    function logic [31:0] taken_by(longint cycle);
      int latest;

      latest = 0;
      for (int i = 0; i < change_low.size(); i++) begin
        if (change_low[i] <= cycle) begin
          latest = i + 1;
        end
      end
      return values[latest];
    endfunction

    function bit allows(logic [31:0] value, longint cycle);
      int settled;

      settled = 0;
      for (int i = 0; i < change_low.size(); i++) begin
        if (cycle > change_high[i]) begin
          settled = i + 1;
        end
      end
      if (values[settled] == value) begin
        return 1;
      end
      for (int i = 0; i < change_low.size(); i++) begin
        if (cycle >= change_low[i] && cycle <= change_high[i] && (values[i] == value || values[i + 1] == value)) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // PARTITION MODEL
  class fxm_partition_model;
    int index;
    int depth;
    int depth_bits;
    int store_words;
    int misses;
    int printed;

    fxm_setting gid;
    fxm_setting client_type;

    // lane cadence
    bit anchored;
    bit running;
    longint anchor;
    longint grace_until;
    longint first_start;
    longint words_seen;

    // BIST
    bit idle_allowed;
    longint idle_from;
    longint done_low;
    longint done_high;
    bit done_known;
    longint rejoin_cycle;

    // observed builder words, by builder word index modulo store_words
    word_t observed [];
    longint observed_word [];
    longint observed_cycle [];
    longint next_block;

    // client buffer: accepted units on their way in, and units held
    unit_t arriving [$];
    longint arriving_edge [$];
    unit_t held [$];
    longint buffer_edge;             // held is the content after this edge
    int units_dropped;
    int running_underflows;

    // cli_ready level changes
    longint ready_changes [$];
    bit ready_levels [$];
    bit ready_level;

    // generator
    longint gen_word;
    longint gen_frame;
    int gen_row;
    int gen_col;
    longint gen_position;
    int gen_count;
    stream_t gen_a;
    stream_t gen_b;
    int frame_cm;
    bit frame_run;
    bit generator_live;

    // figures
    int worst_latency;
    longint units_checked;
    longint words_checked;
    int frames_checked;
    int cm_seen [$];
    longint units_cleared;           // left in the buffer by a stop, emptied at frame_req

    function new(int index, int depth, logic [31:0] gid_value, bit type_value);
      this.index = index;
      this.depth = depth;
      depth_bits = $clog2(depth);
      store_words = 4 * depth;
      observed = new[store_words];
      observed_word = new[store_words];
      observed_cycle = new[store_words];
      gid = new(gid_value);
      client_type = new(32'(type_value));
      rejoin_cycle = -1;
      misses = 0;
      printed = 0;
      worst_latency = 0;
      units_checked = 0;
      words_checked = 0;
      frames_checked = 0;
      units_cleared = 0;
      units_dropped = 0;
      running_underflows = 0;
      first_start = -1;
      ready_level = 0;
      core_reset(0);
    endfunction

    function void miss(string text);
      misses++;
      if (printed < PRINT_LIMIT) begin
        $display("mismatch: part%0d %s", index, text);
        printed++;
      end
    endfunction

    // RESET
    // cycle is the last edge before the reset asserts. The top's lane data registers have no
    // reset, so the words already in them still leave.
    function void core_reset(longint cycle);
      anchored = 0;
      running = 0;
      grace_until = cycle + TOP_LANE_DELAY + 2;
      idle_allowed = 0;
      done_known = 0;
      for (int i = 0; i < store_words; i++) begin
        observed_word[i] = -1;
      end
      flush_segment();
      generator_live = 0;
    endfunction

    // BUFFER
    // Writes up to and including last_edge. A unit that finds 128 held is dropped.
    function void buffer_writes(longint last_edge);
      while (arriving_edge.size() > 0 && arriving_edge[0] <= last_edge) begin
        if (held.size() >= BUFFER_UNITS) begin
          units_dropped++;
          void'(arriving.pop_front());
        end else begin
          held.push_back(arriving.pop_front());
        end
        void'(arriving_edge.pop_front());
      end
      if (last_edge > buffer_edge) begin
        buffer_edge = last_edge;
      end
    endfunction

    // Pair read that lowers the fill at edge take, when the fill before it holds a pair. A write
    // on the same edge still sees the fill before the read.
    function bit buffer_take(longint take, output unit_t unit_a, output unit_t unit_b);
      bit available;

      if (take <= buffer_edge) begin
        miss($sformatf("model: pair read at edge %0d behind the buffer at edge %0d", take, buffer_edge));
      end
      buffer_writes(take - 1);
      available = held.size() >= 2;
      buffer_writes(take);
      if (!available) begin
        unit_a = '0;
        unit_b = '0;
        return 0;
      end
      unit_a = held.pop_front();
      unit_b = held.pop_front();
      return 1;
    endfunction

    function void buffer_clear(longint clear_edge);
      while (arriving_edge.size() > 0 && arriving_edge[0] <= clear_edge) begin
        units_cleared++;
        void'(arriving.pop_front());
        void'(arriving_edge.pop_front());
      end
      units_cleared += held.size();
      held.delete();
      buffer_edge = clear_edge;
    endfunction

    function void flush_segment();
      arriving.delete();
      arriving_edge.delete();
      held.delete();
      buffer_edge = -1;
    endfunction

    // SETTINGS
    function void gid_change(logic [31:0] value, longint low, longint high);
      gid.change(value, low, high);
    endfunction

    function void type_change(bit value, longint low, longint high);
      client_type.change(32'(value), low, high);
    endfunction

    // TIMING
    function longint builder_edge(longint word);
      return anchor - depth - LANE_PIPELINE + word;
    endfunction

    function longint lane_sample(longint word);
      return anchor + (word / depth) * depth + bit_reverse(int'(word % depth), depth_bits);
    endfunction

    function longint frame_req_edge(longint frame);
      return builder_edge((frame * FRAME_BITS) / INSTANCE_BITS) - FRAME_REQ_LEAD;
    endfunction

    function longint ready_rise_edge(longint frame);
      return builder_edge((frame * FRAME_BITS + PREFILL_BIT) / INSTANCE_BITS) + PREFILL_TO_READY;
    endfunction

    // The client type that the client running at an edge was started with. A type written
    // together with CLIENT_EN is taken before the start, and one written with the stop after it.
    function bit started_type(longint cycle);
      longint start;

      start = -1;
      for (int i = 0; i < ready_changes.size(); i++) begin
        if (ready_levels[i] && ready_changes[i] <= cycle) begin
          start = ready_changes[i];
        end
      end
      return client_type.taken_by(start) != 0;
    endfunction

    function bit ready_at(longint cycle);
      bit level;

      level = 0;
      for (int i = 0; i < ready_changes.size(); i++) begin
        if (ready_changes[i] <= cycle) begin
          level = ready_levels[i];
        end
      end
      return level;
    endfunction

    // CLIENT PORT
    function void ready(bit level, longint cycle);
      longint frame;
      bit aligned;

      if (level == ready_level) begin
        return;
      end
      ready_level = level;
      ready_changes.push_back(cycle);
      ready_levels.push_back(level);
      if (!level) begin
        return;
      end

      if (!anchored || !running) begin
        miss($sformatf("cycle %0d: cli_ready rose while the lane is not running", cycle));
        return;
      end
      aligned = 0;
      frame = (cycle - builder_edge(0)) * INSTANCE_BITS / FRAME_BITS;
      for (longint f = frame - 1; f <= frame + 1; f++) begin
        if (f >= 0 && ready_rise_edge(f) == cycle) begin
          aligned = 1;
        end
      end
      if (!aligned) begin
        miss($sformatf("cycle %0d: cli_ready rose off a prefill_req (nearest rise edge %0d)", cycle, ready_rise_edge(frame)));
      end
    endfunction

    function void accept(logic [263:0] data, bit type_value, longint cycle);
      arriving.push_back(transcode(data, type_value));
      arriving_edge.push_back(cycle + WRITE_DELAY);
    endfunction

    // BIST
    function void bist_started(longint cycle);
      idle_allowed = 1;
      idle_from = cycle;
      done_known = 0;
    endfunction

    function void bist_done(longint low, longint high);
      done_known = 1;
      done_low = low;
      done_high = high;
    endfunction

    function bit lane_idle();
      return anchored && !running;
    endfunction

    // LANE PORT
    function void lane(word_t data, bit start, longint cycle);
      longint offset;
      longint block;
      longint word;
      int slot;
      int entry;
      bit cadence;

      if (cycle < grace_until) begin
        return;
      end

      if (!anchored) begin
        if (!start) begin
          if (data != '0) begin
            miss($sformatf("cycle %0d: lane not idle before the first lane_start", cycle));
          end
          return;
        end
        anchored = 1;
        anchor = cycle;
        if (first_start < 0) begin
          first_start = cycle;
        end
        start_stream(0);
      end

      offset = cycle - anchor;
      cadence = (offset % PERIOD_WORDS) == 0;

      if (!running) begin
        if (start && cadence) begin
          if (done_known && cycle < done_low) begin
            miss($sformatf("cycle %0d: lane rejoined before the BIST ended", cycle));
          end
          if (!done_known) begin
            miss($sformatf("cycle %0d: lane rejoined with no BIST run", cycle));
          end
          done_known = 0;
          rejoin_cycle = cycle;
          start_stream(offset);
        end else begin
          if (start || data != '0) begin
            miss($sformatf("cycle %0d: lane not idle", cycle));
          end
          if (cadence && done_known && cycle > done_high) begin
            miss($sformatf("cycle %0d: lane did not rejoin at the period start after the BIST", cycle));
            done_known = 0;
          end
          return;
        end
      end

      if (start != cadence) begin
        miss($sformatf("cycle %0d: lane_start %0d, period cadence says %0d", cycle, start, cadence));
      end
      words_seen++;

      block = offset / depth;
      slot = int'(offset % depth);
      word = block * depth + bit_reverse(slot, depth_bits);
      entry = int'(word % store_words);
      observed[entry] = unrotate_word(data, slot % WORD_SYMBOLS);
      observed_word[entry] = word;
      observed_cycle[entry] = cycle;

      // Check a block once the next one is in, since the overhead of a frame can straddle two blocks.
      if (slot == depth - 1 && block >= next_block + 1) begin
        check_block(next_block);
        next_block++;
      end
    endfunction

    function void start_stream(longint word);
      running = 1;
      generator_live = 0;
      next_block = word / depth;
      gen_word = word;
      gen_position = word * INSTANCE_BITS;
      gen_frame = gen_position / FRAME_BITS;
      gen_row = 0;
      gen_col = 0;
      gen_count = 0;
      gen_a = '0;
      gen_b = '0;
      for (int i = 0; i < store_words; i++) begin
        observed_word[i] = -1;
      end
      generator_live = 1;
    endfunction

    // Observed A-stream bit, or -1 when the word is not held.
    function int observed_a_bit(longint position);
      longint word;
      int bit_in_word;
      int entry;

      word = position / INSTANCE_BITS;
      bit_in_word = int'(position % INSTANCE_BITS);
      entry = int'(word % store_words);
      if (observed_word[entry] != word) begin
        return -1;
      end
      return int'(observed[entry][20 * (bit_in_word / 10) + bit_in_word % 10]);
    endfunction

    // OVERHEAD OF A NEW FRAME
    function void open_frame();
      logic [OH_FIELD_BITS-1:0] field;
      longint base;
      longint request;
      int bit_value;
      int expected_cm;

      base = gen_frame * FRAME_BITS + UNIT_BITS;
      for (int i = 0; i < OH_FIELD_BITS; i++) begin
        bit_value = observed_a_bit(base + i);
        if (bit_value < 0) begin
          miss($sformatf("frame %0d: overhead not observed", gen_frame));
          bit_value = 0;
        end
        field[i] = bit_value[0];
      end
      frame_cm = int'(field[27:16]);
      frame_run = field[48];
      frames_checked++;
      cm_seen.push_back(frame_cm);

      if (frame_cm > PAYLOAD_SLOTS) begin
        miss($sformatf("frame %0d: Cm %0d over %0d", gen_frame, frame_cm, PAYLOAD_SLOTS));
        frame_cm = PAYLOAD_SLOTS;
      end

      // run flag: cli_ready as sampled at the frame_req edge
      request = frame_req_edge(gen_frame);
      if (frame_run != ready_at(request)) begin
        miss($sformatf("frame %0d: run flag %0d, client running %0d at frame_req edge %0d", gen_frame, frame_run, ready_at(request), request));
      end

      if (!frame_run) begin
        if (frame_cm != 0) begin
          miss($sformatf("frame %0d: Cm %0d with the client stopped", gen_frame, frame_cm));
        end
        buffer_clear(request + CLEAR_DELAY);
        return;
      end

      // Cm against the fill rule, from the fill after the edge before frame_req
      if (buffer_edge > request - 1) begin
        miss($sformatf("model: frame %0d fill wanted at edge %0d, buffer at edge %0d", gen_frame, request - 1, buffer_edge));
      end
      buffer_writes(request - 1);
      expected_cm = cm_rule(held.size(), 1, started_type(request));
      if (frame_cm != expected_cm) begin
        miss($sformatf("frame %0d: Cm %0d, fill rule gives %0d (fill %0d at edge %0d)",
                       gen_frame, frame_cm, expected_cm, held.size(), request));
      end
    endfunction

    // GENERATOR
    function void append_unit(unit_t unit_a, unit_t unit_b);
      gen_a |= stream_t'(unit_a) << gen_count;
      gen_b |= stream_t'(unit_b) << gen_count;
      gen_count += UNIT_BITS;
      gen_position += UNIT_BITS;
    endfunction

    function void append_item();
      int unit;
      int slot;
      int mfas;
      int latency;
      longint first_edge;
      longint last_word;
      unit_t unit_a;
      unit_t unit_b;
      bit type_now;
      logic [31:0] gid_now;

      if (gen_col == ROW_UNITS) begin
        gen_count += GAP_BITS;
        gen_position += GAP_BITS;
        gen_col = 0;
        gen_row++;
        if (gen_row == FRAME_ROWS) begin
          gen_row = 0;
          gen_frame++;
        end
        return;
      end

      unit = ROW_UNITS * gen_row + gen_col;
      gen_col++;

      if (unit == 0) begin
        append_unit(marker_unit(0), marker_unit(1));
        return;
      end

      if (unit == 1) begin
        open_frame();
        mfas = int'(gen_frame % 256);
        gid_now = gid_for_frame(mfas);
        // A running frame carries the type that its client started with, a stopped one CLIENT_TYPE.
        if (frame_run) begin
          type_now = started_type(frame_req_edge(gen_frame));
          if (observed_type() != type_now) begin
            miss($sformatf("frame %0d: client type %0d, but its client started with %0d", gen_frame, observed_type(), type_now));
          end
        end else begin
          type_now = client_type.current();
          if (!client_type.allows(32'(observed_type()), builder_edge(gen_position / INSTANCE_BITS))) begin
            miss($sformatf("frame %0d: client type %0d", gen_frame, observed_type()));
          end else begin
            type_now = observed_type();
          end
        end
        append_unit(overhead_unit(mfas, gid_now, frame_cm, frame_run, 0, type_now),
                    overhead_unit(mfas, gid_now, frame_cm, frame_run, 1, type_now));
        return;
      end

      slot = unit - 1;
      if (!slot_carries_data(slot, frame_cm)) begin
        append_unit('0, '0);
        return;
      end

      // A slot takes a whole pair or nothing; a single unit stays for the next slot.
      first_edge = builder_edge(gen_position / INSTANCE_BITS);
      if (!buffer_take(first_edge - TAKE_LEAD, unit_a, unit_b)) begin
        if (ready_at(first_edge - TAKE_LEAD + 1)) begin
          running_underflows++;
        end
        append_unit('0, '0);
        return;
      end
      last_word = (gen_position + UNIT_BITS - 1) / INSTANCE_BITS;
      latency = int'(lane_sample(last_word) - TOP_LANE_DELAY - 1 - (first_edge - READ_LEAD));
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      units_checked++;
      append_unit(unit_a, unit_b);
    endfunction

    // GID that the overhead may carry: the observed byte picks among the allowed values
    function logic [31:0] gid_for_frame(int mfas);
      logic [7:0] byte_seen;
      logic [63:0] pair;
      longint base;
      longint built;
      int bit_value;

      base = gen_frame * FRAME_BITS + UNIT_BITS;
      for (int i = 8; i < 16; i++) begin
        bit_value = observed_a_bit(base + i);
        byte_seen[i - 8] = bit_value > 0;
      end
      built = builder_edge(base / INSTANCE_BITS);
      for (int i = gid.values.size() - 1; i >= 0; i--) begin
        pair = {~gid.values[i], gid.values[i]};
        if (pair[8 * (mfas % 8) +: 8] == byte_seen && gid.allows(gid.values[i], built)) begin
          return gid.values[i];
        end
      end
      for (int i = gid.values.size() - 1; i >= 0; i--) begin
        if (gid.allows(gid.values[i], built)) begin
          return gid.values[i];
        end
      end
      return gid.current();
    endfunction

    function bit observed_type();
      int bit_value;

      bit_value = observed_a_bit(gen_frame * FRAME_BITS + UNIT_BITS + 50);
      return bit_value > 0;
    endfunction

    function void next_word(output logic [99:0] a_bits, output logic [99:0] b_bits);
      while (gen_count < INSTANCE_BITS) begin
        append_item();
      end
      a_bits = gen_a[99:0];
      b_bits = gen_b[99:0];
      gen_a = gen_a >> INSTANCE_BITS;
      gen_b = gen_b >> INSTANCE_BITS;
      gen_count -= INSTANCE_BITS;
      gen_word++;
    endfunction

    // BLOCK CHECK
    function void check_block(longint block);
      logic [99:0] a_bits;
      logic [99:0] b_bits;
      word_t expected [];
      longint first_word;
      longint idle_cycle;
      longint word;
      int entry;

      if (!generator_live) begin
        return;
      end
      first_word = block * depth;
      if (gen_word != first_word) begin
        miss($sformatf("model out of step: block %0d, generator at word %0d", block, gen_word));
        generator_live = 0;
        return;
      end

      expected = new[depth];
      for (int i = 0; i < depth; i++) begin
        next_word(a_bits, b_bits);
        expected[i] = interleave(a_bits, b_bits);
      end

      // A lane that went idle for a BIST shows zero words from some cycle on.
      idle_cycle = -1;
      if (idle_allowed) begin
        for (int i = 0; i < depth; i++) begin
          entry = int'((first_word + i) % store_words);
          if (observed[entry] != expected[i] && observed[entry] == '0 && observed_cycle[entry] >= idle_from &&
              (idle_cycle < 0 || observed_cycle[entry] < idle_cycle)) begin
            idle_cycle = observed_cycle[entry];
          end
        end
      end

      for (int i = 0; i < depth; i++) begin
        word = first_word + i;
        entry = int'(word % store_words);
        if (observed_word[entry] != word) begin
          miss($sformatf("builder word %0d not observed", word));
          continue;
        end
        if (idle_cycle >= 0 && observed_cycle[entry] >= idle_cycle) begin
          if (observed[entry] != '0) begin
            miss($sformatf("cycle %0d: lane not idle", observed_cycle[entry]));
          end
          continue;
        end
        words_checked++;
        if (observed[entry] != expected[i]) begin
          report_word(word, observed_cycle[entry], expected[i], observed[entry]);
        end
      end

      if (idle_cycle >= 0) begin
        go_idle(idle_cycle);
      end
    endfunction

    function void go_idle(longint cycle);
      longint word;

      running = 0;
      idle_allowed = 0;
      generator_live = 0;
      // words already stored past the idle point must be zero too
      for (int i = 0; i < store_words; i++) begin
        word = observed_word[i];
        if (word >= 0 && observed_cycle[i] >= cycle && observed[i] != '0) begin
          miss($sformatf("cycle %0d: lane not idle", observed_cycle[i]));
        end
        observed_word[i] = -1;
      end
      flush_segment();
    endfunction

    function void report_word(longint word, longint cycle, word_t expected, word_t seen);
      string text;
      int shown;
      longint frame;
      longint position;

      position = word * INSTANCE_BITS;
      frame = position / FRAME_BITS;
      text = $sformatf("cycle %0d: builder word %0d (frame %0d, bit %0d) differs at", cycle, word, frame, position % FRAME_BITS);
      shown = 0;
      for (int p = 0; p < WORD_SYMBOLS && shown < 4; p++) begin
        if (expected[10 * p +: 10] != seen[10 * p +: 10]) begin
          text = {text, $sformatf(" %s%0d exp %03h got %03h", p % 2 ? "B" : "A", p / 2, expected[10 * p +: 10], seen[10 * p +: 10])};
          shown++;
        end
      end
      miss(text);
    endfunction

  endclass

endpackage
