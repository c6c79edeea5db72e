  // CASE DATA
  localparam int VARIANTS = 2;              // 0 as configured, 1 without the degrade clamp

  logic [63:0] expected_mem [VARIANTS * MAX_CODEWORDS * BEATS];
  logic [63:0] sent_mem [MAX_CODEWORDS * BEATS];
  logic [31:0] error_mem [VARIANTS * MAX_CODEWORDS];
  bit          superframe_start [MAX_CODEWORDS];

  string       case_name = "";
  int          codeword_total = 0;
  bit          variant_loaded [VARIANTS];
  bit          case_correctable;
  logic [31:0] case_weights;
  logic [7:0]  case_degrade_mask;
  int          case_skew [LANES];
  int          case_lock_word [LANES];      // bus word at which the lane first locks, model estimate
  int          case_first_delivered;
  int          case_realign_requests;
  real         case_noise_sigma;
  bit          case_has_correctable;

  // A carriage return is given by its code, because IEEE 1800 has no \r escape
  function automatic bit is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == 8'h0D;
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  function automatic void split_words(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (is_space(character) || character == "=" || character == "," || character == ":") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  function automatic longint parse_number(string word);
    if (word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X"))
      return word.substr(2, word.len() - 1).atohex();
    if (word.len() > 0 && word.getc(0) == "-")
      return -longint'(word.substr(1, word.len() - 1).atoi());
    return word.atoi();
  endfunction

  // Lines of a hex file that hold a word, so that $readmemh gets an exact range
  function automatic int count_words(string path);
    int descriptor;
    int count = 0;
    string line;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return -1;
    while ($fgets(line, descriptor) > 0) begin
      int i = 0;
      while (i < line.len() && is_space(line.getc(i)))
        i++;
      if (i < line.len() && line.getc(i) == "@") begin
        $fclose(descriptor);
        return -2;
      end
      if (i < line.len() && is_hex_digit(line.getc(i)))
        count++;
    end
    $fclose(descriptor);
    return count;
  endfunction

  function automatic int load_words(string path, int expected_count, string what);
    int count = count_words(path);
    if (count == -1)
      fail($sformatf("case %s: cannot read %s", case_name, path));
    else if (count == -2)
      fail($sformatf("case %s: %s holds address records, which the bench does not take", case_name, path));
    else if (expected_count >= 0 && count != expected_count)
      fail($sformatf("case %s: %s holds %0d %s, expected %0d", case_name, path, count, what, expected_count));
    return count;
  endfunction

  function automatic void parse_case_text(string path);
    int descriptor;
    string line;
    string words [$];
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case %s: cannot read %s", case_name, path));
      return;
    end
    while ($fgets(line, descriptor) > 0) begin
      split_words(line, words);
      if (words.size() < 2 || words[0].getc(0) == "#")
        continue;
      case (words[0])
        "codewords":        codeword_total = int'(parse_number(words[1]));
        "weights":          case_weights = 32'(parse_number(words[1]));
        "degrade_mask":     case_degrade_mask = 8'(parse_number(words[1]));
        "first_delivered":  case_first_delivered = int'(parse_number(words[1]));
        "realign_requests": case_realign_requests = int'(parse_number(words[1]));
        "noise_sigma":      case_noise_sigma = words[1].atoreal();
        "correctable": begin
          case_has_correctable = 1'b1;
          case_correctable = parse_number(words[1]) != 0;
        end
        "superframe_index":
          for (int i = 1; i < words.size(); i++) begin
            int index = int'(parse_number(words[i]));
            if (index >= 0 && index < MAX_CODEWORDS)
              superframe_start[index] = 1'b1;
          end
        "lane_skew":
          for (int i = 1; i < words.size() && i <= LANES; i++)
            case_skew[i - 1] = int'(parse_number(words[i]));
        "lock_word":
          for (int i = 1; i < words.size() && i <= LANES; i++)
            case_lock_word[i - 1] = int'(parse_number(words[i]));
        default: ;
      endcase
    end
    $fclose(descriptor);
  endfunction

  function automatic void load_case(string name);
    string folder;
    int count;
    bit any_start = 1'b0;
    case_name = name;
    folder = {cases_root, "/", name};
    codeword_total = 0;
    case_weights = WEIGHTS_RESET;
    case_degrade_mask = '0;
    case_first_delivered = -1;
    case_realign_requests = -1;
    case_noise_sigma = -1.0;
    case_has_correctable = 1'b0;
    case_correctable = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      case_skew[n] = 0;
      case_lock_word[n] = -1;
    end
    for (int c = 0; c < MAX_CODEWORDS; c++)
      superframe_start[c] = 1'b0;
    for (int v = 0; v < VARIANTS; v++)
      variant_loaded[v] = 1'b0;

    parse_case_text({folder, "/case.txt"});
    if (codeword_total <= 0 || codeword_total > MAX_CODEWORDS) begin
      fail($sformatf("case %s: codeword count %0d outside 1 to %0d", name, codeword_total, MAX_CODEWORDS));
      codeword_total = 0;
      return;
    end
    for (int c = 0; c < codeword_total; c++)
      any_start |= superframe_start[c];
    if (!any_start)
      fail($sformatf("case %s: case.txt lists no superframe start", name));

    // A noiseless channel is always correctable, and other cases must say so
    if (!case_has_correctable)
      case_correctable = (case_noise_sigma == 0.0);

    for (int n = 0; n < LANES; n++) begin
      string path = $sformatf("%s/lane%0d.hex", folder, n);
      count = load_words(path, -1, "words");
      if (count > LANE_DEPTH) begin
        fail($sformatf("case %s: lane %0d has %0d words, more than the bench holds", name, n, count));
        count = LANE_DEPTH;
      end
      lane_length[n] = count > 0 ? count : 0;
      if (count > 0)
        $readmemh(path, lane_mem, n * LANE_DEPTH, n * LANE_DEPTH + count - 1);
    end

    count = load_words({folder, "/expected.hex"}, codeword_total * BEATS, "words");
    if (count == codeword_total * BEATS) begin
      $readmemh({folder, "/expected.hex"}, expected_mem, 0, count - 1);
      variant_loaded[0] = 1'b1;
    end
    count = load_words({folder, "/sent.hex"}, codeword_total * BEATS, "words");
    if (count == codeword_total * BEATS)
      $readmemh({folder, "/sent.hex"}, sent_mem, 0, count - 1);
    count = load_words({folder, "/error.hex"}, codeword_total, "flags");
    if (count == codeword_total)
      $readmemh({folder, "/error.hex"}, error_mem, 0, count - 1);
    else
      variant_loaded[0] = 1'b0;

    if (count_words({folder, "/expected_undegraded.hex"}) >= 0) begin
      int flags;
      count = load_words({folder, "/expected_undegraded.hex"}, codeword_total * BEATS, "words");
      flags = load_words({folder, "/error_undegraded.hex"}, codeword_total, "flags");
      if (count == codeword_total * BEATS && flags == codeword_total) begin
        $readmemh({folder, "/expected_undegraded.hex"}, expected_mem,
                  MAX_CODEWORDS * BEATS, MAX_CODEWORDS * BEATS + count - 1);
        $readmemh({folder, "/error_undegraded.hex"}, error_mem, MAX_CODEWORDS, MAX_CODEWORDS + flags - 1);
        variant_loaded[1] = 1'b1;
      end
    end

    note($sformatf("case %s: %0d codewords, %0d lane words, weights 0x%08h, degrade 0x%02h, %s",
                   name, codeword_total, lane_length[0], case_weights, case_degrade_mask,
                   case_correctable ? string'("correctable") : string'("not declared correctable")));
  endfunction

  function automatic logic [63:0] expected_word(int index, int beat, int variant);
    return expected_mem[(variant * MAX_CODEWORDS + index) * BEATS + beat];
  endfunction

  function automatic bit expected_error(int index, int variant);
    return error_mem[variant * MAX_CODEWORDS + index] != 0;
  endfunction

  // MARKERS
  localparam logic [15:0] MARKER = 16'hF4A3;

  int marker_lane_offset [LANES];           // value position of the lane's marker in its bus word

  // Offsets at which the pair of bus words from this one on holds the marker signs
  function automatic logic [15:0] marker_matches(int lane_number, int word);
    logic [127:0] pair;
    logic [15:0]  found = '0;
    if (word < 0 || word + 1 >= lane_length[lane_number])
      return found;
    pair = {lane_mem[lane_number * LANE_DEPTH + word + 1], lane_mem[lane_number * LANE_DEPTH + word]};
    for (int offset = 0; offset < 16; offset++) begin
      found[offset] = 1'b1;
      for (int i = 0; i < 16; i++)
        if (pair[4 * (offset + i) + 3] != MARKER[i])
          found[offset] = 1'b0;
    end
    return found;
  endfunction

  // The model's lock word follows a marker word, and every 257th word from there must hold the marker
  function automatic void locate_markers();
    for (int n = 0; n < LANES; n++) begin
      int first;
      logic [15:0] found;
      if (case_lock_word[n] < 1) begin
        fail($sformatf("case %s gives no lock word for lane %0d", case_name, n));
        continue;
      end
      first = (case_lock_word[n] - 1) % SUPERFRAME_WORDS;
      found = marker_matches(n, first);
      marker_lane_offset[n] = -1;
      for (int offset = 15; offset >= 0; offset--)
        if (found[offset])
          marker_lane_offset[n] = offset;
      for (int word = first; word + 1 < lane_length[n]; word += SUPERFRAME_WORDS) begin
        found = marker_matches(n, word);
        if (marker_lane_offset[n] < 0 || !found[marker_lane_offset[n]]) begin
          fail($sformatf("case %s: lane %0d has no marker at bus word %0d", case_name, n, word));
          marker_lane_offset[n] = -1;
          break;
        end
      end
      if (marker_lane_offset[n] >= 0)
        marker_first[n] = first;
    end
  endfunction

  // True where the lane's words from first to last hold the marker signs anywhere but at its own markers
  function automatic bit foreign_marker(int lane_number, int first, int last);
    if (marker_first[lane_number] < 0)
      return 1'b1;
    for (int word = first < 0 ? 0 : first; word <= last; word++) begin
      logic [15:0] found = marker_matches(lane_number, word);
      if (word >= marker_first[lane_number] && (word - marker_first[lane_number]) % SUPERFRAME_WORDS == 0)
        found[marker_lane_offset[lane_number]] = 1'b0;
      if (found != '0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The lane whose stream runs earliest, by the skew in its case
  function automatic int earliest_lane();
    int lane_number = 0;
    for (int n = 1; n < LANES; n++)
      if (case_skew[n] + lane_extra_skew[n] < case_skew[lane_number] + lane_extra_skew[lane_number])
        lane_number = n;
    return lane_number;
  endfunction

  // The lane whose stream runs latest, by the skew in its case
  function automatic int latest_lane();
    int lane_number = 0;
    for (int n = 1; n < LANES; n++)
      if (case_skew[n] + lane_extra_skew[n] > case_skew[lane_number] + lane_extra_skew[lane_number])
        lane_number = n;
    return lane_number;
  endfunction
