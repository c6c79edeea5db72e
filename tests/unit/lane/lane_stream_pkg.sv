// Synthetic lane streams for the lane benches.
package lane_stream_pkg;

  localparam logic [15:0] MARKER = 16'hF4A3;
  localparam int SUPERFRAME = 257;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [63:0] pack(input logic [15:0] signs, input logic [47:0] magnitudes);
    logic [63:0] word;
    for (int i = 0; i < 16; i++) begin
      word[4 * i + 3] = signs[i];
      word[4 * i +: 3] = magnitudes[3 * i +: 3];
    end
    return word;
  endfunction

  function automatic logic [15:0] signs_of(input logic [63:0] word);
    logic [15:0] signs;
    for (int i = 0; i < 16; i++) begin
      signs[i] = word[4 * i + 3];
    end
    return signs;
  endfunction

  function automatic logic [47:0] magnitudes_of(input logic [63:0] word);
    logic [47:0] magnitudes;
    for (int i = 0; i < 16; i++) begin
      magnitudes[3 * i +: 3] = word[4 * i +: 3];
    end
    return magnitudes;
  endfunction

  // Data words carry their stream index and a check in the magnitudes.
  function automatic logic [47:0] index_magnitudes(input int index);
    logic [31:0] check;
    check = mix(index ^ 32'h5a5a1234);
    return {check[15:0], index[31:0]};
  endfunction

  function automatic bit decode_index(input logic [63:0] word, output int index);
    logic [47:0] magnitudes;
    magnitudes = magnitudes_of(word);
    index = int'(magnitudes[31:0]);
    return magnitudes == index_magnitudes(index);
  endfunction

  class lane_stream;
    logic [63:0] words[];
    int phase;                     // index of the first marker word
    int skew;                      // values by which the bus lags the word grid

    function new(int count, int marker_phase, int value_skew, int seed);
      phase = marker_phase;
      skew = value_skew;
      words = new[count];
      for (int index = 0; index < count; index++) begin
        if (is_marker(index)) begin
          words[index] = pack(MARKER, {16{3'b111}});
        end else begin
          words[index] = pack(mix(index * 7919 + seed)[15:0], index_magnitudes(index));
        end
      end
      for (int index = 0; index < count; index++) begin
        int attempt = 0;
        while (!is_marker(index) && !clean(index)) begin
          attempt++;
          words[index] = pack(mix(index * 7919 + seed + attempt * 104729)[15:0], index_magnitudes(index));
        end
      end
    endfunction

    function bit is_marker(int index);
      return index >= phase && (index - phase) % SUPERFRAME == 0;
    endfunction

    // Position in the superframe, 0 for the marker word.
    function int position(int index);
      return ((index - phase) % SUPERFRAME + SUPERFRAME) % SUPERFRAME;
    endfunction

    function bit sign_at(int value);
      if (value < 0 || value >= 16 * words.size()) begin
        return 1'b0;
      end
      return words[value / 16][4 * (value % 16) + 3];
    endfunction

    function bit match_at(int value);
      for (int i = 0; i < 16; i++) begin
        if (sign_at(value + i) != MARKER[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // No window touching this data word may look like a marker, the true
    // markers aside.
    function bit clean(int index);
      for (int start = 16 * index - 15; start < 16 * index + 16; start++) begin
        if (start % 16 == 0 && is_marker(start / 16)) begin
          continue;
        end
        if (match_at(start)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Every value position at which the signs match the marker.
    function void find_markers(ref int found[$]);
      found.delete();
      for (int start = 0; start + 16 <= 16 * words.size(); start++) begin
        if (match_at(start)) begin
          found.push_back(start);
        end
      end
    endfunction

    function void corrupt_marker(int index);
      words[index][3] = !words[index][3];
    endfunction

    function void place_fake(int value);
      for (int i = 0; i < 16; i++) begin
        words[(value + i) / 16][4 * ((value + i) % 16) + 3] = MARKER[i];
      end
    endfunction

    // Bus word b holds values 16 b + skew to 16 b + skew + 15.
    function logic [63:0] bus_word(int bus_index);
      logic [127:0] pair;
      if (bus_index + 1 >= words.size()) begin
        return 64'd0;
      end
      pair = {words[bus_index + 1], words[bus_index]};
      return pair[4 * skew +: 64];
    endfunction
  endclass

endpackage
