// 4:2:0 downsampling of the region's luma as it is written back, in groups for the store. A
// downsampled sample is finished with the write of the bottom-right luma of its 2x2 quad, which
// comes last in decoding order; luma just outside a beat comes from the last sample written in
// each region row and the last odd-row sample of each even column, seeded from the region luma.
// Beats holding only the upper row or left column of their windows leave partial sums, and the
// frontier counts the finished quads of each quad row.
module ipred_cclm_downsample
  import ipred_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  collocated,
  input  logic                  left_pad,
  input  logic                  top_pad,
  input  logic                  region_start,
  input  logic                  region_luma_valid,
  input  region_luma_t          region_luma,
  input  logic                  writeback_valid,
  input  writeback_t            writeback,
  output logic                  busy,
  output logic                  entry_valid,
  output logic [93:0]           entry,
  output logic [15:0][4:0]      frontier,
  output logic [7:0][9:0]       beat_samples
);

  localparam logic [1:0] SHAPE_1X8 = 2'd0;
  localparam logic [1:0] SHAPE_2X4 = 2'd1;
  localparam logic [1:0] SHAPE_4X2 = 2'd2;
  localparam logic [1:0] SHAPE_8X1 = 2'd3;

  // stage 1: a luma beat, or line 0 of the region luma as a column (left) or row (above) seed
  logic             luma_beat;
  logic             seed_left;
  logic             seed_above;
  logic             s1_valid;
  logic             s1_rows;
  logic             s1_columns;
  logic             s1_last;
  logic [1:0]       s1_shape;
  logic [1:0]       s1_span;
  logic [5:0]       s1_x;
  logic [5:0]       s1_y;
  logic [7:0][9:0]  s1_samples;

  assign luma_beat = writeback_valid && writeback.cidx == 2'd0;
  assign seed_left = region_luma_valid && region_luma.side && region_luma.line == 2'd0 && !region_luma.group[3];
  assign seed_above = region_luma_valid && !region_luma.side && region_luma.line == 2'd0 && !region_luma.group[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_rows <= 1'b0;
      s1_columns <= 1'b0;
    end else begin
      s1_valid <= luma_beat;
      s1_rows <= luma_beat || seed_left;
      s1_columns <= luma_beat || seed_above;
    end
    s1_span <= 2'(writeback.log2_width >= 3'd3 ? writeback.log2_width - 3'd3 : writeback.log2_height - 3'd3);
    // Region luma and luma write-back never meet (see the assertion below), so the region luma
    // steers the stage and the late write-back valid only reaches the three valid flags.
    if (!region_luma_valid) begin
      s1_last <= writeback.last;
      s1_shape <= writeback.log2_width >= 3'd3 ? SHAPE_8X1 : writeback.log2_width[1:0];
      s1_x <= writeback.x[5:0];
      s1_y <= writeback.y[5:0];
      s1_samples <= writeback.samples;
    end else begin
      s1_shape <= seed_left ? SHAPE_1X8 : SHAPE_8X1;
      s1_x <= seed_left ? 6'd0 : {region_luma.group[2:0], 3'b000};
      s1_y <= seed_left ? {region_luma.group[2:0], 3'b000} : 6'd1;
      s1_samples <= region_luma.samples;
    end
  end

  assign beat_samples = s1_samples;

  // beat rows in an aligned block of eight, beat columns in pairs of even luma columns
  logic [2:0]  block;
  logic [2:0]  row_offset;
  logic [4:0]  column;

  assign block = s1_y[5:3];
  assign row_offset = s1_y[2:0];
  assign column = s1_x[5:1];

  // last sample written in each region row, last odd-row sample of each even region column
  logic [63:0][9:0]  last_in_row;
  logic [7:0][1:0][9:0]  even_pairs;
  logic [7:0][1:0][9:0]  odd_pairs;

  // left neighbours of the beat's rows
  logic [7:0][9:0]  row_window;
  logic [7:0][9:0]  own_first;
  logic [7:0][9:0]  left;

  always_comb begin
    row_window = '0;
    for (int index = 0; index < 8; index++)
      row_window = row_window | ({80{block == 3'(index)}} & last_in_row[8 * index +: 8]);
    for (int row = 0; row < 8; row++) begin
      case (s1_shape)
        SHAPE_8X1: own_first[row] = s1_samples[0];
        SHAPE_4X2: own_first[row] = s1_samples[4 * (row & 1)];
        SHAPE_2X4: own_first[row] = s1_samples[2 * (row & 3)];
        default:   own_first[row] = s1_samples[row];
      endcase
    end
    // an 8x1 beat starts at any row, a 4x2 beat at an even one, a 2x4 beat at a multiple of four
    left = row_window;
    for (int index = 1; index < 8; index++) begin
      if (row_offset == 3'(index)) begin
        left[0] = row_window[index];
        if (index < 7)
          left[1] = row_window[index + 1];
        if (index < 5) begin
          left[2] = row_window[index + 2];
          left[3] = row_window[index + 3];
        end
      end
    end
    if (s1_x == 6'd0 && left_pad)
      left = own_first;
  end

  // Rows above the first row at the beat's even columns. The columns are kept in pairs, even
  // and odd pairs apart, so the window's two pairs come one from each half.
  logic [3:0]       pair;
  logic [2:0]       even_index;
  logic [2:0]       odd_index;
  logic [1:0][9:0]  even_window;
  logic [1:0][9:0]  odd_window;
  logic [3:0][9:0]  column_window;
  logic [3:0][9:0]  top;

  assign pair = column[4:1];
  assign even_index = 3'((pair + 4'd1) >> 1);
  assign odd_index = pair[3:1];

  always_comb begin
    even_window = '0;
    odd_window = '0;
    for (int index = 0; index < 8; index++) begin
      even_window = even_window | ({20{even_index == 3'(index)}} & even_pairs[index]);
      odd_window = odd_window | ({20{odd_index == 3'(index)}} & odd_pairs[index]);
    end
    column_window = pair[0] ? {even_window, odd_window} : {odd_window, even_window};
    for (int lane = 0; lane < 4; lane++) begin
      if (s1_y == 6'd0 && top_pad)
        top[lane] = s1_samples[s1_shape[1] ? 2 * lane : 0];
      else if (lane == 0 && column[0])
        top[lane] = column_window[1];
      else
        top[lane] = column_window[lane];
    end
  end

  // row updates: the beat's last sample of each row, by position in the block
  logic [7:0][9:0]  row_value;
  logic [7:0]       row_write;

  always_comb begin
    row_value = s1_samples;
    row_write = '1;
    case (s1_shape)
      SHAPE_8X1: begin
        row_value = {8{s1_samples[7]}};
        row_write = 8'b0000_0001 << row_offset;
      end
      SHAPE_4X2: begin
        row_value = {4{s1_samples[7], s1_samples[3]}};
        row_write = 8'b0000_0011 << row_offset;
      end
      SHAPE_2X4: begin
        row_value = {2{s1_samples[7], s1_samples[5], s1_samples[3], s1_samples[1]}};
        row_write = 8'b0000_1111 << row_offset;
      end
      default: ;
    endcase
  end

  // column updates: the beat's last odd-row sample of each even column, by position in its pair
  logic [3:0][9:0]  column_value;
  logic [3:0]       column_write;

  always_comb begin
    column_value = {s1_samples[6], s1_samples[4], s1_samples[2], s1_samples[0]};
    column_write = '0;
    case (s1_shape)
      SHAPE_8X1: column_write = {4{s1_y[0]}};
      SHAPE_4X2: begin
        column_value = {2{s1_samples[6], s1_samples[4]}};
        column_write = 4'b0011;
      end
      SHAPE_2X4: begin
        column_value = {4{s1_samples[6]}};
        column_write = 4'b0001 << column[0];
      end
      default: begin
        column_value = {4{s1_samples[7]}};
        column_write = s1_x[0] ? 4'b0000 : 4'b0001 << column[0];
      end
    endcase
  end

  for (genvar index = 0; index < 64; index++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_rows && block == 3'(index / 8) && row_write[index % 8]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      last_in_row[index] <= row_value[index % 8];
    end
  end

  logic [1:0][9:0]  even_value;
  logic [1:0][9:0]  odd_value;
  logic [1:0]       even_write;
  logic [1:0]       odd_write;

  assign even_value = pair[0] ? column_value[3:2] : column_value[1:0];
  assign odd_value = pair[0] ? column_value[1:0] : column_value[3:2];
  assign even_write = pair[0] ? column_write[3:2] : column_write[1:0];
  assign odd_write = pair[0] ? column_write[1:0] : column_write[3:2];

  for (genvar index = 0; index < 8; index++) begin : g_pair
    for (genvar column = 0; column < 2; column++) begin : g_column
      logic even_clk;
      logic odd_clk;

      clock_gate u_even_gate (
        .clk         (clk),
        .enable      (s1_columns && even_index == 3'(index) && even_write[column]),
        .test_enable (test_enable),
        .gated_clk   (even_clk)
      );

      clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (s1_columns && odd_index == 3'(index) && odd_write[column]),
        .test_enable (test_enable),
        .gated_clk   (odd_clk)
      );

      always_ff @(posedge even_clk) begin
        even_pairs[index][column] <= even_value[column];
      end

      always_ff @(posedge odd_clk) begin
        odd_pairs[index][column] <= odd_value[column];
      end
    end
  end

  // stage 2: the window kind of each lane and the operands of up to four windows
  logic             s2_valid;
  logic             s2_last;
  logic [1:0]       s2_shape;
  logic [1:0]       s2_span;
  logic [5:0]       s2_x;
  logic [5:0]       s2_y;
  logic [7:0][9:0]  s2_samples;
  logic [7:0][9:0]  s2_left;
  logic [3:0][9:0]  s2_top;
  logic             s2_upper_only;

  // Window kinds: upper row, lower row, 4x2 rows, 2x4 columns, left column and right column of
  // a 1x8 beat, each with the six-tap or the five-tap filter. Every lane holds the kind one-hot in
  // a copy of its own, so that the operand selects are local AND-OR gates.
  localparam int KIND_UPPER = 0;
  localparam int KIND_LOWER = 1;
  localparam int KIND_ROWS = 2;
  localparam int KIND_COLUMNS = 3;
  localparam int KIND_LEFT = 4;
  localparam int KIND_RIGHT = 5;

  logic [5:0] kind;
  logic [3:0] s2_rounded;

  always_comb begin
    kind = '0;
    kind[KIND_UPPER] = s1_shape == SHAPE_8X1 && !s1_y[0];
    kind[KIND_LOWER] = s1_shape == SHAPE_8X1 && s1_y[0];
    kind[KIND_ROWS] = s1_shape == SHAPE_4X2;
    kind[KIND_COLUMNS] = s1_shape == SHAPE_2X4;
    kind[KIND_LEFT] = s1_shape == SHAPE_1X8 && !s1_x[0];
    kind[KIND_RIGHT] = s1_shape == SHAPE_1X8 && s1_x[0];
  end

  logic [3:0][1:0][5:0] s2_kind;

  for (genvar lane = 0; lane < 4; lane++) begin : g_kind
    (* keep *)
    always_ff @(posedge clk) begin
      s2_kind[lane][0] <= collocated ? '0 : kind;
      s2_kind[lane][1] <= collocated ? kind : '0;
      s2_rounded[lane] <= !(kind[KIND_UPPER] || kind[KIND_LEFT]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_last <= s1_last;
    s2_shape <= s1_shape;
    s2_span <= s1_shape == SHAPE_8X1 || s1_shape == SHAPE_1X8 ? s1_span : 2'd0;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_samples <= s1_samples;
    s2_left <= left;
    s2_top <= top;
    s2_upper_only <= (s1_shape == SHAPE_8X1 && !s1_y[0]) || (s1_shape == SHAPE_1X8 && !s1_x[0]);
  end

  // Both filters go through one adder as X + Y + 2Z + 2W + U + V, rounded unless the window is
  // a partial sum. For the six-tap filter the operands are the two rows' left, centre and right
  // samples, for the five-tap filter the upper row's left, the sample above, the upper centre
  // twice, the upper right and the lower centre. The sum is left in carry-save form.
  logic [3:0][12:0] sum;
  logic [3:0][12:0] carry;

  function automatic logic [1:0][12:0] compress(logic [12:0] first, logic [12:0] second, logic [12:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [5:0]       six;
      logic [5:0]       five;
      logic [5:0]       any;
      logic [9:0]       leading;
      logic [9:0]       operand_x;
      logic [9:0]       operand_y;
      logic [9:0]       operand_z;
      logic [9:0]       operand_w;
      logic [9:0]       operand_u;
      logic [9:0]       operand_v;
      logic [1:0][12:0] first;
      logic [1:0][12:0] second;
      logic [1:0][12:0] third;
      logic [1:0][12:0] fourth;
      logic [1:0][12:0] fifth;
      six = s2_kind[lane][0];
      five = s2_kind[lane][1];
      any = six | five;
      leading = lane == 0 ? s2_left[0] : s2_samples[2 * lane - 1];

      // left of the upper row
      operand_x = ({10{any[KIND_UPPER]}} & leading)
                  | ({10{any[KIND_ROWS]}} & (lane % 2 == 1 ? s2_samples[1] : s2_left[0]))
                  | ({10{any[KIND_COLUMNS]}} & s2_left[2 * (lane % 2)])
                  | ({10{any[KIND_LEFT]}} & s2_left[2 * lane]);

      // above (five-tap) or left of the lower row (six-tap)
      operand_y = ({10{five[KIND_UPPER] || five[KIND_ROWS]}} & s2_top[lane])
                  | ({10{five[KIND_COLUMNS]}} & (lane % 2 == 1 ? s2_samples[2] : s2_top[0]))
                  | ({10{five[KIND_LEFT]}} & (lane == 0 ? s2_top[0] : s2_samples[2 * lane - 1]))
                  | ({10{six[KIND_LOWER]}} & leading)
                  | ({10{six[KIND_ROWS]}} & (lane % 2 == 1 ? s2_samples[5] : s2_left[1]))
                  | ({10{six[KIND_COLUMNS]}} & s2_left[2 * (lane % 2) + 1])
                  | ({10{six[KIND_LEFT]}} & s2_left[2 * lane + 1]);

      // centre of the upper row
      operand_z = ({10{any[KIND_UPPER] || any[KIND_LEFT]}} & s2_samples[2 * lane])
                  | ({10{any[KIND_ROWS]}} & s2_samples[2 * (lane % 2)])
                  | ({10{any[KIND_COLUMNS]}} & s2_samples[4 * (lane % 2)]);

      // centre of the upper row again (five-tap) or of the lower row (six-tap)
      operand_w = ({10{five[KIND_UPPER] || five[KIND_LEFT]}} & s2_samples[2 * lane])
                  | ({10{five[KIND_ROWS]}} & s2_samples[2 * (lane % 2)])
                  | ({10{five[KIND_COLUMNS]}} & s2_samples[4 * (lane % 2)])
                  | ({10{six[KIND_LOWER]}} & s2_samples[2 * lane])
                  | ({10{six[KIND_ROWS]}} & s2_samples[4 + 2 * (lane % 2)])
                  | ({10{six[KIND_COLUMNS]}} & s2_samples[4 * (lane % 2) + 2])
                  | ({10{six[KIND_LEFT]}} & s2_samples[2 * lane + 1]);

      // right of the upper row
      operand_u = ({10{any[KIND_UPPER]}} & s2_samples[2 * lane + 1])
                  | ({10{any[KIND_ROWS]}} & s2_samples[2 * (lane % 2) + 1])
                  | ({10{any[KIND_COLUMNS]}} & s2_samples[4 * (lane % 2) + 1])
                  | ({10{any[KIND_RIGHT]}} & s2_samples[2 * lane]);

      // centre of the lower row (five-tap) or right of the lower row (six-tap)
      operand_v = ({10{five[KIND_LOWER]}} & s2_samples[2 * lane])
                  | ({10{five[KIND_ROWS]}} & s2_samples[4 + 2 * (lane % 2)])
                  | ({10{five[KIND_COLUMNS]}} & s2_samples[4 * (lane % 2) + 2])
                  | ({10{five[KIND_LEFT]}} & s2_samples[2 * lane + 1])
                  | ({10{six[KIND_LOWER]}} & s2_samples[2 * lane + 1])
                  | ({10{six[KIND_ROWS]}} & s2_samples[5 + 2 * (lane % 2)])
                  | ({10{six[KIND_COLUMNS]}} & s2_samples[4 * (lane % 2) + 3])
                  | ({10{six[KIND_RIGHT]}} & s2_samples[2 * lane + 1]);

      first = compress(13'(operand_x), 13'(operand_y), 13'(operand_u));
      second = compress(13'(operand_z) << 1, 13'(operand_w) << 1, 13'(operand_v));
      third = compress(first[0], first[1], second[0]);
      fourth = compress(third[0], third[1], second[1]);
      fifth = compress(fourth[0], fourth[1], {10'd0, s2_rounded[lane], 2'd0});
      sum[lane] = fifth[0];
      carry[lane] = fifth[1];
    end
  end

  // stage 3: the window sums in carry-save form, with the partial sum they complete
  logic             s3_valid;
  logic             s3_last;
  logic             s3_upper_only;
  logic [1:0]       s3_shape;
  logic [1:0]       s3_span;
  logic [5:0]       s3_x;
  logic [5:0]       s3_y;
  logic [3:0][12:0] s3_sum;
  logic [3:0][12:0] s3_carry;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_last <= s2_last;
    s3_upper_only <= s2_upper_only;
    s3_shape <= s2_shape;
    s3_span <= s2_span;
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_sum <= sum;
    s3_carry <= carry;
  end

  // Partial sums of the upper row (8x1) or left column (1x8), in a shift register. A block's lines
  // come in order and each beat of the second line meets its partner exactly span beats back, so
  // the entries shift on every beat that writes or reads them and are read at a fixed tap. The tap
  // of a second-line beat is decoded one-hot for every lane as the beat enters stage 3.
  logic [7:0][3:0][12:0] partial;
  logic [3:0][3:0]       s3_tap;
  logic [3:0]            tap;
  logic [3:0][12:0]      total;

  always_comb begin
    tap = '0;
    if ((s2_shape == SHAPE_8X1 && s2_y[0]) || (s2_shape == SHAPE_1X8 && s2_x[0]))
      tap[s2_span] = 1'b1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_tap
    (* keep *)
    always_ff @(posedge clk) begin
      s3_tap[lane] <= tap;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [12:0]      window;
      logic [1:0][12:0] merged;
      window = ({13{s3_tap[lane][0]}} & partial[0][lane]) | ({13{s3_tap[lane][1]}} & partial[1][lane])
               | ({13{s3_tap[lane][2]}} & partial[3][lane]) | ({13{s3_tap[lane][3]}} & partial[7][lane]);
      merged = compress(s3_sum[lane], s3_carry[lane], window);
      total[lane] = merged[0] + merged[1];
    end
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (s3_valid && (s3_shape == SHAPE_8X1 || s3_shape == SHAPE_1X8)),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= {partial[6:0], total};
  end

  // stage 4: the window results
  logic             s4_valid;
  logic             s4_last;
  logic             s4_upper_only;
  logic [1:0]       s4_shape;
  logic [1:0]       s4_held_span;
  logic [5:0]       s4_x;
  logic [5:0]       s4_y;
  logic [3:0][9:0]  result;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_last <= s3_last;
    s4_upper_only <= s3_upper_only;
    s4_shape <= s3_shape;
    s4_x <= s3_x;
    s4_y <= s3_y;
    for (int lane = 0; lane < 4; lane++)
      result[lane] <= 10'(total[lane] >> 3);
    if (s3_valid)
      s4_held_span <= s3_span;
  end

  // Results waiting for the rest of their tile's row pair (8x1, 4x2) or column (2x4), in a shift
  // register read at a fixed tap like the partial sums.
  logic [7:0][3:0][9:0]  held;
  logic [3:0][9:0]       held_window;
  logic [4:0]            x;
  logic [4:0]            y;

  assign x = s4_x[5:1];
  assign y = s4_y[5:1];

  always_comb begin
    case (s4_held_span)
      2'd0: held_window = held[0];
      2'd1: held_window = held[1];
      2'd2: held_window = held[3];
      default: held_window = held[7];
    endcase
  end

  // an even chroma row of 8x1 and 4x2 beats waits for the odd one; a 2x4 beat at the top of its
  // tile waits for the one below unless it is its subpartition's last
  logic result_valid;
  logic keep;
  logic column_held;

  assign result_valid = s4_valid && !s4_upper_only;
  always_comb begin
    case (s4_shape)
      SHAPE_8X1: keep = result_valid && !y[0];
      SHAPE_4X2: keep = result_valid && !y[0];
      SHAPE_2X4: keep = result_valid && !y[1] && !s4_last;
      default:   keep = 1'b0;
    endcase
  end

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (result_valid && s4_shape != SHAPE_1X8),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {held[6:0], result};
  end

  always_ff @(posedge clk) begin
    if (rst || region_start)
      column_held <= 1'b0;
    else if (result_valid && s4_shape == SHAPE_2X4)
      column_held <= keep;
  end

  // Store entries: one word, one group or two neighbouring groups, each a row or column of the
  // tile. The second group is the row or column after the first, with the same lane mask.
  typedef struct packed {
    logic [5:0]       address;
    logic             column;
    logic [1:0]       index;
    logic [3:0]       mask;
    logic             paired;
    logic [3:0][9:0]  first;
    logic [3:0][9:0]  second;
  } entry_t;

  logic    straddle;
  entry_t  result_entry;
  logic    result_out;

  assign straddle = s4_shape == SHAPE_8X1 && x[1];

  // a row's values aligned to the tile row: two of a 4x2 beat, or a straddling row's left pair
  function automatic logic [3:0][9:0] aligned(logic [3:0][9:0] values, logic pairs, logic split);
    if (pairs)
      return {values[1], values[0], values[1], values[0]};
    else if (split)
      return {values[1], values[0], values[3], values[2]};
    else
      return values;
  endfunction

  always_comb begin
    logic [3:0] row_mask;
    row_mask = s4_shape == SHAPE_4X2 ? (x[1] ? 4'b1100 : 4'b0011) : (straddle ? 4'b1100 : 4'b1111);
    result_entry.address = {y[4:2], x[4:2]};
    result_entry.column = 1'b1;
    result_entry.index = x[1:0];
    result_entry.mask = 4'b1111;
    result_entry.paired = 1'b0;
    result_entry.first = result;
    result_entry.second = aligned(result, s4_shape == SHAPE_4X2, straddle);
    case (s4_shape)
      SHAPE_8X1, SHAPE_4X2: begin
        result_entry.column = 1'b0;
        result_entry.index = y[1:0] - 2'd1;
        result_entry.mask = row_mask;
        result_entry.paired = 1'b1;
        result_entry.first = aligned(held_window, s4_shape == SHAPE_4X2, straddle);
      end
      SHAPE_2X4: begin
        if (column_held) begin
          result_entry.first = {result[1], result[0], held_window[1], held_window[0]};
        end else begin
          result_entry.mask = y[1] ? 4'b1100 : 4'b0011;
          result_entry.first = {result[1], result[0], result[1], result[0]};
        end
      end
      default: ;
    endcase
  end

  assign result_out = result_valid && !keep;

  // hold: the right pair of each row of a straddling 8-wide block for one tile row, sent as the
  // tile's columns 0 and 1 when the block's tile row ends
  logic                  hold_row;
  logic                  hold_close;
  logic [3:0][1:0][9:0]  hold_values;
  logic [3:0]            hold_rows;
  logic [3:0]            send_rows;
  logic [5:0]            hold_address;
  logic                  hold_pending;
  entry_t                hold_entry;

  assign hold_row = result_valid && straddle;
  assign hold_close = hold_row && (y[1:0] == 2'd3 || s4_last);

  always_comb begin
    hold_entry.address = hold_address;
    hold_entry.column = 1'b1;
    hold_entry.index = 2'd0;
    hold_entry.mask = send_rows;
    hold_entry.paired = 1'b1;
    for (int row = 0; row < 4; row++) begin
      hold_entry.first[row] = hold_values[row][0];
      hold_entry.second[row] = hold_values[row][1];
    end
  end

  // The hold's entry waits while a result entry leaves. The next straddling row of the block
  // comes two beats after the close at the earliest, so its registers are still intact.
  always_ff @(posedge clk) begin
    if (rst || region_start) begin
      hold_rows <= '0;
      hold_pending <= 1'b0;
    end else if (hold_close) begin
      hold_rows <= '0;
      hold_pending <= 1'b1;
    end else begin
      if (hold_row)
        hold_rows[y[1:0]] <= 1'b1;
      if (!result_out)
        hold_pending <= 1'b0;
    end
    if (hold_row)
      hold_address <= {y[4:2], x[4:2] + 3'd1};
    if (hold_close)
      send_rows <= hold_rows | (4'b0001 << y[1:0]);
  end

  for (genvar row = 0; row < 4; row++) begin : g_hold
    logic hold_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_row && y[1:0] == 2'(row)),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_values[row] <= {result[3], result[2]};
    end
  end

  // a 1-wide subpartition's beats start at multiples of eight luma rows (its CU is at least 16
  // high), and region luma never meets write-back
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s4_valid && s4_shape == SHAPE_1X8 && y[1])) else $error("ipred_cclm_downsample: 1x8 beat off its tile");
      assert (!(luma_beat && region_luma_valid)) else $error("ipred_cclm_downsample: region luma during write-back");
      assert (!(hold_pending && result_out && hold_row)) else $error("ipred_cclm_downsample: hold reloaded while it waits");
    end
  end

  // stage 5: the frontier rows a result finishes
  logic [15:0]      update_rows;
  logic [4:0]       update_value;
  logic             clear;

  always_ff @(posedge clk) begin
    logic [15:0] row_bit;
    row_bit = 16'd1 << y[4:1];
    if (rst || region_start) begin
      update_rows <= '0;
    end else begin
      case (s4_shape)
        SHAPE_8X1: update_rows <= result_valid && y[0] ? row_bit : '0;
        SHAPE_4X2: update_rows <= result_valid && y[0] ? row_bit : '0;
        SHAPE_2X4: update_rows <= result_valid && x[0] ? row_bit : '0;
        default:   update_rows <= result_valid && x[0] ? row_bit | row_bit << 1 : '0;
      endcase
    end
    update_value <= s4_shape == SHAPE_8X1 ? x[4:1] + 5'd2 : x[4:1] + 5'd1;
  end

  assign clear = rst || region_start;

  for (genvar row = 0; row < 16; row++) begin : g_frontier
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || update_rows[row]),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      frontier[row] <= clear ? 5'd0 : update_value;
    end
  end

  // A result's entry leaves from stage 4 and the hold's from its own registers. The store loads
  // either into a register straight away.
  assign entry_valid = result_out || hold_pending;
  assign entry = result_out ? result_entry : hold_entry;

  // A write-back beat counts as busy from stage 1 on, which keeps the late write-back valid away
  // from the store and the job. Its entries reach the store three cycles later, so a word that
  // goes back in between is only read and written once more.
  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || hold_pending || column_held;

endmodule
