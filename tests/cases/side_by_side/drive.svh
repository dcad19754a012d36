// input functions of the side-by-side harness (tests/cases/side_by_side/units.toml)

// token count of a layer: mostly short layers, so that layers end often, and now and then any
// value of the port
function automatic logic [8:0] layer_tokens();
  case ($urandom_range(3))
    0, 1: return 9'($urandom_range(8, 1));
    2: return 9'($urandom_range(256, 1));
    default: return 9'($urandom);
  endcase
endfunction

// a key beat of 16 INT8 elements, with -128, 127, -1 and 0 often, and now and then a beat of
// -128 alone, the largest sum of squares
function automatic logic [127:0] key_beat();
  logic [127:0] beat;
  if ($urandom_range(63) == 0) begin
    return {16{8'h80}};
  end
  for (int i = 0; i < 16; i++) begin
    case ($urandom_range(7))
      0: beat[8*i +: 8] = 8'h80;
      1: beat[8*i +: 8] = 8'h7f;
      2: beat[8*i +: 8] = 8'hff;
      3: beat[8*i +: 8] = 8'h00;
      default: beat[8*i +: 8] = 8'($urandom);
    endcase
  end
  return beat;
endfunction

// merge count of a layer (pairs, r, list or eligible count): mostly a few, now and then 0 or up
// to the largest r of 64, and rarely any value of the port
function automatic logic [6:0] merge_total();
  case ($urandom_range(31))
    0: return 7'($urandom);
    1, 2, 3, 4: return 7'd0;
    5, 6, 7, 8, 9, 10, 11: return 7'($urandom_range(64, 9));
    default: return 7'($urandom_range(8, 1));
  endcase
endfunction

// beats of a token: mostly 1 to 4, so that pairs end often, now and then up to the largest of 24,
// and rarely any value of the port. At 0 the re-read limit of the merge request is 0, so the
// layer hangs until the next reset.
function automatic logic [4:0] token_beats();
  case ($urandom_range(31))
    0: return 5'($urandom);
    1, 2, 3, 4, 5, 6, 7: return 5'($urandom_range(24, 5));
    default: return 5'($urandom_range(4, 1));
  endcase
endfunction

// merge list of A indices, mostly from the first 32 tokens
function automatic logic [63:0][6:0] merge_list();
  logic [63:0][6:0] list;
  for (int i = 0; i < 64; i++) begin
    list[i] = ($urandom_range(7) == 0) ? 7'($urandom) : 7'($urandom_range(31));
  end
  return list;
endfunction

// B index from the edge memory: mostly one of four tokens, so that several A tokens merge into
// one B token and its beats are read again
function automatic logic [6:0] b_index();
  return ($urandom_range(3) == 0) ? 7'($urandom) : 7'($urandom_range(3));
endfunction

// edge memory word: weight codes above, B index or record token below
function automatic logic [31:0] edge_word();
  return {24'($urandom), 1'($urandom), b_index()};
endfunction

// activation beat of 16 BF16 elements, with zeros, infinities, NaN and subnormals now and then
function automatic logic [255:0] activation_beat();
  logic [255:0] beat;
  for (int i = 0; i < 16; i++) begin
    case ($urandom_range(15))
      0: beat[16*i +: 16] = {1'($urandom), 15'h0000};
      1: beat[16*i +: 16] = {1'($urandom), 15'h7f80};
      2: beat[16*i +: 16] = 16'h7fc1;
      3: beat[16*i +: 16] = {1'($urandom), 8'h00, 7'($urandom)};
      default: beat[16*i +: 16] = 16'($urandom);
    endcase
  end
  return beat;
endfunction

// token count of a merge layer: mostly up to 48, now and then up to the largest N of 256
function automatic logic [8:0] merge_tokens();
  return ($urandom_range(3) == 0) ? 9'($urandom_range(256, 2)) : 9'($urandom_range(48, 2));
endfunction

// merge count against a layer of the given tokens: at most N/2, so that the gather list of the
// layer can end, except rarely
function automatic logic [6:0] merge_count(logic [8:0] tokens);
  logic [6:0] count;
  count = merge_total();
  if ($urandom_range(255) != 0 && 9'(count) > tokens / 2) begin
    count = 7'(tokens / 2);
  end
  return count;
endfunction

// edge score of the selector: mostly any value, often one of a few near zero, so that scores tie,
// and now and then the most negative or most positive score
function automatic logic [15:0] selector_score();
  case ($urandom_range(15))
    0: return 16'h8000;
    1: return 16'h7fff;
    2, 3, 4, 5: return 16'($urandom_range(4) - 2);
    default: return 16'($urandom);
  endcase
endfunction

// merge threshold: mostly in the upper half of the score range, where the row maxima of random
// keys and norm words lie, so that edges fall on both sides, and now and then near zero, the
// lowest or the highest value
function automatic logic [15:0] score_threshold();
  case ($urandom_range(7))
    0: return 16'h8000;
    1: return 16'h7fff;
    2: return 16'($urandom_range(4096) - 2048);
    default: return 16'($urandom_range(32767, 8192));
  endcase
endfunction

// read data of up to eight key banks: a bank that was read returns a new beat, as key_beat()
// draws it, and the others hold their last beat like the macro
function automatic logic [1023:0] bank_read(logic [7:0] read, logic [1023:0] held);
  logic [1023:0] beats;
  for (int i = 0; i < 8; i++) begin
    beats[128*i +: 128] = read[i] ? key_beat() : held[128*i +: 128];
  end
  return beats;
endfunction

// chip enables of the bank pairs from those of the 16 B banks, both banks of a pair together
function automatic logic [7:0] bank_pairs(logic [15:0] banks);
  logic [7:0] pairs;
  for (int p = 0; p < 8; p++) begin
    pairs[p] = banks[2 * p] | banks[2 * p + 1];
  end
  return pairs;
endfunction
