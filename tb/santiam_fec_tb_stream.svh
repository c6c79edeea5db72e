  // STREAMS BUILT IN THE BENCH
  localparam int DATA_BITS = 57;
  localparam int WORDS_PER_CODEWORD = 32;
  localparam int VALUES_PER_WORD = 16;
  localparam int TRANSMIT_DEPTH = 73728;    // transmit words per lane, from the marker of superframe -1
  localparam int BUILT_START = -2;          // transmit word in bus word 0 of a lane without skew
  localparam int STRAY_REDRAWS = 200;
  localparam logic [2:0] PAYLOAD_MAGNITUDE = 3'd4;
  localparam logic [2:0] MARKER_MAGNITUDE = 3'd7;

  logic [63:0] transmit_mem [LANES * TRANSMIT_DEPTH];
  logic [63:0] code_row [64];               // bit c of row r is column c
  logic [5:0]  hamming_column [63];
  logic [14:0] sign_tail [LANES];           // signs of the 15 values before the codeword, oldest in bit 0
  int          built_skew [LANES];
  int          built_offset [LANES];
  int          pattern_word;                // lane word of the planted codeword that carries the pattern
  int          pattern_codeword;
  logic [7:0]  pattern_lane_mask;

  // Loops over rows, lanes and words carry Verilator's unroll_disable pragma, because unrolled they
  // made one C++ file of 37 MB that took over half an hour to compile. The pragma stands before its
  // loop and never alone as the body of another loop, where Verilator takes it for the whole body.

  // col(j): the data positions take the non-zero values that are not powers of two in increasing order
  function automatic void fill_hamming_columns();
    int position = 0;
    for (int value = 1; value < 64; value++)
      if ((value & (value - 1)) != 0) begin
        hamming_column[position] = 6'(value);
        position++;
      end
    for (int i = 0; i < 6; i++)
      hamming_column[DATA_BITS + i] = 6'(1 << i);
  endfunction

  function automatic logic [63:0] hamming_encode(logic [56:0] data);
    logic [63:0] word = 64'(data);
    logic [5:0]  check = '0;
    /*verilator unroll_disable*/
    for (int j = 0; j < DATA_BITS; j++)
      if (data[j])
        check ^= hamming_column[j];
    word[62:57] = check;
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Rows first, then every column over rows 0 to 56, which makes rows 57 to 63 codewords as well
  function automatic void encode_code_rows();
    /*verilator unroll_disable*/
    for (int r = 0; r < DATA_BITS; r++)
      code_row[r] = hamming_encode(code_row[r][56:0]);
    for (int r = DATA_BITS; r < 64; r++)
      code_row[r] = '0;
    /*verilator unroll_disable*/
    for (int r = 0; r < DATA_BITS; r++)
      for (int i = 0; i < 6; i++)
        if (hamming_column[r][i])
          code_row[DATA_BITS + i] ^= code_row[r];
    /*verilator unroll_disable*/
    for (int r = 0; r < 63; r++)
      code_row[63] ^= code_row[r];
  endfunction

  function automatic logic [63:0] soft_word(logic [15:0] signs, logic [2:0] magnitude);
    logic [63:0] word;
    for (int i = 0; i < VALUES_PER_WORD; i++)
      word[4 * i +: 4] = {signs[i], magnitude};
    return word;
  endfunction

  // Word t of a codeword on a lane holds 16 columns of row 8 (t div 4) + lane
  function automatic logic [15:0] lane_signs(int lane_number, int t);
    return code_row[8 * (t / 4) + lane_number][16 * (t % 4) +: 16];
  endfunction

  // A match anywhere in the codeword's values on any lane, other than the planted pattern and the
  // marker that follows codeword 7, makes the payload unusable
  function automatic bit stray_marker(bit planted, bit last);
    /*verilator unroll_disable*/
    for (int n = 0; n < LANES; n++) begin
      logic [15:0] window = {sign_tail[n], 1'b0};
      int words = last ? WORDS_PER_CODEWORD + 1 : WORDS_PER_CODEWORD;
      /*verilator unroll_disable*/
      for (int t = 0; t < words; t++) begin
        logic [15:0] signs = t < WORDS_PER_CODEWORD ? lane_signs(n, t) : MARKER;
        /*verilator unroll_disable*/
        for (int i = 0; i < VALUES_PER_WORD; i++) begin
          int start = VALUES_PER_WORD * t + i - 15;
          window = {signs[i], window[15:1]};
          if (window == MARKER) begin
            bit allowed = last && start == VALUES_PER_WORD * WORDS_PER_CODEWORD;
            if (planted && pattern_lane_mask[n] && start == VALUES_PER_WORD * pattern_word)
              allowed = 1'b1;
            if (!allowed)
              return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void random_code_rows(bit planted);
    /*verilator unroll_disable*/
    for (int r = 0; r < DATA_BITS; r++)
      code_row[r] = {7'h0, 25'(random32()), random32()};
    if (planted)
      for (int n = 0; n < LANES; n++)
        if (pattern_lane_mask[n])
          code_row[8 * (pattern_word / 4) + n][15:0] = MARKER;
    encode_code_rows();
  endfunction

  function automatic void store_codeword(int superframe, int codeword, int first_superframe, int listed);
    int base = (superframe - first_superframe) * SUPERFRAME_WORDS + 1 + codeword * WORDS_PER_CODEWORD;
    logic [64 * BEATS - 1:0] payload = '0;
    /*verilator unroll_disable*/
    for (int n = 0; n < LANES; n++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < WORDS_PER_CODEWORD; t++)
        transmit_mem[n * TRANSMIT_DEPTH + base + t] = soft_word(lane_signs(n, t), PAYLOAD_MAGNITUDE);
    end

    // payload bit k is row k div 57, column k mod 57, and beat w holds bits 64 w to 64 w + 63
    if (superframe >= 0 && superframe * CODEWORDS_PER_SUPERFRAME + codeword < listed) begin
      int index = superframe * CODEWORDS_PER_SUPERFRAME + codeword;
      /*verilator unroll_disable*/
      for (int r = 0; r < DATA_BITS; r++)
        payload[DATA_BITS * r +: DATA_BITS] = code_row[r][56:0];
      /*verilator unroll_disable*/
      for (int beat = 0; beat < BEATS; beat++) begin
        expected_mem[index * BEATS + beat] = payload[64 * beat +: 64];
        sent_mem[index * BEATS + beat] = payload[64 * beat +: 64];
      end
      error_mem[index] = '0;
      if (codeword == 0)
        superframe_start[index] = 1'b1;
    end
  endfunction

  // Clean soft values and random payload, the pattern planted from superframe 0 on, so that every lane
  // first locks on its marker
  function automatic void build_pattern_case(string name, int superframes);
    int first_superframe = -1;
    int words = 0;
    int highest;
    case_name = name;
    case_weights = WEIGHTS_RESET;
    case_degrade_mask = '0;
    case_first_delivered = -1;
    case_realign_requests = -1;
    case_noise_sigma = 0.0;
    case_has_correctable = 1'b1;
    case_correctable = 1'b1;
    for (int v = 0; v < VARIANTS; v++)
      variant_loaded[v] = 1'b0;
    for (int c = 0; c < MAX_CODEWORDS; c++)
      superframe_start[c] = 1'b0;
    codeword_total = superframes * CODEWORDS_PER_SUPERFRAME;
    fill_hamming_columns();

    // lane words to the last listed superframe, and one superframe of margin
    for (int n = 0; n < LANES; n++) begin
      int needed = superframes * SUPERFRAME_WORDS - BUILT_START + built_skew[n] + (built_offset[n] != 0 ? 1 : 0);
      if (needed > words)
        words = needed;
    end
    words += SUPERFRAME_WORDS;
    highest = words - 1 + BUILT_START;
    if ((highest / SUPERFRAME_WORDS + 2) * SUPERFRAME_WORDS > TRANSMIT_DEPTH || words > LANE_DEPTH) begin
      fail($sformatf("case %s: %0d superframes do not fit the bench", name, superframes));
      return;
    end

    // codewords in stream order, each redrawn until no stray match shows on any lane
    for (int n = 0; n < LANES; n++)
      sign_tail[n] = MARKER[15:1];
    for (int superframe = first_superframe; superframe <= highest / SUPERFRAME_WORDS; superframe++) begin
      int marker_index = (superframe - first_superframe) * SUPERFRAME_WORDS;
      for (int n = 0; n < LANES; n++)
        transmit_mem[n * TRANSMIT_DEPTH + marker_index] = soft_word(MARKER, MARKER_MAGNITUDE);
      /*verilator unroll_disable*/
      for (int codeword = 0; codeword < CODEWORDS_PER_SUPERFRAME; codeword++) begin
        bit planted = superframe >= 0 && codeword == pattern_codeword;
        bit last = codeword == CODEWORDS_PER_SUPERFRAME - 1;
        int draws = 0;
        do begin
          random_code_rows(planted);
          draws++;
        end while (stray_marker(planted, last) && draws < STRAY_REDRAWS);
        if (draws == STRAY_REDRAWS) begin
          fail($sformatf("case %s: superframe %0d codeword %0d shows the marker signs after %0d draws",
                         name, superframe, codeword, draws));
          return;
        end
        store_codeword(superframe, codeword, first_superframe, codeword_total);
        for (int n = 0; n < LANES; n++) begin
          logic [15:0] signs = last ? MARKER : lane_signs(n, WORDS_PER_CODEWORD - 1);
          sign_tail[n] = signs[15:1];
        end
      end
    end

    // Bus word w carries stream values 16 (w - skew + start) - offset onwards
    /*verilator unroll_disable*/
    for (int n = 0; n < LANES; n++) begin
      for (int w = 0; w < words; w++) begin
        int base = w - built_skew[n] + BUILT_START - first_superframe * SUPERFRAME_WORDS;
        logic [63:0] current = transmit_mem[n * TRANSMIT_DEPTH + base];
        logic [63:0] previous = transmit_mem[n * TRANSMIT_DEPTH + base - 1];
        if (built_offset[n] == 0)
          lane_mem[n * LANE_DEPTH + w] = current;
        else
          lane_mem[n * LANE_DEPTH + w] = (current << (4 * built_offset[n]))
                                       | (previous >> (4 * (16 - built_offset[n])));
      end
      lane_length[n] = words;
      case_skew[n] = built_skew[n];

      // the marker of superframe 0 starts in bus word skew - start, and the lane locks a superframe later
      case_lock_word[n] = built_skew[n] - BUILT_START + SUPERFRAME_WORDS + 1;
    end
    variant_loaded[0] = 1'b1;
    if (pattern_lane_mask == '0)
      note($sformatf("case %s built in the bench: %0d codewords, %0d lane words, no pattern",
                     name, codeword_total, words));
    else
      note($sformatf("case %s built in the bench: %0d codewords, %0d lane words, pattern on lanes 0x%02h at word %0d of codeword %0d",
                     name, codeword_total, words, pattern_lane_mask, pattern_word, pattern_codeword));
  endfunction
