// Half of the BC1 to BC5 block decoder: the texels of one pin channel, 4H to 4H+3 and 4H+8 to 4H+11.
module bc_decode_half #(
  parameter int HALF = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [2:0]   in_fmt,
  input  logic [127:0] in_block,
  output logic         out_valid,
  output logic [255:0] out_texels
);

  localparam int NEAR_TEXEL = 4 * HALF;     // first texel of the data macro HALF
  localparam int FAR_TEXEL = 4 * HALF + 8;  // first texel of the data macro HALF + 2

  localparam logic [2:0] FMT_BC1 = 3'd1;
  localparam logic [2:0] FMT_BC2 = 3'd2;
  localparam logic [2:0] FMT_BC3 = 3'd3;
  localparam logic [2:0] FMT_BC4 = 3'd4;
  localparam logic [2:0] FMT_BC5 = 3'd5;

  // WEIGHTED MEANS

  // A palette entry (weight0 * end0 + weight1 * end1 + bias) // divisor is
  // built as one sum of products scaled by the reciprocal rounded up, so that
  // it needs a single carry chain. The weights add up to the divisor, which
  // bounds the numerators at 766, 1277 and 1788, and each scale is exact up to
  // there for every pair of 8-bit endpoints.

  localparam int THIRD_SCALE = 683;     // 2^11 / 3 rounded up
  localparam int FIFTH_SCALE = 1639;    // 2^13 / 5 rounded up
  localparam int SEVENTH_SCALE = 2341;  // 2^14 / 7 rounded up

  function automatic logic [7:0] third(input logic [7:0] end0, input logic [7:0] end1,
                                       input int weight0, input int weight1);
    logic [18:0] sum;
    sum = 19'(end0) * 19'(weight0 * THIRD_SCALE) + 19'(end1) * 19'(weight1 * THIRD_SCALE) + 19'(THIRD_SCALE);
    return sum[18:11];
  endfunction

  function automatic logic [7:0] fifth(input logic [7:0] end0, input logic [7:0] end1,
                                       input int weight0, input int weight1);
    logic [20:0] sum;
    sum = 21'(end0) * 21'(weight0 * FIFTH_SCALE) + 21'(end1) * 21'(weight1 * FIFTH_SCALE) + 21'(2 * FIFTH_SCALE);
    return sum[20:13];
  endfunction

  function automatic logic [7:0] seventh(input logic [7:0] end0, input logic [7:0] end1,
                                         input int weight0, input int weight1);
    logic [21:0] sum;
    sum = 22'(end0) * 22'(weight0 * SEVENTH_SCALE) + 22'(end1) * 22'(weight1 * SEVENTH_SCALE) + 22'(3 * SEVENTH_SCALE);
    return sum[21:14];
  endfunction

  // RGB565 to {blue, green, red}
  function automatic logic [23:0] widen_565(input logic [15:0] colour);
    logic [4:0] red;
    logic [5:0] green;
    logic [4:0] blue;
    red = colour[15:11];
    green = colour[10:5];
    blue = colour[4:0];
    return {blue, blue[4:2], green, green[5:4], red, red[4:2]};
  endfunction

  // COLOUR PALETTE

  logic             low_word;
  logic [63:0]      colour_word;
  logic [15:0]      colour0;
  logic [15:0]      colour1;
  logic             four_colour;
  logic [3:0][23:0] colour_palette;

  // Select the colour word by fmt[1] alone, to keep a decoder off the slowest path.
  // It is right for BC1 to BC3, and no other format reads the colour palette.
  assign low_word = !in_fmt[1];
  assign colour_word = low_word ? in_block[63:0] : in_block[127:64];
  assign colour0 = colour_word[15:0];
  assign colour1 = colour_word[31:16];
  assign four_colour = !low_word || colour0 > colour1;

  always_comb begin
    logic [7:0] end0;
    logic [7:0] end1;
    colour_palette[0] = widen_565(colour0);
    colour_palette[1] = widen_565(colour1);
    for (int channel = 0; channel < 3; channel++) begin
      end0 = colour_palette[0][8*channel +: 8];
      end1 = colour_palette[1][8*channel +: 8];
      if (four_colour) begin
        colour_palette[2][8*channel +: 8] = third(end0, end1, 2, 1);
        colour_palette[3][8*channel +: 8] = third(end0, end1, 1, 2);
      end else begin
        colour_palette[2][8*channel +: 8] = 8'(({1'b0, end0} + {1'b0, end1} + 9'd1) >> 1);
        colour_palette[3][8*channel +: 8] = 8'd0;
      end
    end
  end

  // ALPHA PALETTES

  // Unit 0 takes bits 63:0 (BC3 and BC4 alpha, BC5 red), unit 1 bits 127:64 (BC5 green)
  logic [1:0][7:0][7:0] alpha_palette;

  always_comb begin
    logic [7:0] end0;
    logic [7:0] end1;
    for (int unit = 0; unit < 2; unit++) begin
      end0 = in_block[64*unit +: 8];
      end1 = in_block[64*unit + 8 +: 8];
      alpha_palette[unit][0] = end0;
      alpha_palette[unit][1] = end1;
      for (int i = 2; i < 8; i++) begin
        if (end0 > end1)
          alpha_palette[unit][i] = seventh(end0, end1, 8 - i, i - 1);
        else if (i < 6)
          alpha_palette[unit][i] = fifth(end0, end1, 6 - i, i - 1);
        else if (i == 6)
          alpha_palette[unit][i] = 8'd0;
        else
          alpha_palette[unit][i] = 8'd255;
      end
    end
  end

  // PALETTE REGISTER

  logic                 palette_clk;
  logic                 palette_valid;
  logic [2:0]           fmt_q;
  logic                 transparent_q;      // BC1 three-colour block, index 3 is transparent black
  logic [3:0][23:0]     colour_palette_q;
  logic [15:0]          colour_index_q;
  logic [1:0][7:0][7:0] alpha_palette_q;
  logic [1:0][23:0]     alpha_index_q;
  logic [31:0]          explicit_alpha_q;   // BC2, four bits a texel

  clock_gate u_palette_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (palette_clk)
  );

  always_ff @(posedge palette_clk) begin
    fmt_q <= in_fmt;
    transparent_q <= !four_colour;
    colour_palette_q <= colour_palette;
    colour_index_q <= {colour_word[32 + 2*FAR_TEXEL +: 8], colour_word[32 + 2*NEAR_TEXEL +: 8]};
    alpha_palette_q <= alpha_palette;
    alpha_index_q[0] <= {in_block[16 + 3*FAR_TEXEL +: 12], in_block[16 + 3*NEAR_TEXEL +: 12]};
    alpha_index_q[1] <= {in_block[80 + 3*FAR_TEXEL +: 12], in_block[80 + 3*NEAR_TEXEL +: 12]};
    explicit_alpha_q <= {in_block[4*FAR_TEXEL +: 16], in_block[4*NEAR_TEXEL +: 16]};
  end

  // TEXEL SELECT

  logic [255:0] texels;

  always_comb begin
    logic [1:0]  colour_index;
    logic [23:0] colour;
    logic [7:0]  colour_alpha;
    logic [7:0]  value0;
    logic [7:0]  value1;
    logic [3:0]  explicit_alpha;
    for (int texel = 0; texel < 8; texel++) begin
      colour_index = colour_index_q[2*texel +: 2];
      colour = colour_palette_q[colour_index];
      colour_alpha = (transparent_q && colour_index == 2'd3) ? 8'h00 : 8'hFF;
      value0 = alpha_palette_q[0][alpha_index_q[0][3*texel +: 3]];
      value1 = alpha_palette_q[1][alpha_index_q[1][3*texel +: 3]];
      explicit_alpha = explicit_alpha_q[4*texel +: 4];
      case (fmt_q)
        FMT_BC1: texels[32*texel +: 32] = {colour_alpha, colour};
        FMT_BC2: texels[32*texel +: 32] = {explicit_alpha, explicit_alpha, colour};
        FMT_BC3: texels[32*texel +: 32] = {value0, colour};
        FMT_BC4: texels[32*texel +: 32] = {8'hFF, 16'h0000, value0};
        FMT_BC5: texels[32*texel +: 32] = {8'hFF, 8'h00, value1, value0};
        default: texels[32*texel +: 32] = 32'h0000_0000;
      endcase
    end
  end

  // OUTPUT REGISTER

  logic texel_clk;

  clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (palette_valid),
    .test_enable (scan_en),
    .gated_clk   (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    out_texels <= texels;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      palette_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      palette_valid <= in_valid;
      out_valid <= palette_valid;
    end
  end

endmodule
