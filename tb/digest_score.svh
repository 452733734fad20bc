// -----------------------------------------------------------------------------
// digest_score.svh : reference digest of a file, byte by byte
// -----------------------------------------------------------------------------
`ifndef DIGEST_SCORE_SVH
`define DIGEST_SCORE_SVH

package digest_score;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam logic [23:0] MULTIPLIER     = 24'h9E3779;
  localparam logic [23:0] KEY_A          = 24'h2545F4;
  localparam logic [23:0] KEY_B          = 24'h6A09E6;
  localparam int          BUCKETS        = 64;
  localparam int          MAX_HALVINGS   = 15;
  localparam int          BUFFER_CREDITS = 128;

  typedef logic [191:0] record_t;
  typedef logic [7:0]   bytes_t [$];

  function automatic int bucket_of(logic [23:0] triplet, logic [23:0] key);
    logic [47:0] product;

    product = {24'd0, triplet ^ key} * {24'd0, MULTIPLIER};
    return int'(product[23:18]);
  endfunction

  // ===========================================================================
  // Running digest of one file
  // ===========================================================================
  class DigestFile;
    int unsigned  length;
    logic [7:0]   sum_a;
    logic [7:0]   sum_b;
    logic [7:0]   previous [3];
    logic [7:0]   count [BUCKETS];
    int unsigned  halvings;
    int unsigned  halving_bytes [$];
    bit           error;

    function new();
      clear();
    endfunction

    function void clear();
      length   = 0;
      sum_a    = 0;
      sum_b    = 0;
      halvings = 0;
      error    = 0;
      halving_bytes.delete();
      foreach (previous[i]) previous[i] = 0;
      foreach (count[j]) count[j] = 0;
    endfunction

    // previous[0] is x[i-1], previous[2] is x[i-3]
    function void add_byte(logic [7:0] value);
      int index_a;
      int index_b;
      int increment_a;
      int increment_b;

      if (length >= 3) begin
        index_a = bucket_of({previous[1], previous[0], value}, KEY_A);
        index_b = bucket_of({previous[2], previous[1], value}, KEY_B);
        increment_a = (index_a == index_b) ? 2 : 1;
        increment_b = increment_a;
        if (int'(count[index_a]) + increment_a > 255 || int'(count[index_b]) + increment_b > 255) begin
          foreach (count[j]) count[j] = count[j] >> 1;
          halvings++;
          halving_bytes.push_back(length);
        end
        count[index_a] = count[index_a] + 8'd1;
        count[index_b] = count[index_b] + 8'd1;
      end

      sum_a    = sum_a + value;
      sum_b    = sum_b + sum_a;
      length   = length + 1;
      previous[2] = previous[1];
      previous[1] = previous[0];
      previous[0] = value;
    endfunction

    function void add_beat(logic [127:0] data, int bytes);
      for (int i = 0; i < bytes; i++) begin
        add_byte(data[8*i +: 8]);
      end
    endfunction

    function record_t record(logic [10:0] context_id);
      logic [7:0]  sorted [BUCKETS];
      logic [7:0]  held;
      logic [7:0]  q1;
      logic [7:0]  q2;
      logic [7:0]  q3;
      logic [1:0]  code;
      logic [3:0]  halving_field;
      logic [63:0] header;
      logic [127:0] codes;
      int          k;

      // Insertion sort, ascending
      foreach (count[j]) sorted[j] = count[j];
      for (int i = 1; i < BUCKETS; i++) begin
        held = sorted[i];
        k = i - 1;
        while (k >= 0 && sorted[k] > held) begin
          sorted[k + 1] = sorted[k];
          k--;
        end
        sorted[k + 1] = held;
      end
      q1 = sorted[15];
      q2 = sorted[31];
      q3 = sorted[47];

      for (int j = 0; j < BUCKETS; j++) begin
        if (count[j] <= q1) code = 2'd0;
        else if (count[j] <= q2) code = 2'd1;
        else if (count[j] <= q3) code = 2'd2;
        else code = 2'd3;
        codes[2*j +: 2] = code;
      end

      halving_field = (halvings > MAX_HALVINGS) ? 4'(MAX_HALVINGS) : 4'(halvings);
      header = {sum_b, sum_a, length, halving_field, error, context_id};
      return {codes[127:64], codes[63:0], header};
    endfunction
  endclass

  // ===========================================================================
  // Bytes aimed at one bucket
  // ===========================================================================
  // Each byte is picked so that its first triplet, failing that its second,
  // falls in the bucket. The bucket then gains about one count a byte and
  // alone decides every halving, at a byte that the bench can predict.
  function automatic bytes_t aimed_bytes(int bucket, int length, logic [23:0] start);
    bytes_t     payload;
    logic [7:0] pick;
    bit         found;
    int         last;

    payload = '{start[7:0], start[15:8], start[23:16]};
    while (payload.size() < length) begin
      last  = payload.size() - 1;
      pick  = payload[last] + 8'd1;
      found = 0;
      for (int value = 0; value < 256 && !found; value++) begin
        if (bucket_of({payload[last - 1], payload[last], 8'(value)}, KEY_A) == bucket) begin
          pick  = 8'(value);
          found = 1;
        end
      end
      for (int value = 0; value < 256 && !found; value++) begin
        if (bucket_of({payload[last - 2], payload[last - 1], 8'(value)}, KEY_B) == bucket) begin
          pick  = 8'(value);
          found = 1;
        end
      end
      payload.push_back(pick);
    end
    return payload;
  endfunction

  // ===========================================================================
  // Record text
  // ===========================================================================
  function automatic string describe(record_t value);
    return $sformatf("ctx %03h err %0d halv %0d len %0d sum %02h/%02h codes %016h %016h",
                     value[10:0], value[11], value[15:12], value[47:16], value[55:48],
                     value[63:56], value[127:64], value[191:128]);
  endfunction

endpackage

`endif
