// input functions of the side-by-side harness (tests/side_by_side/units.toml)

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
