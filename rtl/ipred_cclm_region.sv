// Downsampled luma row above and column left of a 64x64 luma region, from the region luma beats.
// The left side comes group by group with a group's lines in ascending order, so four running sums
// and the last sample of a line (the outer neighbour of the next group) suffice. The row above is
// made only at a CTU's top edge, from line 0 with the one-row [1 2 1] filter. Below that edge the
// store keeps the last downsampled row of the region above instead. The running sums are kept in
// carry-save form, and a group's values are added up and sent the cycle after its last line.
module ipred_cclm_region
  import ipred_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             collocated,
  input  logic             ctu_top,
  input  logic             left_pad,
  input  logic             top_pad,
  input  logic             region_start,
  input  logic             region_luma_valid,
  input  region_luma_t     region_luma,
  input  logic             region_luma_done,
  input  logic [7:0][9:0]  beat_samples,
  output logic             busy,
  output logic             region_ready,
  output logic             group_valid,
  output logic [5:0]       group_address,
  output logic [3:0][9:0]  group_values
);

  // beat kind: line 0 above at a CTU's top edge, lines 0 to 2 left
  logic        corner;
  logic        above;
  logic        five_tap;
  logic        centre_line;
  logic        padded;

  assign corner = region_luma.side && region_luma.line == 2'd3;
  assign above = !region_luma.side;
  assign five_tap = collocated && !above;
  assign centre_line = region_luma.line == 2'd1;
  assign padded = region_luma.group == 4'd0 && (above ? left_pad : top_pad);

  // The beat's samples come from the downsampler's input register, which takes the region luma
  // whenever it is valid. Here the beat's kind is decoded as it arrives into the taps and shifts
  // that the adders need, every lane with its own copy so that no flag steers all four lanes.
  logic        beat_valid;
  logic        beat_used;
  logic        beat_last;
  logic        beat_above;
  logic        beat_corner;
  logic        beat_carry_above;
  logic        beat_carry_left;
  logic [4:0]  beat_address;
  logic        done_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_used <= 1'b0;
      done_delayed <= 1'b0;
    end else begin
      beat_valid <= region_luma_valid;
      beat_used <= region_luma_valid && (above ? ctu_top && region_luma.line == 2'd0 : !corner);
      done_delayed <= region_luma_done;
    end
    beat_last <= above || region_luma.line == 2'd2;
    beat_above <= above;
    beat_corner <= corner;
    beat_carry_above <= above && region_luma.line == 2'd0;
    beat_carry_left <= !above && centre_line;
    beat_address <= {region_luma.side, region_luma.group};
  end

  // per lane: the leading tap, the centre once, twice or four times, the after tap once or twice,
  // the running sum or the rounding offset as the base; lane 0's leading tap is the outer
  // neighbour, the padding sample, the last one above or the last one left
  logic [3:0]       lead_on;
  logic [3:0]       centre_once;
  logic [3:0]       centre_twice;
  logic [3:0]       centre_four;
  logic [3:0]       after_once;
  logic [3:0]       after_twice;
  logic [3:0]       base_sum;
  logic [3:0][12:0] base_offset;
  logic             outside_pad;
  logic             outside_above;
  logic             outside_left;

  for (genvar lane = 0; lane < 4; lane++) begin : g_kind
    (* keep *)
    always_ff @(posedge clk) begin
      lead_on[lane] <= above || (five_tap && centre_line);
      centre_once[lane] <= five_tap ? !centre_line : !(above || centre_line);
      centre_twice[lane] <= !five_tap && (above || centre_line);
      centre_four[lane] <= five_tap && centre_line;
      after_once[lane] <= (!five_tap || centre_line) && !(!five_tap && !above && centre_line);
      after_twice[lane] <= !five_tap && !above && centre_line;
      base_sum[lane] <= region_luma.line != 2'd0;
      base_offset[lane] <= above ? 13'd2 : 13'd4;
    end
  end

  always_ff @(posedge clk) begin
    outside_pad <= padded;
    outside_above <= !padded && above;
    outside_left <= !padded && !above;
  end

  logic [9:0]  above_carry;
  logic [9:0]  left_carry;
  logic [9:0]  outside;

  assign outside = ({10{outside_pad}} & beat_samples[0]) | ({10{outside_above}} & above_carry)
                   | ({10{outside_left}} & left_carry);

  // the taps and the base in three carry-save steps
  logic [3:0][12:0] sum;
  logic [3:0][12:0] carry;
  logic [3:0][12:0] next_sum;
  logic [3:0][12:0] next_carry;

  function automatic logic [1:0][12:0] compress(logic [12:0] first, logic [12:0] second, logic [12:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0]       leading;
      logic [9:0]       centre;
      logic [9:0]       after;
      logic [12:0]      lead_tap;
      logic [12:0]      centre_tap;
      logic [12:0]      after_tap;
      logic [12:0]      base;
      logic [12:0]      base_carry;
      logic [1:0][12:0] first;
      logic [1:0][12:0] second;
      logic [1:0][12:0] third;
      leading = lane == 0 ? outside : beat_samples[2 * lane - 1];
      centre = beat_samples[2 * lane];
      after = beat_samples[2 * lane + 1];
      lead_tap = {13{lead_on[lane]}} & 13'(leading);
      centre_tap = ({13{centre_once[lane]}} & 13'(centre)) | ({13{centre_twice[lane]}} & (13'(centre) << 1))
                   | ({13{centre_four[lane]}} & (13'(centre) << 2));
      after_tap = ({13{after_once[lane]}} & 13'(after)) | ({13{after_twice[lane]}} & (13'(after) << 1));
      base = base_sum[lane] ? sum[lane] : base_offset[lane];
      base_carry = {13{base_sum[lane]}} & carry[lane];
      first = compress(base, base_carry, lead_tap);
      second = compress(first[0], first[1], centre_tap);
      third = compress(second[0], second[1], after_tap);
      next_sum[lane] = third[0];
      next_carry[lane] = third[1];
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (beat_used),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= next_sum;
    carry <= next_carry;
  end

  // carries: the last sample of line 0 above and of line 1 left; the corner beat seeds them
  always_ff @(posedge clk) begin
    if (beat_valid && beat_corner) begin
      above_carry <= beat_samples[0];
      left_carry <= beat_samples[1];
    end else if (beat_valid && beat_carry_above) begin
      above_carry <= beat_samples[7];
    end else if (beat_valid && beat_carry_left) begin
      left_carry <= beat_samples[7];
    end
  end

  // The group's sums are added up the cycle after its last line, for slots 16 to 19 of tile rows
  // 0, 1 (above) or 2, 3 (left).
  logic       total_valid;
  logic       total_above;
  logic [4:0] total_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      total_valid <= beat_used && beat_last;
      group_valid <= total_valid;
    end
    total_above <= beat_above;
    total_address <= beat_address;
    group_address <= {1'b0, total_address};
    for (int lane = 0; lane < 4; lane++) begin
      logic [12:0] total;
      total = sum[lane] + carry[lane];
      group_values[lane] <= total_above ? 10'(total >> 2) : 10'(total >> 3);
    end
  end

  // The store's flush waits while a group is on its way, and the region is ready once the last
  // group has reached the store.
  logic done_late;

  assign busy = total_valid;

  always_ff @(posedge clk) begin
    if (rst)
      done_late <= 1'b0;
    else
      done_late <= done_delayed;
    if (rst || region_start)
      region_ready <= 1'b0;
    else if (done_late)
      region_ready <= 1'b1;
  end

endmodule
