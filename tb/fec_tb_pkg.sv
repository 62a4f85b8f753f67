// Testbench code, channel and reference decoder

package fec_tb_pkg;

  localparam int CODE_SYMBOLS = 272;
  localparam int MESSAGE_SYMBOLS = 257;
  localparam int PARITY_SYMBOLS = 15;
  localparam int CODEWORD_WORDS = 34;
  localparam int LINE_SYMBOLS = CODEWORD_WORDS * 40;
  localparam int FIELD_ORDER = 1023;

  typedef int symbol_array_t[CODE_SYMBOLS];

  // Delivery expectations
  typedef enum int {
    MUST = 0,
    MAY = 1,
    MUST_NOT = 2
  } delivery_t;

  int field_exp[2 * FIELD_ORDER];
  int field_log[FIELD_ORDER + 1];
  int generator[PARITY_SYMBOLS + 1];

  // GF(2^10) arithmetic, p(x) = x^10 + x^3 + 1
  function automatic int field_mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  function automatic int field_inv(int a);
    if (a == 0) begin
      return 0;
    end
    return field_exp[(FIELD_ORDER - field_log[a]) % FIELD_ORDER];
  endfunction

  function automatic int alpha_pow(int exponent);
    int reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    return field_exp[reduced];
  endfunction

  // Build the tables and g(x) = product of (x + alpha^j), j = 0 to 14
  function automatic void code_init();
    int value;
    value = 1;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      field_exp[i] = value;
      field_exp[i + FIELD_ORDER] = value;
      field_log[value] = i;
      value = value << 1;
      if ((value & 1024) != 0) begin
        value = value ^ 'h409;
      end
    end
    field_log[0] = 0;
    for (int k = 0; k <= PARITY_SYMBOLS; k++) begin
      generator[k] = 0;
    end
    generator[0] = 1;
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      for (int k = j + 1; k >= 1; k--) begin
        generator[k] = generator[k - 1] ^ field_mul(generator[k], alpha_pow(j));
      end
      generator[0] = field_mul(generator[0], alpha_pow(j));
    end
  endfunction

  // Fill parity: symbol i is the coefficient of x^(271 - i)
  function automatic void encode(input symbol_array_t message, output symbol_array_t symbols);
    int remainder[PARITY_SYMBOLS];
    int feedback;
    symbols = message;
    for (int k = 0; k < PARITY_SYMBOLS; k++) begin
      remainder[k] = 0;
    end
    for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
      feedback = symbols[i] ^ remainder[PARITY_SYMBOLS - 1];
      for (int k = PARITY_SYMBOLS - 1; k >= 1; k--) begin
        remainder[k] = remainder[k - 1] ^ field_mul(feedback, generator[k]);
      end
      remainder[0] = field_mul(feedback, generator[0]);
    end
    for (int k = 0; k < PARITY_SYMBOLS; k++) begin
      symbols[CODE_SYMBOLS - 1 - k] = remainder[k];
    end
  endfunction

  function automatic void syndromes(input symbol_array_t symbols, output int syndrome[PARITY_SYMBOLS]);
    int root;
    int sum;
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      root = alpha_pow(j);
      sum = 0;
      for (int i = 0; i < CODE_SYMBOLS; i++) begin
        sum = field_mul(sum, root) ^ symbols[i];
      end
      syndrome[j] = sum;
    end
  endfunction

  function automatic bit is_codeword(input symbol_array_t symbols);
    int syndrome[PARITY_SYMBOLS];
    syndromes(symbols, syndrome);
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      if (syndrome[j] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int poly_eval(int coefficients[16], int degree, int exponent);
    int sum;
    sum = 0;
    for (int k = 0; k <= degree; k++) begin
      sum = sum ^ field_mul(coefficients[k], alpha_pow(exponent * k));
    end
    return sum;
  endfunction

  // Bounded-distance errors-and-erasures decoder. A received word decodes
  // when a codeword lies within 2e + E <= 15 of it, otherwise it fails;
  // consistent is low only if the result is not a codeword.
  function automatic void decode(input symbol_array_t received, input int erasures[$],
                                 output symbol_array_t corrected, output bit failed,
                                 output int changed, output bit consistent);
    int syndrome[PARITY_SYMBOLS];
    int lambda[16];
    int modified[PARITY_SYMBOLS];
    int connection[16];
    int previous[16];
    int saved[16];
    int psi[16];
    int omega[16];
    int odd_part[16];
    int erasure_count;
    int syndrome_count;
    int length;
    int shift;
    int last_discrepancy;
    int discrepancy;
    int scale;
    int degree;
    int roots;
    int value;
    int exponent;

    foreach (corrected[i]) begin
      corrected[i] = received[i];
    end
    failed = 1'b0;
    changed = 0;
    consistent = 1'b1;
    syndromes(received, syndrome);

    // Erasure locator and modified syndromes
    erasure_count = erasures.size();
    for (int k = 0; k < 16; k++) begin
      lambda[k] = 0;
    end
    lambda[0] = 1;
    foreach (erasures[n]) begin
      value = alpha_pow(CODE_SYMBOLS - 1 - erasures[n]);
      for (int k = 15; k >= 1; k--) begin
        lambda[k] = lambda[k] ^ field_mul(value, lambda[k - 1]);
      end
    end
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      modified[j] = 0;
      for (int k = 0; k <= j; k++) begin
        modified[j] = modified[j] ^ field_mul(syndrome[j - k], lambda[k]);
      end
    end

    // Berlekamp-Massey on the modified syndromes past the erasures
    syndrome_count = PARITY_SYMBOLS - erasure_count;
    for (int k = 0; k < 16; k++) begin
      connection[k] = 0;
      previous[k] = 0;
    end
    connection[0] = 1;
    previous[0] = 1;
    length = 0;
    shift = 1;
    last_discrepancy = 1;
    for (int n = 0; n < syndrome_count; n++) begin
      discrepancy = modified[erasure_count + n];
      for (int i = 1; i <= length; i++) begin
        discrepancy = discrepancy ^ field_mul(connection[i], modified[erasure_count + n - i]);
      end
      if (discrepancy == 0) begin
        shift++;
      end else begin
        scale = field_mul(discrepancy, field_inv(last_discrepancy));
        saved = connection;
        for (int k = 0; k + shift < 16; k++) begin
          connection[k + shift] = connection[k + shift] ^ field_mul(scale, previous[k]);
        end
        if (2 * length <= n) begin
          length = n + 1 - length;
          previous = saved;
          last_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end
    degree = 0;
    for (int k = 0; k < 16; k++) begin
      if (connection[k] != 0) begin
        degree = k;
      end
    end
    if (2 * length > syndrome_count || degree != length) begin
      failed = 1'b1;
      return;
    end

    // Errata locator and evaluator
    for (int k = 0; k < 16; k++) begin
      psi[k] = 0;
    end
    for (int a = 0; a <= length; a++) begin
      for (int b = 0; b + a < 16; b++) begin
        psi[a + b] = psi[a + b] ^ field_mul(connection[a], lambda[b]);
      end
    end
    for (int k = 0; k < 16; k++) begin
      omega[k] = 0;
      odd_part[k] = (k % 2 == 1) ? psi[k] : 0;
    end
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      for (int k = 0; k <= j; k++) begin
        omega[j] = omega[j] ^ field_mul(syndrome[j - k], psi[k]);
      end
    end

    // Chien search and Forney with the first root at alpha^0
    roots = 0;
    for (int i = 0; i < CODE_SYMBOLS; i++) begin
      exponent = i - (CODE_SYMBOLS - 1);
      if (poly_eval(psi, 15, exponent) == 0) begin
        roots++;
        value = field_mul(poly_eval(omega, 14, exponent), field_inv(poly_eval(odd_part, 15, exponent)));
        corrected[i] = received[i] ^ value;
        if (value != 0) begin
          changed++;
        end
      end
    end
    if (roots != length + erasure_count) begin
      failed = 1'b1;
      changed = 0;
      foreach (corrected[i]) begin
        corrected[i] = received[i];
      end
      return;
    end
    consistent = is_codeword(corrected);
  endfunction

  // Shared bench state
  realtime core_period;
  int error_count;
  int checked_count;
  real worst_latency;
  bit checks_on;

  function automatic void bench_init();
    core_period = 0.888ns;
    error_count = 0;
    checked_count = 0;
    worst_latency = 0.0;
    checks_on = 1'b0;
  endfunction

  function automatic void bench_error(string text);
    error_count++;
    $display("BENCH FAIL: %s", text);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Line coding of one PAM4 symbol
  function automatic int gray_level(int bits);
    return ((bits >> 1) & 1) * 2 + (((bits >> 1) ^ bits) & 1);
  endfunction

  function automatic int gray_bits(int level);
    return ((level >> 1) & 1) * 2 + (((level >> 1) ^ level) & 1);
  endfunction

  // Fixed-seed generator, so a run never depends on the simulator's seed
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'((value >> 16) % longint'(limit));
    endfunction
  endclass

  // One run of PAM4 symbols, counted from the start of its codeword
  class burst;
    int first;
    int last;
    int magnitude;
    bit flagged;

    function new(int first_symbol, int last_symbol, int size, bit with_flags);
      first = first_symbol;
      last = last_symbol;
      magnitude = size;
      flagged = with_flags;
    endfunction
  endclass

  // Sent codeword and what the MAC must show for it
  class codeword_record;
    int lane;
    int serial;
    delivery_t status;
    bit raw_line;
    burst bursts[$];
    symbol_array_t sent;
    symbol_array_t received;
    int marks[$];
    int words_sent;
    realtime first_time;
    realtime last_time;
    int limit;
    int other_limit;
    bit fixed_outcome;
    int model_erasures[$];

    // Outcome under limit, then under other_limit
    bit expect_fail[2];
    symbol_array_t expect_data[2];
    int expect_erased[2];
    int expect_changed[2];

    function new(int lane_index, int serial_number);
      lane = lane_index;
      serial = serial_number;
      status = MUST;
      raw_line = 1'b0;
      words_sent = 0;
      first_time = 0;
      last_time = 0;
      limit = 14;
      other_limit = -1;
      fixed_outcome = 1'b0;
    endfunction

    function void outcome(int index, int erase_limit);
      int erasures[$];
      bit failed;
      bit consistent;
      int changed;
      symbol_array_t corrected;
      foreach (marks[n]) begin
        if (n < erase_limit) begin
          erasures.push_back(marks[n]);
        end
      end
      decode(received, erasures, corrected, failed, changed, consistent);
      if (!consistent) begin
        bench_error($sformatf("reference decoder inconsistent on lane %0d codeword %0d", lane, serial));
      end
      expect_fail[index] = failed;
      expect_data[index] = corrected;
      expect_erased[index] = erasures.size();
      expect_changed[index] = changed;
    endfunction

    // A reference model case brings its own outcome; the bench's decoder must agree
    function void check_model_case();
      string text;
      bit same;
      text = "";
      same = (model_erasures.size() == ((marks.size() < limit) ? marks.size() : limit));
      foreach (model_erasures[n]) begin
        if (same && model_erasures[n] != marks[n]) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        text = "erasure positions";
      end
      outcome(1, limit);
      if (expect_fail[1] != expect_fail[0]) begin
        text = "uncorrectable flag";
      end else if (!expect_fail[0]) begin
        if (expect_changed[1] != expect_changed[0] || expect_erased[1] != expect_erased[0]) begin
          text = "counts";
        end
        foreach (sent[i]) begin
          if (expect_data[1][i] != expect_data[0][i]) begin
            text = "corrected data";
          end
        end
      end
      if (text != "") begin
        bench_error($sformatf("lane %0d codeword %0d: reference model case and bench decoder differ in %s",
                              lane, serial, text));
      end
    endfunction

    function void finish();
      if (fixed_outcome) begin
        check_model_case();
        other_limit = -1;
        return;
      end
      outcome(0, limit);
      if (other_limit >= 0 && other_limit != limit) begin
        outcome(1, other_limit);
      end else begin
        other_limit = -1;
      end
    endfunction
  endclass

  // One word on a lane's pins
  class line_word;
    bit [79:0] data;
    bit [79:0] delta;
    bit [39:0] rel;
    bit mark;
    codeword_record record;
    int index;
    realtime hold_until;
    bit fixed_pins;
    bit [79:0] pins;

    function new();
      fixed_pins = 1'b0;
      pins = '0;
      data = '0;
      delta = '0;
      rel = '0;
      mark = 1'b0;
      record = null;
      index = 0;
      hold_until = 0;
    endfunction
  endclass

  // One lane's transmitter, channel, receiver model and expected codewords
  class lane_channel;
    int lane;
    prng random;
    line_word queue[$];
    codeword_record expected[$];
    int next_serial;

    int tx_level;
    int rx_level;
    bit rx_flag;
    line_word driven;

    int limit;
    int previous_limit;
    realtime limit_from;
    realtime limit_until;

    realtime window_from[$];
    realtime window_until[$];
    delivery_t window_status[$];

    // Rising edges of clk_rx left out, from the first one at or after pause_at
    realtime pause_at;
    int pause_edges;

    realtime sof_times[$];
    int delivered;
    int corrected_sum;
    int erased_sum;
    int uncorrectable;
    int miscorrected;

    function new(int index);
      lane = index;
      random = new(64'h5EED_0000 + 64'(index) * 64'h1_0001);
      next_serial = 0;
      tx_level = 0;
      rx_level = 0;
      rx_flag = 1'b0;
      driven = null;
      limit = 14;
      previous_limit = 14;
      limit_from = 0;
      limit_until = 0;
      pause_at = 0;
      pause_edges = 0;
      clear_tally();
    endfunction

    function void clear_tally();
      delivered = 0;
      corrected_sum = 0;
      erased_sum = 0;
      uncorrectable = 0;
      miscorrected = 0;
    endfunction

    // Erase limit for markers after from; either limit up to to_time
    function void set_limit(int value, realtime from, realtime to_time);
      previous_limit = limit;
      limit = value;
      limit_from = from;
      limit_until = to_time;
    endfunction

    // Markers sampled between from and to_time get status, unless the record says otherwise
    function int add_window(realtime from, realtime to_time, delivery_t status);
      window_from.push_back(from);
      window_until.push_back(to_time);
      window_status.push_back(status);
      return window_from.size() - 1;
    endfunction

    // Random message with the lane and serial number in symbols 1 to 3
    function codeword_record new_record();
      codeword_record record;
      record = new(lane, next_serial);
      next_serial++;
      for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
        record.sent[i] = random.below(1024);
      end
      record.sent[1] = 'h3C0 | lane;
      record.sent[2] = record.serial & 'h3FF;
      record.sent[3] = (record.serial >> 10) & 'h3FF;
      encode(record.sent, record.sent);
      if (!is_codeword(record.sent)) begin
        bench_error($sformatf("bench encoder gave a non-codeword on lane %0d", lane));
      end
      return record;
    endfunction

    function void add_burst(codeword_record record, int first, int last, bit flagged);
      burst item;
      item = new(first, last, 1 + random.below(3), flagged);
      record.bursts.push_back(item);
    endfunction

    // Flagged runs leaving erasures and unflagged single-symbol errors,
    // spread over symbols 4 to 271 so that symbols 1 to 3 keep the serial number
    function void add_errors(codeword_record record, int erasures, int errors);
      int kinds[$];
      int spans[$];
      int doubles;
      int total;
      int spare;
      int position;
      int gap;
      int swap;
      int pick;
      int offset;
      int end_offset;
      doubles = (erasures >= 2) ? random.below(erasures / 2 + 1) : 0;
      repeat (erasures - 2 * doubles) kinds.push_back(1);
      repeat (doubles) kinds.push_back(2);
      repeat (errors) kinds.push_back(0);
      for (int n = kinds.size() - 1; n > 0; n--) begin
        pick = random.below(n + 1);
        swap = kinds[n];
        kinds[n] = kinds[pick];
        kinds[pick] = swap;
      end
      total = 0;
      foreach (kinds[n]) begin
        spans.push_back((kinds[n] == 2) ? 2 + random.below(3) : 1);
        total = total + spans[n];
      end
      spare = CODE_SYMBOLS - 4 - total;
      position = 4;
      foreach (kinds[n]) begin
        gap = random.below(2 * spare / (kinds.size() - n) + 1);
        if (gap > spare) begin
          gap = spare;
        end
        spare = spare - gap;
        position = position + gap;
        case (kinds[n])
          0: begin
            offset = random.below(4);
            add_burst(record, 5 * position + offset, 5 * position + offset, 1'b0);
          end
          1: begin
            offset = random.below(4);
            end_offset = offset + random.below(4 - offset);
            add_burst(record, 5 * position + offset, 5 * position + end_offset, 1'b1);
          end
          default: begin
            offset = random.below(5);
            end_offset = random.below(5);
            add_burst(record, 5 * position + offset, 5 * (position + spans[n] - 1) + end_offset - 1, 1'b1);
          end
        endcase
        position = position + spans[n];
      end
    endfunction

    // Queue the first word_count words; a shorter record is cut by the next marker
    function void queue_record(codeword_record record, int word_count = CODEWORD_WORDS,
                               realtime hold_until = 0);
      line_word word;
      int step;
      int symbol;
      if (word_count < CODEWORD_WORDS) begin
        record.status = MUST_NOT;
      end
      for (int w = 0; w < word_count; w++) begin
        word = new();
        for (int s = 0; s < 8; s++) begin
          word.data[10*s +: 10] = 10'(record.sent[8*w + s]);
        end
        word.mark = (w == 0);
        word.record = record;
        word.index = w;
        word.hold_until = (w == 0) ? hold_until : 0;
        foreach (record.bursts[n]) begin
          for (int g = record.bursts[n].first; g <= record.bursts[n].last; g++) begin
            if (g / 40 == w) begin
              symbol = g % 40;
              step = ((g - record.bursts[n].first) % 2 == 0) ? record.bursts[n].magnitude
                                                             : 4 - record.bursts[n].magnitude;
              word.delta[2*symbol +: 2] = 2'((int'(word.delta[2*symbol +: 2]) + step) % 4);
              if (record.bursts[n].flagged) begin
                word.rel[symbol] = 1'b1;
              end
            end
          end
        end
        queue.push_back(word);
      end
    endfunction

    function void queue_random(int erasures, int errors);
      codeword_record record;
      record = new_record();
      add_errors(record, erasures, errors);
      queue_record(record);
    endfunction

    function line_word filler();
      line_word word;
      word = new();
      word.data = 80'({random.next(), random.next()});
      return word;
    endfunction

    // Words outside any codeword, which the lane discards before its FIFO
    function void queue_fillers(int count);
      repeat (count) queue.push_back(filler());
    endfunction

    // Marker words with nothing after them, each cutting the codeword that the one before started
    function void queue_markers(int count);
      line_word word;
      repeat (count) begin
        word = filler();
        word.mark = 1'b1;
        queue.push_back(word);
      end
    endfunction

    // Word outside any codeword with a flagged run on PAM4 symbols first to last
    function void queue_flagged_filler(int first, int last);
      line_word word;
      int magnitude;
      word = filler();
      magnitude = 1 + random.below(3);
      for (int j = first; j <= last; j++) begin
        word.rel[j] = 1'b1;
        word.delta[2*j +: 2] = 2'(((j - first) % 2 == 0) ? magnitude : 4 - magnitude);
      end
      queue.push_back(word);
    endfunction

    // Next word for the rising edge half_period from now
    function line_word next_word(realtime now, realtime half_period);
      if (queue.size() > 0 && queue[0].hold_until < now + half_period) begin
        return queue.pop_front();
      end
      return filler();
    endfunction

    // Precode, add the burst levels, and follow the receiver's decoding
    function void drive(line_word word, output bit [79:0] pins, output bit [39:0] flags,
                        output bit mark);
      bit raw;
      bit [79:0] decoded;
      bit [7:0] marked;
      int gray;
      int clean;
      int level;
      raw = (word.record != null) && word.record.raw_line;
      marked = '0;
      for (int j = 0; j < 40; j++) begin
        gray = gray_level(int'(word.data[2*j +: 2]));
        clean = raw ? gray : (gray - tx_level + 4) % 4;
        if (word.fixed_pins) begin
          clean = int'(word.pins[2*j +: 2]);
        end
        tx_level = clean;
        level = (clean + int'(word.delta[2*j +: 2])) % 4;
        pins[2*j +: 2] = 2'(level);
        decoded[2*j +: 2] = 2'(gray_bits(raw ? level : (level + rx_level) % 4));
        rx_level = level;
        if (word.rel[j] != rx_flag) begin
          marked[j / 5] = 1'b1;
        end
        rx_flag = word.rel[j];
      end
      flags = word.rel;
      mark = word.mark;
      if (word.record != null) begin
        for (int s = 0; s < 8; s++) begin
          word.record.received[8*word.index + s] = int'(decoded[10*s +: 10]);
          if (marked[s]) begin
            word.record.marks.push_back(8*word.index + s);
          end
        end
        word.record.words_sent = word.index + 1;
      end
      driven = word;
    endfunction

    // The driven word was sampled at now
    function void sampled(realtime now);
      codeword_record record;
      if (driven == null || driven.record == null) begin
        driven = null;
        return;
      end
      record = driven.record;
      if (driven.index == 0) begin
        record.first_time = now;
      end
      if (driven.index == CODEWORD_WORDS - 1) begin
        record.last_time = now;
        finish_record(record);
      end
      driven = null;
    endfunction

    function void finish_record(codeword_record record);
      if (record.first_time < limit_from) begin
        record.limit = previous_limit;
      end else begin
        record.limit = limit;
        if (record.first_time <= limit_until) begin
          record.other_limit = previous_limit;
        end
      end
      if (record.status == MUST) begin
        foreach (window_from[n]) begin
          if (record.first_time >= window_from[n] && record.first_time <= window_until[n]) begin
            record.status = window_status[n];
          end
        end
      end
      if (record.status == MUST_NOT) begin
        return;
      end
      record.finish();
      expected.push_back(record);
    endfunction

    function int must_left();
      int count;
      count = 0;
      foreach (expected[n]) begin
        if (expected[n].status == MUST) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

  lane_channel lanes[4];

endpackage
