// Types and hash functions shared by the reference model.
package sjf_model_pkg;

  import sjf_pkg::*;

  // ROW IN FLIGHT
  typedef struct packed {
    logic [3:0][7:0]  slot;
    logic [3:0]       key_valid;
    logic [3:0][31:0] key;
    logic [31:0]      row_id;
    logic [8:0]       seq;
    logic             last;
    logic             build;
  } row_t;

  // ROW AFTER THE LAST SLICE
  typedef struct packed {
    logic [3:0][7:0]  slot;
    logic [31:0]      row_id;
    logic [8:0]       seq;
    logic             last;
    logic             build;
  } out_row_t;

  // INPUT BEAT
  typedef struct packed {
    logic [319:0] data;
    logic [39:0]  keep;
    logic         user;
    logic         last;
  } beat_t;

  // OUTPUT BEAT
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } out_beat_t;

  // HASH
  function automatic logic [31:0] rotl(input logic [31:0] x, input int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  function automatic logic [31:0] hash_round1(input logic [31:0] x, input logic [31:0] seed);
    logic [31:0] a;
    logic [31:0] b;
    a = x ^ seed;
    b = a ^ (~rotl(a, 5) & rotl(a, 13));
    return b ^ rotl(b, 7) ^ rotl(b, 19);
  endfunction

  function automatic logic [31:0] hash_round2(input logic [31:0] c);
    logic [31:0] d;
    d = c ^ (~rotl(c, 11) & rotl(c, 23));
    return d ^ rotl(d, 3) ^ rotl(d, 17);
  endfunction

  function automatic logic [31:0] hash(input logic [31:0] key, input logic [31:0] seed);
    return hash_round2(hash_round1(key, seed));
  endfunction

  // HASH FIELDS
  function automatic logic [2:0] bloom_bank(input logic [31:0] h1);
    return h1[2:0];
  endfunction

  function automatic logic [5:0] bloom_row(input logic [31:0] h1);
    return h1[8:3];
  endfunction

  function automatic logic [4:0] bloom_bitpos(input logic [31:0] h1, input logic [31:0] h2, input int word);
    if (word < 4)
      return h1[9 + 5 * word +: 5];
    return h2[5 * (word - 4) +: 5];
  endfunction

  function automatic logic [255:0] bloom_mask(input logic [31:0] h1, input logic [31:0] h2);
    logic [255:0] mask;
    mask = '0;
    for (int word = 0; word < 8; word++)
      mask[32 * word + int'(bloom_bitpos(h1, h2, word))] = 1'b1;
    return mask;
  endfunction

  function automatic logic [5:0] keyset_bucket(input logic [31:0] h3);
    return h3[5:0];
  endfunction

  function automatic logic [7:0] keyset_base(input logic [31:0] h3);
    return h3[13:6];
  endfunction

  // ROW CONVERSIONS
  function automatic out_row_t to_out_row(input row_t row);
    out_row_t result;
    result.slot   = row.slot;
    result.row_id = row.row_id;
    result.seq    = row.seq;
    result.last   = row.last;
    result.build  = row.build;
    return result;
  endfunction

  function automatic logic [TAG_W-1:0] drop_tag_of(input row_t row);
    return {row.last, row.seq};
  endfunction

endpackage
