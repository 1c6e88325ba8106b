// One sample lane of the angular unit. In P1 the lane looks up the filter or planar weights and
// the PDPC weights. P2 picks its side sample, shifts the four taps out of the main window and
// forms their products in carry-save form, P3 adds them, rounds and clips (or takes the DC
// value) while it sums the PDPC terms that do not depend on the prediction, and P4 completes
// PDPC and the clip.
module ipred_angular_lane #(
  parameter int LANE = 0
) (
  input  logic                   clk,

  // P1: pass parameters shared by the lanes
  input  logic [1:0]             p1_kind,
  input  logic [1:0]             p1_filter,
  input  logic [2:0]             p1_pdpc,
  input  logic [1:0]             p1_scale,
  input  logic [1:0]             p1_pattern,
  input  logic [2:0]             p1_log2_width,
  input  logic [2:0]             p1_log2_height,
  input  logic [4:0]             p1_fraction,
  input  logic [2:0]             p1_tap,
  input  logic [3:0]             p1_side,
  input  logic [5:0]             p1_x,
  input  logic [5:0]             p1_y,

  // P2
  output logic [9:0]             side_sample,
  input  logic [10:0][9:0]       p2_main_window,
  input  logic [10:0][9:0]       p2_side_window,
  input  logic [9:0]             bottom_left,
  input  logic [9:0]             top_right,
  input  logic [9:0]             corner,

  // P3
  input  logic [9:0]             dc_value,

  // P4
  output logic [9:0]             sample
);

  localparam logic [1:0] KIND_PLANAR = 2'd0;
  localparam logic [1:0] KIND_DC = 2'd1;
  localparam logic [1:0] FILTER_CUBIC = 2'd0;
  localparam logic [1:0] FILTER_GAUSS = 2'd1;
  localparam logic [2:0] PDPC_NONE = 3'd0;
  localparam logic [2:0] PDPC_PLANAR_DC = 3'd1;
  localparam logic [2:0] PDPC_MODE18 = 3'd2;
  localparam logic [2:0] PDPC_MODE50 = 3'd3;
  localparam logic [2:0] PDPC_VERTICAL = 3'd4;

  // cubic fC, fractions 0 to 16 as magnitudes (taps 0 and 3 are negative)
  function automatic logic [27:0] cubic(input logic [4:0] fraction);
    case (fraction)
      5'd0:  return {7'd0, 7'd64, 7'd0, 7'd0};
      5'd1:  return {7'd1, 7'd63, 7'd2, 7'd0};
      5'd2:  return {7'd2, 7'd62, 7'd4, 7'd0};
      5'd3:  return {7'd2, 7'd60, 7'd7, 7'd1};
      5'd4:  return {7'd2, 7'd58, 7'd10, 7'd2};
      5'd5:  return {7'd3, 7'd57, 7'd12, 7'd2};
      5'd6:  return {7'd4, 7'd56, 7'd14, 7'd2};
      5'd7:  return {7'd4, 7'd55, 7'd15, 7'd2};
      5'd8:  return {7'd4, 7'd54, 7'd16, 7'd2};
      5'd9:  return {7'd5, 7'd53, 7'd18, 7'd2};
      5'd10: return {7'd6, 7'd52, 7'd20, 7'd2};
      5'd11: return {7'd6, 7'd49, 7'd24, 7'd3};
      5'd12: return {7'd6, 7'd46, 7'd28, 7'd4};
      5'd13: return {7'd5, 7'd44, 7'd29, 7'd4};
      5'd14: return {7'd4, 7'd42, 7'd30, 7'd4};
      5'd15: return {7'd4, 7'd39, 7'd33, 7'd4};
      default: return {7'd4, 7'd36, 7'd36, 7'd4};
    endcase
  endfunction

  // PDPC weight 32 >> ((2 * position) >> scale) as a left shift, or none
  function automatic logic [3:0] weight(input logic [6:0] position, input logic [1:0] scale);
    logic [7:0] step;
    step = {position, 1'b0} >> scale;
    return step > 8'd5 ? 4'b1000 : {1'b0, 3'd5 - step[2:0]};
  endfunction

  // lane position in the beat: row of 8, two rows of 4, 4 rows of 2, 8 rows of 1
  function automatic logic [5:0] place(input logic [1:0] pattern, input logic [2:0] lane);
    case (pattern)
      2'd0: return {lane, 3'd0};
      2'd1: return {1'b0, lane[1:0], 1'b0, 1'b0, lane[2]};
      2'd2: return {2'b0, lane[0], 1'b0, lane[2:1]};
      default: return {3'd0, lane};
    endcase
  endfunction

  // P1: the lane's place in the beat and its side sample select. A lane whose PDPC weight is zero
  // may point past the 11 samples of the window; it then selects none, and its side sample is
  // never used.
  logic [5:0]  own_place;
  logic [4:0]  fraction;
  logic [10:0] side_select;

  always_comb begin
    own_place = place(p1_pattern, 3'(LANE));
    fraction = p1_fraction;
    for (int j = 0; j < 11; j++) begin
      side_select[j] = p1_side == 4'(j);
    end
  end

  // P1: filter or planar weights
  logic [6:0]  x;
  logic [6:0]  y;
  logic [6:0]  width;
  logic [6:0]  height;
  logic [27:0] cubic_row;
  logic [4:0]  half;
  logic [3:0][6:0] coefficient;
  logic        negate;

  always_comb begin
    x = {1'b0, p1_x} + {4'd0, own_place[5:3]};
    y = {1'b0, p1_y} + {4'd0, own_place[2:0]};
    width = 7'd1 << p1_log2_width;
    height = 7'd1 << p1_log2_height;
    cubic_row = cubic(fraction > 5'd16 ? 5'd0 - fraction : fraction);
    half = {1'b0, fraction[4:1]};
    negate = 1'b0;
    // Planar weights are scaled up to 64 a side, so the sum always takes the same shift by 7.
    if (p1_kind == KIND_PLANAR) begin
      coefficient[0] = (y + 7'd1) << (3'd6 - p1_log2_height);
      coefficient[1] = (height - 7'd1 - y) << (3'd6 - p1_log2_height);
      coefficient[2] = (width - 7'd1 - x) << (3'd6 - p1_log2_width);
      coefficient[3] = (x + 7'd1) << (3'd6 - p1_log2_width);
    end else if (p1_filter == FILTER_CUBIC) begin
      negate = 1'b1;
      if (fraction > 5'd16) begin
        coefficient = {cubic_row[27:21], cubic_row[20:14], cubic_row[13:7], cubic_row[6:0]};
      end else begin
        coefficient = {cubic_row[6:0], cubic_row[13:7], cubic_row[20:14], cubic_row[27:21]};
      end
    end else if (p1_filter == FILTER_GAUSS) begin
      coefficient[0] = 7'd16 - {2'd0, half};
      coefficient[1] = 7'd32 - {2'd0, half};
      coefficient[2] = 7'd16 + {2'd0, half};
      coefficient[3] = {2'd0, half};
    end else begin
      coefficient[0] = 7'd0;
      coefficient[1] = 7'd64 - {1'b0, fraction, 1'b0};
      coefficient[2] = {1'b0, fraction, 1'b0};
      coefficient[3] = 7'd0;
    end
  end

  // P1: PDPC weights; the first term uses x (y for mode 18 and horizontal modes), the second y
  logic [3:0] weight_x;
  logic [3:0] weight_y;
  logic [3:0] weight_first;
  logic [3:0] weight_second;

  always_comb begin
    weight_x = weight(x, p1_scale);
    weight_y = weight(y, p1_scale);
    weight_first = 4'b1000;
    weight_second = 4'b1000;
    case (p1_pdpc)
      PDPC_PLANAR_DC: begin
        weight_first = weight_x;
        weight_second = weight_y;
      end
      PDPC_MODE50, PDPC_VERTICAL: weight_first = weight_x;
      PDPC_NONE: ;
      default: weight_first = weight_y;
    endcase
  end

  // P1 to P2
  logic [1:0]       p2_kind;
  logic [2:0]       p2_pdpc;
  logic             p2_corner_first;
  logic [2:0]       p2_tap_offset;
  logic [3:0][6:0]  p2_coefficient;
  logic             p2_negate;
  logic [10:0]      p2_side_select;
  logic [3:0]       p2_weight_first;
  logic [3:0]       p2_weight_second;

  // Every lane keeps its own copy of the controls the lanes share, so none of them has to reach
  // all eight lanes in the cycle it is used.
  (* keep *)
  always_ff @(posedge clk) begin
    p2_kind <= p1_kind;
    p2_pdpc <= p1_pdpc;
    p2_corner_first <= p1_pdpc == PDPC_MODE18 || p1_pdpc == PDPC_MODE50;
    p2_negate <= negate;
  end

  always_ff @(posedge clk) begin
    p2_tap_offset <= p1_tap;
    p2_coefficient <= coefficient;
    p2_side_select <= side_select;
    p2_weight_first <= weight_first;
    p2_weight_second <= weight_second;
  end

  // P2: side sample from the registered side window
  logic [9:0] p2_side;

  always_comb begin
    p2_side = '0;
    for (int j = 0; j < 11; j++) begin
      p2_side = p2_side | (p2_side_window[j] & {10{p2_side_select[j]}});
    end
  end

  assign side_sample = p2_side;

  // one row of full adders, sum and carry
  function automatic logic [1:0][15:0] full_add(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // P2: taps, operands and products. A coefficient never exceeds 64, so a product fits 16 bits,
  // and so do both halves of its carry-save pair, which P3 adds without a carry lost.
  logic [6:0][9:0]  tap_four;
  logic [4:0][9:0]  tap_two;
  logic [3:0][9:0]  tap;
  logic [3:0][9:0]  operand;
  logic [3:0][1:0][15:0] product;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      tap_four[j] = p2_tap_offset[2] ? p2_main_window[j + 4] : p2_main_window[j];
    end
    for (int j = 0; j < 5; j++) begin
      tap_two[j] = p2_tap_offset[1] ? tap_four[j + 2] : tap_four[j];
    end
    for (int j = 0; j < 4; j++) begin
      tap[j] = p2_tap_offset[0] ? tap_two[j + 1] : tap_two[j];
    end
    operand = tap;
    if (p2_kind == KIND_PLANAR) begin
      operand[0] = bottom_left;
      operand[2] = p2_side;
      operand[3] = top_right;
    end
    for (int i = 0; i < 4; i++) begin
      logic [6:0]       weight_bits;
      logic [15:0]      multiplicand;
      logic [6:0][15:0] term;
      logic [1:0][15:0] first;
      logic [1:0][15:0] second;
      logic [1:0][15:0] third;
      logic [1:0][15:0] fourth;
      weight_bits = p2_coefficient[i];
      multiplicand = 16'(operand[i]);
      for (int k = 0; k < 7; k++) begin
        term[k] = weight_bits[k] ? multiplicand << k : 16'd0;
      end
      first = full_add(term[0], term[1], term[2]);
      second = full_add(term[3], term[4], term[5]);
      third = full_add(first[1], first[0], second[1]);
      fourth = full_add(third[1], third[0], second[0]);
      product[i] = full_add(fourth[1], fourth[0], term[6]);
    end
  end

  // P2: the side sample less the corner for modes 18 and 50
  logic signed [10:0] side_term;

  always_comb begin
    side_term = p2_corner_first ? $signed({1'b0, p2_side}) - $signed({1'b0, corner}) : $signed({1'b0, p2_side});
  end

  // P2 to P3
  logic [1:0]       p3_kind;
  logic [2:0]       p3_pdpc;
  logic [3:0][1:0][15:0] p3_product;
  logic [3:0]       p3_negate;
  logic signed [10:0] p3_side;
  logic [9:0]       p3_top;
  logic [3:0]       p3_weight_first;
  logic [3:0]       p3_weight_second;

  (* keep *)
  always_ff @(posedge clk) begin
    p3_kind <= p2_kind;
    p3_pdpc <= p2_pdpc;
  end

  // one negate copy per inverted carry-save vector
  for (genvar index = 0; index < 4; index++) begin : g_negate
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= p2_negate;
    end

    assign p3_negate[index] = copy;
  end

  always_ff @(posedge clk) begin
    p3_product <= product;
    p3_side <= side_term;
    p3_top <= tap[1];
    p3_weight_first <= p2_weight_first;
    p3_weight_second <= p2_weight_second;
  end

  // P3: total with the outer taps negative for the cubic filter, rounding shift and clip
  logic signed [19:0] total;
  logic signed [19:0] rounded;
  logic [9:0]         prediction;

  always_comb begin
    total = $signed({4'b0, p3_product[1][1]}) + $signed({4'b0, p3_product[1][0]})
          + $signed({4'b0, p3_product[2][1]}) + $signed({4'b0, p3_product[2][0]})
          + (p3_kind == KIND_PLANAR ? 20'sd64 : 20'sd32)
          + $signed({4'b0, p3_negate[0] ? ~p3_product[0][1] : p3_product[0][1]})
          + $signed({4'b0, p3_negate[1] ? ~p3_product[0][0] : p3_product[0][0]})
          + $signed({4'b0, p3_negate[2] ? ~p3_product[3][1] : p3_product[3][1]})
          + $signed({4'b0, p3_negate[3] ? ~p3_product[3][0] : p3_product[3][0]})
          + (p3_negate[0] ? -20'sd262140 : 20'sd0);
    rounded = p3_kind == KIND_PLANAR ? total >>> 7 : total >>> 6;
    if (p3_kind == KIND_DC) begin
      prediction = dc_value;
    end else if (rounded < 0) begin
      prediction = 10'd0;
    end else if (rounded > 20'sd1023) begin
      prediction = 10'd1023;
    end else begin
      prediction = rounded[9:0];
    end
  end

  // P3: the PDPC terms that do not depend on the prediction, plus the rounding offset
  logic signed [17:0] known;
  logic               subtract_first;
  logic               subtract_second;

  always_comb begin
    known = 18'sd32;
    if (!p3_weight_first[3]) begin
      known = known + (18'(p3_side) <<< p3_weight_first[2:0]);
    end
    if (!p3_weight_second[3]) begin
      known = known + ($signed({8'd0, p3_top}) <<< p3_weight_second[2:0]);
    end
    subtract_first = !p3_weight_first[3] && p3_pdpc != PDPC_MODE18 && p3_pdpc != PDPC_MODE50;
    subtract_second = !p3_weight_second[3];
  end

  // P3 to P4, the PDPC shifts decoded one-hot (all zero when the term is not subtracted)
  logic               p4_filter;
  logic [9:0]         p4_prediction;
  logic signed [17:0] p4_known;
  logic [5:0]         p4_shift_first;
  logic [5:0]         p4_shift_second;

  (* keep *)
  always_ff @(posedge clk) begin
    p4_filter <= p3_pdpc != PDPC_NONE;
  end

  always_ff @(posedge clk) begin
    p4_prediction <= prediction;
    p4_known <= known;
    p4_shift_first <= subtract_first ? 6'd1 << p3_weight_first[2:0] : 6'd0;
    p4_shift_second <= subtract_second ? 6'd1 << p3_weight_second[2:0] : 6'd0;
  end

  // P4: (64 pred - wA pred - wB pred + known) >> 6, then the clip
  logic [17:0]        first_term;
  logic [17:0]        second_term;
  logic signed [11:0] filtered;

  always_comb begin
    first_term = '0;
    second_term = '0;
    for (int k = 0; k < 6; k++) begin
      first_term = first_term | ({8'd0, p4_prediction} << k & {18{p4_shift_first[k]}});
      second_term = second_term | ({8'd0, p4_prediction} << k & {18{p4_shift_second[k]}});
    end
    filtered = 12'(($signed({2'b0, p4_prediction, 6'd0}) + p4_known - $signed(first_term) - $signed(second_term)) >>> 6);
    if (!p4_filter) begin
      sample = p4_prediction;
    end else if (filtered < 0) begin
      sample = 10'd0;
    end else if (filtered > 12'sd1023) begin
      sample = 10'd1023;
    end else begin
      sample = filtered[9:0];
    end
  end

endmodule
