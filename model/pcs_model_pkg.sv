package pcs_model_pkg;

  typedef bit [9:0] symbol_t;
  typedef bit [65:0] block_t;
  typedef bit [5139:0] message_t;
  typedef bit [256:0] slot_t;

  // code and line format
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = 30;
  localparam int CORRECTABLE = 15;
  localparam int SLOT_BITS = 257;
  localparam int SLOTS = 20;
  localparam int MARKER_SLOTS = 5;
  localparam int DECODER_WIDTH = 12;
  localparam int BEATS = 46;
  localparam int PAD_SLOTS = BEATS * DECODER_WIDTH - CODEWORD_SYMBOLS;
  localparam bit [47:0] MARKER_FIXED = 48'hC16A_9E53_B0D7;

  // port modes
  localparam bit [1:0] MODE_1X100G = 2'd0;
  localparam bit [1:0] MODE_2X50G = 2'd1;
  localparam bit [1:0] MODE_1X50G = 2'd2;

  // ring operations
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_DONE = 2'd2;
  localparam bit [1:0] OP_ERROR = 2'd3;

  // register map
  localparam bit [5:0] REG_ID = 6'h00;
  localparam bit [5:0] REG_CONTROL = 6'h01;
  localparam bit [5:0] REG_MARKER_PERIOD = 6'h02;
  localparam bit [5:0] REG_STATUS = 6'h03;
  localparam bit [5:0] REG_CORRECTED0 = 6'h10;
  localparam bit [5:0] REG_UNCORRECTED0 = 6'h12;
  localparam bit [31:0] ID_VALUE = 32'h4D50_4353;

  // counter indices, in register map order
  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTED = 2;
  localparam int COUNT_SYMBOLS = 4;

  // field tables
  symbol_t exp_table [0:2047];
  int log_table [0:1023];
  symbol_t generator [0:30];
  bit tables_ready = 1'b0;

  function automatic void gf_setup();
    symbol_t value;
    if (tables_ready) begin
      return;
    end

    value = 10'd1;
    for (int i = 0; i < 1023; i++) begin
      exp_table[i] = value;
      exp_table[i + 1023] = value;
      log_table[value] = i;
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
    end
    exp_table[2046] = exp_table[0];
    exp_table[2047] = exp_table[1];
    log_table[0] = -1;
    tables_ready = 1'b1;

    // g(x) = (x + alpha^0) ... (x + alpha^29), generator[i] is the x^i term
    for (int i = 0; i <= 30; i++) begin
      generator[i] = 10'd0;
    end
    generator[0] = 10'd1;
    for (int j = 0; j < PARITY_SYMBOLS; j++) begin
      for (int i = j + 1; i > 0; i--) begin
        generator[i] = generator[i - 1] ^ gf_mul(generator[i], exp_table[j]);
      end
      generator[0] = gf_mul(generator[0], exp_table[j]);
    end
  endfunction

  function automatic symbol_t gf_mul(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) begin
      return 10'd0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic symbol_t gf_div(symbol_t a, symbol_t b);
    if (a == 0) begin
      return 10'd0;
    end
    return exp_table[log_table[a] - log_table[b] + 1023];
  endfunction

  function automatic symbol_t gf_alpha(int exponent);
    int reduced;
    reduced = exponent % 1023;
    if (reduced < 0) begin
      reduced = reduced + 1023;
    end
    return exp_table[reduced];
  endfunction

  // a times alpha^exponent, exponent in 0 to 1022
  function automatic symbol_t gf_scale(symbol_t a, int exponent);
    int sum;
    if (a == 0) begin
      return 10'd0;
    end
    sum = log_table[a] + exponent;
    if (sum >= 1023) begin
      sum = sum - 1023;
    end
    return exp_table[sum];
  endfunction

  // xorshift64*, the same sequence in every simulator
  class pcs_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function symbol_t nonzero_symbol();
      bit [63:0] value;
      value = next();
      return 10'(1 + value[40:31] % 1023);
    endfunction
  endclass

  // block types by low nibble
  function automatic bit [7:0] block_type(bit [3:0] low);
    case (low)
      4'h1: return 8'hE1;
      4'h2: return 8'hD2;
      4'h3: return 8'h33;
      4'h4: return 8'hB4;
      4'h5: return 8'h55;
      4'h6: return 8'h66;
      4'h7: return 8'h87;
      4'h8: return 8'h78;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'hB: return 8'h4B;
      4'hC: return 8'hCC;
      4'hD: return 8'h2D;
      4'hE: return 8'h1E;
      4'hF: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

  function automatic bit [63:0] marker_word(int lane, bit [7:0] sequence_number);
    bit [63:0] word;
    word = 64'd0;
    word[47:0] = MARKER_FIXED;
    word[49:48] = 2'(lane);
    word[63:56] = sequence_number;
    return word;
  endfunction

  function automatic block_t random_block(pcs_random rng, int data_percent);
    block_t block;
    block[65:2] = rng.next();
    if (rng.chance(data_percent)) begin
      block[1:0] = 2'b10;
    end else begin
      block[1:0] = 2'b01;
      block[9:2] = block_type(4'(rng.range(1, 15)));
    end
    return block;
  endfunction

  // scrambler 1 + x^39 + x^58, history[i] holding s(n-1-i)
  class pcs_scrambler;
    bit [57:0] history;

    function void clear();
      history = 58'd0;
    endfunction

    function bit scramble(bit data);
      bit line;
      line = data ^ history[38] ^ history[57];
      history = {history[56:0], line};
      return line;
    endfunction

    function bit descramble(bit line);
      bit data;
      data = line ^ history[38] ^ history[57];
      history = {history[56:0], line};
      return data;
    endfunction

    function pcs_scrambler copy();
      pcs_scrambler other;
      other = new();
      other.history = history;
      return other;
    endfunction
  endclass

  // one codeword as sent, received and decoded
  class pcs_codeword;
    int subport;
    int index;
    int lanes;
    bit marker;
    bit [7:0] sequence_number;
    message_t message;
    symbol_t sent [CODEWORD_SYMBOLS];
    symbol_t received [CODEWORD_SYMBOLS];
    symbol_t decoded [CODEWORD_SYMBOLS];
    block_t blocks [$];
    int injected;
    longint line_start [4];
    longint line_end [4];

    // decoder result
    bit uncorrectable;
    int corrected;
    int lane_errors [4];
    int length;
    int degree;
    int roots;

    function new();
      injected = 0;
      uncorrectable = 1'b0;
      corrected = 0;
      for (int i = 0; i < 4; i++) begin
        lane_errors[i] = 0;
      end
    endfunction

    function void encode();
      symbol_t parity [PARITY_SYMBOLS];
      symbol_t feedback;
      gf_setup();
      for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
        sent[k] = message[10 * k +: 10];
      end
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        parity[i] = 10'd0;
      end

      // division by g(x), parity[i] is the x^i term of the remainder
      for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
        feedback = sent[k] ^ parity[PARITY_SYMBOLS - 1];
        for (int i = PARITY_SYMBOLS - 1; i > 0; i--) begin
          parity[i] = parity[i - 1] ^ gf_mul(feedback, generator[i]);
        end
        parity[0] = gf_mul(feedback, generator[0]);
      end
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        sent[CODEWORD_SYMBOLS - 1 - i] = parity[i];
      end

      for (int k = 0; k < CODEWORD_SYMBOLS; k++) begin
        received[k] = sent[k];
        decoded[k] = sent[k];
      end
    endfunction

    function void syndromes(output symbol_t syndrome [PARITY_SYMBOLS]);
      gf_setup();
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        symbol_t sum;
        sum = 10'd0;
        for (int k = 0; k < CODEWORD_SYMBOLS; k++) begin
          sum = gf_scale(sum, j) ^ received[k];
        end
        syndrome[j] = sum;
      end
    endfunction

    function int error_lane(int k);
      if (lanes == 4) begin
        return k % 4;
      end
      return 2 * subport + k % 2;
    endfunction

    // bounded-distance decoder: Berlekamp-Massey, Chien over the 544 positions, Forney
    function void decode();
      symbol_t syndrome [PARITY_SYMBOLS];
      symbol_t locator [32];
      symbol_t previous [32];
      symbol_t saved [32];
      symbol_t evaluator [PARITY_SYMBOLS];
      symbol_t last_discrepancy;
      int shift;
      int root_position [$];
      symbol_t root_value [$];
      bit all_zero;

      syndromes(syndrome);
      all_zero = 1'b1;
      for (int j = 0; j < PARITY_SYMBOLS; j++) begin
        if (syndrome[j] != 0) begin
          all_zero = 1'b0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        lane_errors[i] = 0;
      end
      corrected = 0;
      length = 0;
      degree = 0;
      roots = 0;
      for (int k = 0; k < CODEWORD_SYMBOLS; k++) begin
        decoded[k] = received[k];
      end
      if (all_zero) begin
        uncorrectable = 1'b0;
        return;
      end

      // Berlekamp-Massey with inversions
      for (int i = 0; i < 32; i++) begin
        locator[i] = 10'd0;
        previous[i] = 10'd0;
      end
      locator[0] = 10'd1;
      previous[0] = 10'd1;
      last_discrepancy = 10'd1;
      shift = 1;
      for (int n = 0; n < PARITY_SYMBOLS; n++) begin
        symbol_t discrepancy;
        symbol_t factor;
        discrepancy = syndrome[n];
        for (int i = 1; i <= length; i++) begin
          discrepancy = discrepancy ^ gf_mul(locator[i], syndrome[n - i]);
        end
        if (discrepancy == 0) begin
          shift = shift + 1;
        end else begin
          factor = gf_div(discrepancy, last_discrepancy);
          saved = locator;
          for (int i = shift; i < 32; i++) begin
            locator[i] = locator[i] ^ gf_mul(factor, previous[i - shift]);
          end
          if (2 * length <= n) begin
            length = n + 1 - length;
            previous = saved;
            last_discrepancy = discrepancy;
            shift = 1;
          end else begin
            shift = shift + 1;
          end
        end
      end

      for (int i = 0; i < 32; i++) begin
        if (locator[i] != 0) begin
          degree = i;
        end
      end
      if (length > CORRECTABLE || degree != length) begin
        uncorrectable = 1'b1;
        return;
      end

      // evaluator = locator * syndromes mod x^30
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        evaluator[i] = 10'd0;
        for (int j = 0; j <= i && j <= degree; j++) begin
          evaluator[i] = evaluator[i] ^ gf_mul(locator[j], syndrome[i - j]);
        end
      end

      // symbol k sits at X = alpha^(543-k), so x = X^-1 = alpha^(480+k)
      for (int k = 0; k < CODEWORD_SYMBOLS; k++) begin
        int exponent;
        symbol_t sum;
        exponent = 480 + k;
        sum = 10'd0;
        for (int i = 0; i <= degree; i++) begin
          sum = sum ^ gf_scale(locator[i], (i * exponent) % 1023);
        end
        if (sum == 0) begin
          symbol_t numerator;
          symbol_t odd;
          numerator = 10'd0;
          odd = 10'd0;
          for (int i = 0; i < PARITY_SYMBOLS; i++) begin
            numerator = numerator ^ gf_scale(evaluator[i], (i * exponent) % 1023);
          end
          for (int i = 1; i <= degree; i = i + 2) begin
            odd = odd ^ gf_scale(locator[i], (i * exponent) % 1023);
          end
          root_position.push_back(k);
          root_value.push_back(odd == 0 ? 10'd0 : gf_div(numerator, odd));
        end
      end
      roots = root_position.size();
      if (roots != degree) begin
        uncorrectable = 1'b1;
        return;
      end

      uncorrectable = 1'b0;
      foreach (root_position[r]) begin
        decoded[root_position[r]] = received[root_position[r]] ^ root_value[r];
      end
      for (int k = 0; k < CODEWORD_SYMBOLS; k++) begin
        if (decoded[k] != received[k]) begin
          corrected = corrected + 1;
          lane_errors[error_lane(k)] = lane_errors[error_lane(k)] + 1;
        end
      end
    endfunction

    // error injection
    function void add_error(int k, symbol_t value);
      received[k] = received[k] ^ value;
    endfunction

    function void add_random_errors(pcs_random rng, int count, int first, int last);
      int used [int];
      int placed;
      placed = 0;
      while (placed < count) begin
        int k;
        k = rng.range(first, last);
        if (!used.exists(k)) begin
          used[k] = 1;
          add_error(k, rng.nonzero_symbol());
          placed = placed + 1;
        end
      end
      injected = injected + count;
    endfunction

    // g(x)/(x - 1) times x^offset: every syndrome zero but S_0
    function void add_quotient_pattern(int offset);
      symbol_t quotient [PARITY_SYMBOLS];
      gf_setup();
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        quotient[i] = 10'd0;
      end
      quotient[0] = 10'd1;
      for (int j = 1; j < PARITY_SYMBOLS; j++) begin
        for (int i = j; i > 0; i--) begin
          quotient[i] = quotient[i - 1] ^ gf_mul(quotient[i], exp_table[j]);
        end
        quotient[0] = gf_mul(quotient[0], exp_table[j]);
      end
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        add_error(CODEWORD_SYMBOLS - 1 - (i + offset), quotient[i]);
      end
      injected = injected + PARITY_SYMBOLS;
    endfunction

    // the syndromes of count errors, one of them in pad slot pad (1 to 8, k = -pad), folded into
    // the parity symbols by reduction modulo g(x)
    function void add_pad_pattern(pcs_random rng, int count, int pad);
      symbol_t remainder [PARITY_SYMBOLS];
      int used [int];
      int exponents [$];
      symbol_t values [$];
      gf_setup();
      exponents.push_back(543 + pad);
      values.push_back(rng.nonzero_symbol());
      used[543 + pad] = 1;
      while (exponents.size() < count) begin
        int exponent;
        exponent = rng.range(PARITY_SYMBOLS, 543);
        if (!used.exists(exponent)) begin
          used[exponent] = 1;
          exponents.push_back(exponent);
          values.push_back(rng.nonzero_symbol());
        end
      end
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        remainder[i] = 10'd0;
      end
      foreach (exponents[e]) begin
        symbol_t term [PARITY_SYMBOLS];
        x_power_mod_g(exponents[e], term);
        for (int i = 0; i < PARITY_SYMBOLS; i++) begin
          remainder[i] = remainder[i] ^ gf_mul(term[i], values[e]);
        end
      end
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        add_error(CODEWORD_SYMBOLS - 1 - i, remainder[i]);
      end
      injected = injected + count;
    endfunction

    // x^exponent modulo g(x)
    static function void x_power_mod_g(int exponent, output symbol_t result [PARITY_SYMBOLS]);
      symbol_t top;
      for (int i = 0; i < PARITY_SYMBOLS; i++) begin
        result[i] = 10'd0;
      end
      result[0] = 10'd1;
      for (int step = 0; step < exponent; step++) begin
        top = result[PARITY_SYMBOLS - 1];
        for (int i = PARITY_SYMBOLS - 1; i > 0; i--) begin
          result[i] = result[i - 1] ^ gf_mul(top, generator[i]);
        end
        result[0] = gf_mul(top, generator[0]);
      end
    endfunction

    // bits of one logical lane, each symbol least significant bit first
    function void lane_bits(int lane, ref bit bits [$]);
      for (int k = lane; k < CODEWORD_SYMBOLS; k = k + lanes) begin
        for (int b = 0; b < 10; b++) begin
          bits.push_back(received[k][b]);
        end
      end
    endfunction

    function int lane_bit_count();
      return 10 * CODEWORD_SYMBOLS / lanes;
    endfunction
  endclass

  // transmit side of one sub-port
  class pcs_transmitter;
    int subport;
    int lanes;
    int period;
    int count;
    int marker_phase;
    bit [7:0] sequence_number;
    int data_percent;
    int invalid_slot_percent;
    pcs_scrambler scrambler;
    pcs_random rng;

    function new(int subport_number, int lane_count, int marker_period, bit [63:0] seed);
      subport = subport_number;
      lanes = lane_count;
      period = marker_period;
      count = 0;
      rng = new(seed);
      marker_phase = 0;
      sequence_number = 8'(rng.next());
      data_percent = 70;
      invalid_slot_percent = 0;
      scrambler = new();
      scrambler.history = 58'(rng.next());
    endfunction

    function slot_t build_slot(block_t blocks [4], bit invalid);
      bit [63:0] line [4];
      bit all_data;
      int first_control;
      int position;
      slot_t slot;

      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 64; i++) begin
          line[j][i] = scrambler.scramble(blocks[j][2 + i]);
        end
      end

      all_data = 1'b1;
      first_control = -1;
      for (int j = 0; j < 4; j++) begin
        if (blocks[j][1:0] != 2'b10) begin
          all_data = 1'b0;
          if (first_control < 0) begin
            first_control = j;
          end
        end
      end

      slot = '0;
      if (all_data && !invalid) begin
        slot[0] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          slot[1 + 64 * j +: 64] = line[j];
        end
        return slot;
      end

      if (invalid) begin
        slot[4:1] = 4'hF;
        first_control = 0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          slot[1 + j] = blocks[j][1:0] == 2'b10;
        end
      end
      position = 5;
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 64; i++) begin
          if (!(j == first_control && i >= 4 && i < 8)) begin
            slot[position] = line[j][i];
            position = position + 1;
          end
        end
      end
      return slot;
    endfunction

    function void fill_markers(pcs_codeword codeword);
      for (int lane = 0; lane < lanes; lane++) begin
        bit [63:0] word;
        word = marker_word(lane, sequence_number);
        for (int p = 0; p < 64; p++) begin
          int k;
          k = lane + lanes * (p / 10);
          codeword.message[10 * k + p % 10] = word[p];
        end
      end
    endfunction

    function pcs_codeword next();
      pcs_codeword codeword;
      int first_slot;
      codeword = new();
      codeword.subport = subport;
      codeword.lanes = lanes;
      codeword.index = count;
      codeword.marker = (count + marker_phase) % period == 0;
      codeword.message = '0;
      if (codeword.marker) begin
        codeword.sequence_number = sequence_number;
        fill_markers(codeword);
        sequence_number = sequence_number + 8'd1;
      end

      first_slot = codeword.marker ? MARKER_SLOTS : 0;
      for (int q = first_slot; q < SLOTS; q++) begin
        block_t blocks [4];
        bit invalid;
        for (int j = 0; j < 4; j++) begin
          blocks[j] = random_block(rng, data_percent);
        end
        invalid = rng.chance(invalid_slot_percent);
        if (invalid) begin
          // a valid type in block 0 keeps the receiver's restored bits equal to the sent ones
          blocks[0][1:0] = 2'b01;
          blocks[0][9:2] = block_type(4'(rng.range(1, 15)));
        end
        codeword.message[SLOT_BITS * q +: SLOT_BITS] = build_slot(blocks, invalid);
        for (int j = 0; j < 4; j++) begin
          codeword.blocks.push_back(invalid ? {blocks[j][65:2], 2'b11} : blocks[j]);
        end
      end
      codeword.encode();
      count = count + 1;
      return codeword;
    endfunction
  endclass

  // receive side of one sub-port
  class pcs_receiver;
    pcs_scrambler descrambler;

    function new();
      descrambler = new();
      descrambler.clear();
    endfunction

    function pcs_receiver copy();
      pcs_receiver other;
      other = new();
      other.descrambler = descrambler.copy();
      return other;
    endfunction

    function void slot_blocks(slot_t slot, bit uncorrectable, ref block_t blocks [$]);
      bit invalid;
      int first_control;
      int position;

      if (slot[0]) begin
        for (int j = 0; j < 4; j++) begin
          block_t block;
          for (int i = 0; i < 64; i++) begin
            block[2 + i] = descrambler.descramble(slot[1 + 64 * j + i]);
          end
          block[1:0] = uncorrectable ? 2'b11 : 2'b10;
          blocks.push_back(block);
        end
        return;
      end

      invalid = slot[4:1] == 4'hF;
      first_control = 0;
      if (!invalid) begin
        for (int j = 3; j >= 0; j--) begin
          if (!slot[1 + j]) begin
            first_control = j;
          end
        end
      end

      position = 5;
      for (int j = 0; j < 4; j++) begin
        block_t block;
        for (int i = 0; i < 64; i++) begin
          if (j == first_control && i >= 4 && i < 8) begin
            bit [7:0] restored;
            restored = block_type(block[5:2]);
            void'(descrambler.scramble(restored[i]));
            block[2 + i] = restored[i];
          end else begin
            block[2 + i] = descrambler.descramble(slot[position]);
            position = position + 1;
          end
        end
        if (uncorrectable || invalid) begin
          block[1:0] = 2'b11;
        end else begin
          block[1:0] = slot[1 + j] ? 2'b10 : 2'b01;
        end
        blocks.push_back(block);
      end
    endfunction

    // the blocks that the MAC port should see for one codeword
    function void codeword_blocks(pcs_codeword codeword, ref block_t blocks [$]);
      message_t message;
      for (int k = 0; k < MESSAGE_SYMBOLS; k++) begin
        message[10 * k +: 10] = codeword.uncorrectable ? codeword.received[k] : codeword.decoded[k];
      end
      for (int q = codeword.marker ? MARKER_SLOTS : 0; q < SLOTS; q++) begin
        slot_blocks(message[SLOT_BITS * q +: SLOT_BITS], codeword.uncorrectable, blocks);
      end
    endfunction
  endclass

  // ring packets
  function automatic bit [15:0] ring_header(bit [1:0] operation, bit [5:0] address, bit [7:0] hops);
    return {operation, address, hops};
  endfunction

  function automatic bit register_exists(bit [5:0] address);
    return address <= REG_STATUS || (address >= 6'h10 && address <= 6'h17);
  endfunction

  function automatic bit register_counter(bit [5:0] address);
    return address >= 6'h10 && address <= 6'h17;
  endfunction

  function automatic bit register_writable(bit [5:0] address);
    return address == REG_CONTROL || address == REG_MARKER_PERIOD;
  endfunction

  function automatic string block_text(block_t block);
    return $sformatf("%017h", block);
  endfunction

endpackage
