// Linear model of a CCLM block from its selected neighbours: the averages of the two smallest and
// the two largest downsampled luma values (with their chroma), then slope a and shift k with the
// 16-entry divisor table, and the offset b as a base less a product shifted by k. Seven pipeline
// stages. The neighbours must hold for the first two, which compare them and pick the four that
// are averaged.
module ipred_cclm_param (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               start,
  input  logic               present,
  input  logic [3:0][9:0]    luma,
  input  logic [3:0][9:0]    chroma,
  output logic               done,
  output logic signed [4:0]  a,
  output logic [3:0]         k,
  output logic [9:0]         base,
  output logic signed [15:0] offset_product
);

  logic [6:0] valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[5:0], start};
  end

  assign done = valid[6];

  // Stage 1: the pairs (0, 2) and (1, 3), each of 0 and 2 against each of 1 and 3 both ways, and
  // from them the sorting network of the smaller and larger pairs. The four picks leave as one-hot
  // selects, one copy for the luma and one for the chroma multiplexers.
  logic [1:0] min_first;
  logic [1:0] min_second;
  logic [1:0] max_first;
  logic [1:0] max_second;
  logic       present2;

  always_comb begin
    logic       pair_low;
    logic       pair_high;
    logic [3:0] above;
    logic [3:0] below;
    logic [1:0] low0;
    logic [1:0] low1;
    logic [1:0] high0;
    logic [1:0] high1;
    logic       inner;
    logic [1:0] lo0;
    logic [1:0] lo1;
    logic [1:0] hi0;
    logic [1:0] hi1;
    pair_low = luma[0] > luma[2];
    pair_high = luma[1] > luma[3];
    for (int even = 0; even < 2; even++) begin
      for (int odd = 0; odd < 2; odd++) begin
        above[2 * even + odd] = luma[2 * even] > luma[2 * odd + 1];
        below[2 * even + odd] = luma[2 * even] < luma[2 * odd + 1];
      end
    end
    low0 = pair_low ? 2'd2 : 2'd0;
    low1 = pair_low ? 2'd0 : 2'd2;
    high0 = pair_high ? 2'd3 : 2'd1;
    high1 = pair_high ? 2'd1 : 2'd3;
    if (above[{low0[1], high1[1]}]) begin
      {lo0, lo1, hi0, hi1} = {high0, high1, low0, low1};
      inner = below[{low0[1], high1[1]}];
    end else begin
      {lo0, lo1, hi0, hi1} = {low0, low1, high0, high1};
      inner = above[{low1[1], high0[1]}];
    end
    min_first = lo0;
    min_second = inner ? hi0 : lo1;
    max_first = inner ? lo1 : hi0;
    max_second = hi1;
  end

  logic [1:0][3:0] min_first_select;
  logic [1:0][3:0] min_second_select;
  logic [1:0][3:0] max_first_select;
  logic [1:0][3:0] max_second_select;

  always_ff @(posedge clk) begin
    present2 <= present;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      min_first_select[copy] <= 4'b0001 << min_first;
      min_second_select[copy] <= 4'b0001 << min_second;
      max_first_select[copy] <= 4'b0001 << max_first;
      max_second_select[copy] <= 4'b0001 << max_second;
    end
  end

  // Stage 2: the averages. The smaller averages are read again in stage 7, so they are held rather
  // than piped, which relies on models with neighbours starting at least six cycles apart.
  logic [9:0] min_y;
  logic [9:0] min_c;
  logic [9:0] max_y;
  logic [9:0] max_c;
  logic       present3;
  logic       low_clk;

  function automatic logic [9:0] pick(logic [3:0][9:0] values, logic [3:0] select);
    pick = '0;
    for (int index = 0; index < 4; index++)
      pick = pick | ({10{select[index]}} & values[index]);
  endfunction

  function automatic logic [9:0] average(logic [9:0] first, logic [9:0] second);
    return 10'((11'(first) + 11'(second) + 11'd1) >> 1);
  endfunction

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (valid[0] && present2),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    min_y <= average(pick(luma, min_first_select[0]), pick(luma, min_second_select[0]));
    min_c <= average(pick(chroma, min_first_select[1]), pick(chroma, min_second_select[1]));
  end

  always_ff @(posedge clk) begin
    present3 <= present2;
    max_y <= average(pick(luma, max_first_select[0]), pick(luma, max_second_select[0]));
    max_c <= average(pick(chroma, max_first_select[1]), pick(chroma, max_second_select[1]));
  end

  // at least six cycles between models with neighbours
  logic [4:0] recent;

  always_ff @(posedge clk) begin
    if (rst)
      recent <= '0;
    else
      recent <= {recent[3:0], start && present};
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(start && present && recent != '0)) else $error("ipred_cclm_param: models too close together");
  end

  // stage 3: ranges
  logic [9:0]          range;
  logic signed [10:0]  chroma_range;
  logic [9:0]          magnitude;
  logic                present4;

  always_ff @(posedge clk) begin
    present4 <= present3;
    range <= max_y - min_y;
    chroma_range <= $signed({1'b0, max_c}) - $signed({1'b0, min_c});
    magnitude <= max_c >= min_c ? max_c - min_c : min_c - max_c;
  end

  // stage 4: normalised luma range, bits of the chroma range
  logic               flat;
  logic [3:0]         luma_shift;
  logic [3:0]         significand;
  logic [3:0]         chroma_shift;
  logic signed [10:0] chroma_range5;
  logic               present5;

  always_ff @(posedge clk) begin
    logic [3:0] top_bit;
    logic [3:0] scaled;
    logic [3:0] magnitude_bits;
    top_bit = '0;
    magnitude_bits = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (range[bit_index])
        top_bit = 4'(bit_index);
      if (magnitude[bit_index])
        magnitude_bits = 4'(bit_index + 1);
    end
    scaled = 4'({range, 4'b0000} >> top_bit);
    present5 <= present4;
    flat <= range == '0;
    significand <= scaled;
    luma_shift <= top_bit + 4'(scaled != 4'd0);
    chroma_shift <= magnitude_bits;
    chroma_range5 <= chroma_range;
  end

  // stage 5: chroma range times the divisor significand (DivSigTable | 8)
  logic signed [15:0] product;
  logic signed [5:0]  exponent;
  logic [3:0]         halving_shift;
  logic               flat6;
  logic               present6;

  always_ff @(posedge clk) begin
    // The divisor is held signed at full width, as Verilator 5.046 drops the zero of a local
    // widened by {1'b0, ...} inside the product when it inlines the block.
    logic signed [4:0] divisor;
    case (significand)
      4'd0:  divisor = 5'sd8;
      4'd1:  divisor = 5'sd15;
      4'd2:  divisor = 5'sd14;
      4'd3:  divisor = 5'sd13;
      4'd4:  divisor = 5'sd13;
      4'd5:  divisor = 5'sd12;
      4'd6:  divisor = 5'sd12;
      4'd7:  divisor = 5'sd11;
      4'd8:  divisor = 5'sd11;
      4'd9:  divisor = 5'sd10;
      4'd10: divisor = 5'sd10;
      4'd11: divisor = 5'sd9;
      4'd12: divisor = 5'sd9;
      4'd13: divisor = 5'sd9;
      4'd14: divisor = 5'sd9;
      default: divisor = 5'sd8;
    endcase
    present6 <= present5;
    // the divisor is 8 to 15, so its top bit needs no row of its own
    product <= (16'(chroma_range5) <<< 3) + (divisor[2] ? 16'(chroma_range5) <<< 2 : 16'sd0)
               + (divisor[1] ? 16'(chroma_range5) <<< 1 : 16'sd0) + (divisor[0] ? 16'(chroma_range5) : 16'sd0);
    exponent <= 6'sd3 + $signed({2'b00, luma_shift}) - $signed({2'b00, chroma_shift});
    halving_shift <= chroma_shift - 4'd1;
    flat6 <= flat;
  end

  // Stage 6: slope and shift; a shift below one saturates the slope. The rounded quotient
  // (product + 2^(s-1)) >> s is taken as (t + 1) >> 1 with t = product >> (s - 1), so only its low
  // bits and its sign need an adder. A zero chroma range has s = 0 and a zero product, which
  // any shift keeps.
  logic signed [4:0] slope;
  logic [3:0]        shift;
  logic              flat7;
  logic              present7;

  always_ff @(posedge clk) begin
    logic signed [15:0] halved;
    logic [5:0]         low;
    halved = product >>> halving_shift;
    low = 6'(halved) + 6'd1;
    present7 <= present6;
    if (exponent < 6'sd1) begin
      shift <= 4'd1;
      if (!halved[15] && halved != 16'sd0)
        slope <= 5'sd15;
      else if (halved[15] && halved != -16'sd1)
        slope <= -5'sd15;
      else
        slope <= 5'sd0;
    end else begin
      shift <= 4'(exponent);
      slope <= 5'(low >> 1);
    end
    flat7 <= flat6;
  end

  // Stage 7: slope times the smaller luma average, and the model out. No neighbours gives the
  // mid value and a flat luma range the chroma average as the offset, with a zero slope and
  // product. The job subtracts the shifted product from the base once it takes the model.
  always_ff @(posedge clk) begin
    if (!present7) begin
      a <= '0;
      k <= '0;
      base <= 10'd512;
      offset_product <= '0;
    end else if (flat7) begin
      a <= '0;
      k <= '0;
      base <= min_c;
      offset_product <= '0;
    end else begin
      a <= slope;
      k <= shift;
      base <= min_c;
      offset_product <= slope * $signed({1'b0, min_y});
    end
  end

endmodule
