// Merge of four sorted group lists and the first half's list into the P least reliable positions.
module chase_merge #(
  parameter P = 4,
  parameter [383:0] KEYS = 384'd0
) (
  input      [16*P-1:0] group_reliability,
  input      [12*P-1:0] group_index,
  input      [4*P-1:0]  previous_reliability,
  input      [6*P-1:0]  previous_key,
  input                 second,              // second half, the previous list takes part
  output reg [4*P-1:0]  lrp_reliability,
  output reg [6*P-1:0]  lrp_key
);

  // Element l*P+i is entry i of list l. List 0 is the first half's list and
  // lists 1 to 4 are the groups, so a lower list holds lower positions.
  localparam E = 5 * P;

  // ELEMENTS
  wire [4*E-1:0] value;
  wire [6*E-1:0] key;

  genvar list;
  genvar entry;
  generate
    for (entry = 0; entry < P; entry = entry + 1) begin : g_previous
      assign value[4 * entry +: 4] = previous_reliability[4 * entry +: 4];
      assign key[6 * entry +: 6] = previous_key[6 * entry +: 6];
    end
    for (list = 1; list < 5; list = list + 1) begin : g_list
      for (entry = 0; entry < P; entry = entry + 1) begin : g_entry
        localparam ELEMENT = list * P + entry;
        localparam SOURCE = (list - 1) * P + entry;
        wire [2:0] index = group_index[3 * SOURCE +: 3];
        reg  [5:0] element_key;
        integer    slot;

        always @* begin
          element_key = 6'd0;
          for (slot = 0; slot < 8; slot = slot + 1) begin
            if (index == slot[2:0]) begin
              element_key = second ? KEYS[6 * (32 + 8 * (list - 1) + slot) +: 6] : KEYS[6 * (8 * (list - 1) + slot) +: 6];
            end
          end
        end

        assign value[4 * ELEMENT +: 4] = group_reliability[4 * SOURCE +: 4];
        assign key[6 * ELEMENT +: 6] = element_key;
      end
    end
  endgenerate

  // ORDER ACROSS LISTS
  // ahead[E*a+b] is set when element a comes before element b. Entries of
  // one list are already in order.
  wire [E*E-1:0] ahead;

  genvar a;
  genvar b;
  generate
    for (a = 0; a < E; a = a + 1) begin : g_first
      for (b = 0; b < E; b = b + 1) begin : g_second
        if (a / P == b / P) begin : g_same
          assign ahead[E * a + b] = (a < b);
        end else if (a / P < b / P) begin : g_lower
          wire not_above = value[4 * a +: 4] <= value[4 * b +: 4];
          assign ahead[E * a + b] = not_above && (a >= P || second);
          assign ahead[E * b + a] = !not_above;
        end
      end
    end
  endgenerate

  // RANKS
  // The entries of another list that come before an element form a
  // thermometer code. Pairs of codes are added as saturating thermometers,
  // and the two pair sums are then tested for each rank, which is shallower
  // than a binary adder tree.
  wire [P*E-1:0] select;              // select[P*e+s]: element e takes slot s

  genvar element;
  generate
    for (element = 0; element < E; element = element + 1) begin : g_rank
      localparam LIST = element / P;
      localparam ENTRY = element % P;

      reg [4*P+3:0] preceding;            // bit (P+1)q+x: at least x entries of other list q
      reg [2*P+1:0] pair;              // saturating sums of two other lists
      reg [P:0]     total;             // bit m: at least m entries from the other lists
      reg [P-1:0]   slot_select;
      integer       other;
      integer       list_number;
      integer       count;
      integer       part;
      integer       slot;

      always @* begin
        other = 0;
        for (list_number = 0; list_number < 5; list_number = list_number + 1) begin
          if (list_number != LIST) begin
            preceding[(P + 1) * other] = 1'b1;
            for (count = 1; count <= P; count = count + 1) begin
              preceding[(P + 1) * other + count] = ahead[E * (list_number * P + count - 1) + element];
            end
            other = other + 1;
          end
        end

        for (part = 0; part < 2; part = part + 1) begin
          for (count = 0; count <= P; count = count + 1) begin
            pair[(P + 1) * part + count] = 1'b0;
            for (other = 0; other <= count; other = other + 1) begin
              pair[(P + 1) * part + count] = pair[(P + 1) * part + count]
                | (preceding[(P + 1) * 2 * part + other] & preceding[(P + 1) * (2 * part + 1) + count - other]);
            end
          end
        end

        for (count = 0; count <= P; count = count + 1) begin
          total[count] = 1'b0;
          for (other = 0; other <= count; other = other + 1) begin
            total[count] = total[count] | (pair[other] & pair[P + 1 + count - other]);
          end
        end

        for (slot = 0; slot < P; slot = slot + 1) begin
          if (slot >= ENTRY) begin
            slot_select[slot] = total[slot - ENTRY] & !total[slot - ENTRY + 1];
          end else begin
            slot_select[slot] = 1'b0;
          end
        end
      end

      assign select[P * element +: P] = (element >= P || second) ? slot_select : {P{1'b0}};
    end
  endgenerate

  // MERGED LIST
  integer slot;
  integer source;

  always @* begin
    lrp_reliability = {4 * P{1'b0}};
    lrp_key = {6 * P{1'b0}};
    for (slot = 0; slot < P; slot = slot + 1) begin
      for (source = 0; source < E; source = source + 1) begin
        lrp_reliability[4 * slot +: 4] = lrp_reliability[4 * slot +: 4] | (value[4 * source +: 4] & {4{select[P * source + slot]}});
        lrp_key[6 * slot +: 6] = lrp_key[6 * slot +: 6] | (key[6 * source +: 6] & {6{select[P * source + slot]}});
      end
    end
  end

endmodule
