package bc_reference_pkg;

  localparam logic [2:0] FMT_BC1 = 3'd1;
  localparam logic [2:0] FMT_BC2 = 3'd2;
  localparam logic [2:0] FMT_BC3 = 3'd3;
  localparam logic [2:0] FMT_BC4 = 3'd4;
  localparam logic [2:0] FMT_BC5 = 3'd5;

  function automatic bit format_legal(logic [2:0] fmt);
    return fmt >= FMT_BC1 && fmt <= FMT_BC5;
  endfunction

  // CHANNEL WIDENING
  function automatic int widen5(logic [4:0] value);
    return int'({value, value[4:2]});
  endfunction

  function automatic int widen6(logic [5:0] value);
    return int'({value, value[5:4]});
  endfunction

  // COLOUR BLOCK
  // Palette entries are {alpha, blue, green, red}. BC1 alone may use the
  // three-colour column, and BC2 and BC3 replace the alpha later.
  function automatic void colour_palette(logic [63:0] block, bit four_colour_only,
                                         output logic [31:0] palette [4]);
    logic [15:0] c0;
    logic [15:0] c1;
    int e0 [3];
    int e1 [3];
    int p2 [3];
    int p3 [3];
    bit three_colour;

    c0 = block[15:0];
    c1 = block[31:16];
    e0[0] = widen5(c0[15:11]);
    e0[1] = widen6(c0[10:5]);
    e0[2] = widen5(c0[4:0]);
    e1[0] = widen5(c1[15:11]);
    e1[1] = widen6(c1[10:5]);
    e1[2] = widen5(c1[4:0]);
    three_colour = !four_colour_only && (c0 <= c1);

    for (int ch = 0; ch < 3; ch++) begin
      if (three_colour) begin
        p2[ch] = (e0[ch] + e1[ch] + 1) / 2;
        p3[ch] = 0;
      end else begin
        p2[ch] = (2 * e0[ch] + e1[ch] + 1) / 3;
        p3[ch] = (e0[ch] + 2 * e1[ch] + 1) / 3;
      end
    end

    palette[0] = {8'hFF, 8'(e0[2]), 8'(e0[1]), 8'(e0[0])};
    palette[1] = {8'hFF, 8'(e1[2]), 8'(e1[1]), 8'(e1[0])};
    palette[2] = {8'hFF, 8'(p2[2]), 8'(p2[1]), 8'(p2[0])};
    palette[3] = {three_colour ? 8'h00 : 8'hFF, 8'(p3[2]), 8'(p3[1]), 8'(p3[0])};
  endfunction

  function automatic logic [1:0] colour_index(logic [63:0] block, int texel);
    return block[32 + 2 * texel +: 2];
  endfunction

  // ALPHA BLOCK
  function automatic logic [7:0] alpha_value(logic [63:0] block, int texel);
    int a0;
    int a1;
    int index;

    a0 = int'(block[7:0]);
    a1 = int'(block[15:8]);
    index = int'(block[16 + 3 * texel +: 3]);
    if (index == 0)
      return 8'(a0);
    if (index == 1)
      return 8'(a1);
    if (a0 > a1)
      return 8'(((8 - index) * a0 + (index - 1) * a1 + 3) / 7);
    if (index == 6)
      return 8'd0;
    if (index == 7)
      return 8'd255;
    return 8'(((6 - index) * a0 + (index - 1) * a1 + 2) / 5);
  endfunction

  // BLOCK
  // Texel t sits at bits 32t+31:32t of the result, so beat 0 is [255:0].
  function automatic logic [511:0] decode_block(logic [2:0] fmt, logic [127:0] raw);
    logic [511:0] texels;
    logic [31:0] palette [4];
    logic [31:0] texel;
    logic [7:0] alpha;

    texels = '0;
    if (!format_legal(fmt))
      return texels;

    if (fmt == FMT_BC1)
      colour_palette(raw[63:0], 1'b0, palette);
    else if (fmt == FMT_BC2 || fmt == FMT_BC3)
      colour_palette(raw[127:64], 1'b1, palette);

    for (int t = 0; t < 16; t++) begin
      case (fmt)
        FMT_BC1: texel = palette[colour_index(raw[63:0], t)];
        FMT_BC2: begin
          texel = palette[colour_index(raw[127:64], t)];
          alpha = 8'(int'(raw[4 * t +: 4]) * 17);
          texel[31:24] = alpha;
        end
        FMT_BC3: begin
          texel = palette[colour_index(raw[127:64], t)];
          texel[31:24] = alpha_value(raw[63:0], t);
        end
        FMT_BC4: texel = {8'hFF, 8'h00, 8'h00, alpha_value(raw[63:0], t)};
        default: texel = {8'hFF, 8'h00, alpha_value(raw[127:64], t), alpha_value(raw[63:0], t)};
      endcase
      texels[32 * t +: 32] = texel;
    end
    return texels;
  endfunction

endpackage
