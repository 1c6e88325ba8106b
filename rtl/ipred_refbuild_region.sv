// Raw luma around a 64x64 region (the CTU when it is 32), sent to the CCLM unit
// before the region's first luma TU: for each group of eight, rows -1 and -2
// above and columns -1, -2 and -3 left, taken from the neighbour stores or, at
// the CTU's top edge, from the line buffer. A corner beat (side 1, line 3)
// goes first, with the samples at (-1, -1), (-2, -1) and (-1, -2) in lanes 0, 1
// and 4. Line 0 of the region's own width and height also gives the VPDU luma
// average of LMCS chroma scaling.
module ipred_refbuild_region
  import ipred_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // region, held from start to done
  input  logic                start,
  input  logic [1:0]          region,
  input  logic                ctu_is_128,
  input  logic                ctu_is_32,
  input  logic [12:0]         origin_x,
  input  logic [12:0]         origin_y,
  input  logic [12:0]         picture_width,
  input  logic [12:0]         picture_height,
  input  logic                average_left,
  input  logic                average_top,
  input  logic [1:0][9:0]     corner_above,
  output logic                busy,

  // neighbour store and line-buffer reads
  output logic [1:0]          store_request,
  output logic [1:0][5:0]     store_address,
  input  logic [1:0]          store_grant,
  input  logic [1:0]          store_valid,
  input  logic [1:0][255:0]   store_data,
  output logic                line_request,
  output logic [8:0]          line_word,
  input  logic                line_grant,
  input  logic                line_valid,
  input  logic [239:0]        line_data,

  // to the CCLM unit
  output logic                region_start,
  output logic                region_luma_valid,
  output region_luma_t        region_luma,
  output logic                region_luma_done,

  // VPDU average
  output logic                average_valid,
  output logic [9:0]          average
);

  // The region and the picture are kept from the start, so that the walk
  // reads them from registers of its own.
  logic [1:0]  region_held;
  logic        ctu_128;
  logic        ctu_32;
  logic [12:0] origin_x_held;
  logic [12:0] origin_y_held;
  logic [12:0] width_held;
  logic [12:0] height_held;
  logic        left_held;
  logic        top_held;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      region_held <= region;
      ctu_128 <= ctu_is_128;
      ctu_32 <= ctu_is_32;
      origin_x_held <= origin_x;
      origin_y_held <= origin_y;
      width_held <= picture_width;
      height_held <= picture_height;
      left_held <= average_left;
      top_held <= average_top;
    end
  end

  // region geometry in the CTU
  logic [6:0] region_x;
  logic [6:0] region_y;
  logic [7:0] ctu_size;
  logic [4:0] group_count;
  logic [3:0] average_groups;

  assign region_x = {region_held[0], 6'd0};
  assign region_y = {region_held[1], 6'd0};
  assign ctu_size = ctu_128 ? 8'd128 : (ctu_32 ? 8'd32 : 8'd64);
  assign group_count = ctu_32 ? 5'd8 : 5'd16;
  assign average_groups = ctu_32 ? 4'd4 : 4'd8;

  // walk: per group, issue the reads (two NH or one line-buffer word, two NV), then send five beats
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CORNER,
    STATE_READ,
    STATE_SEND,
    STATE_END
  } state_t;

  state_t     state;
  logic [4:0] group;
  logic [2:0] beat;
  logic [3:0] read_issued;
  logic [2:0] read_wait;

  // The group's place is registered from the group of the next cycle. The
  // walk spends one cycle on the corner beat after the start, and the group
  // moves on with the last beat of a group, both a cycle ahead of the group's
  // reads.
  logic [4:0]  group_next;
  logic [7:0]  above_column;
  logic [7:0]  left_row;
  logic        above_inside;
  logic        left_inside;
  logic [7:0]  line_third;
  logic [4:0]  line_offset;
  logic        from_line;

  assign from_line = region_y == 7'd0;

  logic advance;

  assign advance = state == STATE_SEND && read_wait == 3'd0 && beat == 3'd4 && group + 5'd1 != group_count;

  always_comb begin
    group_next = group;
    if (state == STATE_IDLE) begin
      group_next = '0;
    end else if (advance) begin
      group_next = group + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0]  column;
    logic [7:0]  row;
    column = {1'b0, region_x} + {group_next, 3'b000};
    row = {1'b0, region_y} + {group_next, 3'b000};
    above_column <= column;
    left_row <= row;
    above_inside <= origin_x_held + 13'(column) < width_held && (from_line || column < ctu_size);
    left_inside <= row < ctu_size && origin_y_held + 13'(row) < height_held;
  end

  // The line-buffer word of the first group is divided out in the corner
  // cycle. Each later group is eight columns on, a third of a word.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_CORNER) begin
      logic [12:0] line_column;
      logic [20:0] product;
      logic [7:0]  third;
      logic [12:0] base;
      line_column = origin_x_held + 13'(region_x);
      product = 21'(line_column >> 3) * 21'd683;
      third = product[18:11];
      base = 13'({third, 3'b000}) * 13'd3;
      line_third <= third;
      line_offset <= 5'(line_column - base);
    end else if (advance) begin
      if (line_offset[4:3] == 2'd2) begin
        line_third <= line_third + 8'd1;
        line_offset <= '0;
      end else begin
        line_offset <= line_offset + 5'd8;
      end
    end
  end

  // reads of the group: 0 and 1 NH (or 0 the line buffer), 2 and 3 NV
  logic [3:0]      read_needed;
  logic [3:0][4:0] read_unit;
  logic [3:0]      granted;

  assign read_needed = {left_inside, left_inside, above_inside && !from_line, above_inside};
  assign read_unit[0] = above_column[6:2];
  assign read_unit[1] = above_column[6:2] + 5'd1;
  assign read_unit[2] = left_row[6:2];
  assign read_unit[3] = left_row[6:2] + 5'd1;

  // per macro, the first read of the group still to go
  always_comb begin
    store_request = '0;
    store_address = '0;
    line_request = 1'b0;
    line_word = {1'b0, line_third};
    granted = '0;
    if (state == STATE_READ) begin
      for (int k = 0; k < 4; k++) begin
        if (read_needed[k] && !read_issued[k]) begin
          if (k == 0 && from_line) begin
            line_request = 1'b1;
            granted[k] = line_grant;
          end else if (!store_request[read_unit[k][0]]) begin
            store_request[read_unit[k][0]] = 1'b1;
            store_address[read_unit[k][0]] = {1'b0, k >= 2, read_unit[k][4:1]};
            granted[k] = store_grant[read_unit[k][0]];
          end
        end
      end
    end
  end

  // arrivals: the read of each bank and of the line buffer comes back three cycles later
  logic [1:0][2:0][1:0] pending_slot;
  logic [1:0][2:0]      pending_valid;
  logic [2:0]           line_pending;
  logic [3:0][255:0]    words;
  logic [7:0][9:0]      line_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
      line_pending <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        logic       hit;
        logic [1:0] slot;
        hit = 1'b0;
        slot = '0;
        for (int k = 0; k < 4; k++) begin
          if (granted[k] && !(k == 0 && from_line) && read_unit[k][0] == bank[0]) begin
            hit = 1'b1;
            slot = 2'(k);
          end
        end
        pending_valid[bank] <= {pending_valid[bank][1:0], hit};
        pending_slot[bank] <= {pending_slot[bank][1:0], slot};
      end
      line_pending <= {line_pending[1:0], granted[0] && from_line};
    end
  end

  // each word on its own gated clock
  for (genvar slot = 0; slot < 4; slot++) begin : g_word
    logic [1:0]   arrive;
    logic         word_clock;
    logic [255:0] word;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign arrive[bank] = store_valid[bank] && pending_valid[bank][2] && pending_slot[bank][2] == 2'(slot);
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive != 2'b00),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= arrive[1] ? store_data[1] : store_data[0];
    end

    assign words[slot] = word;
  end

  // Group columns are multiples of 8 and a luma word holds 24, so the group's
  // samples start at column 0, 8 or 16 of the line-buffer word. That block is
  // kept from the read's grant, off the path from the division.
  logic       line_arrive;
  logic       line_clock;
  logic [1:0] line_block;

  assign line_arrive = line_valid && line_pending[2];

  always_ff @(posedge clk) begin
    if (granted[0] && from_line) begin
      line_block <= line_offset[4:3];
    end
  end

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_arrive),
    .test_enable (test_enable),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    case (line_block)
      2'd0: line_samples <= line_data[79:0];
      2'd1: line_samples <= line_data[159:80];
      default: line_samples <= line_data[239:160];
    endcase
  end

  // beats of the group
  logic [7:0][9:0] beat_samples;
  logic            beat_side;
  logic [1:0]      beat_line;

  always_comb begin
    beat_side = beat >= 3'd2;
    beat_line = beat_side ? 2'(beat - 3'd2) : 2'(beat);
    beat_samples = '0;
    for (int k = 0; k < 8; k++) begin
      // NH words: row 2 at samples 5..8, row 3 at 9..12
      beat_samples[k] |= {10{!beat_side && from_line}} & line_samples[k];
      beat_samples[k] |= {10{!beat_side && !from_line && beat_line == 2'd0}} & words[k / 4][10 * (9 + k % 4) +: 10];
      beat_samples[k] |= {10{!beat_side && !from_line && beat_line != 2'd0}} & words[k / 4][10 * (5 + k % 4) +: 10];
      // NV words: column 3 - line of rows 0..3
      for (int line = 0; line < 3; line++) begin
        beat_samples[k] |= {10{beat_side && beat_line == 2'(line)}} & words[2 + k / 4][10 * (4 * (k % 4) + 3 - line) +: 10];
      end
    end
  end

  // corner beat
  logic [2:0][9:0] corner_right;
  logic [2:0][9:0] corner_below;
  logic [7:0][9:0] corner_samples;

  // walk
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      region_luma_valid <= 1'b0;
      region_start <= 1'b0;
      region_luma_done <= 1'b0;
    end else begin
      region_start <= 1'b0;
      region_luma_done <= 1'b0;
      region_luma_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CORNER;
            group <= '0;
            read_issued <= '0;
            region_start <= 1'b1;
          end
        end
        STATE_CORNER: begin
          region_luma_valid <= 1'b1;
          state <= STATE_READ;
        end
        STATE_READ: begin
          read_issued <= read_issued | granted;
          if ((read_issued | granted | ~read_needed) == 4'hF) begin
            state <= STATE_SEND;
            beat <= '0;
          end
        end
        STATE_SEND: begin
          // the group's words are all back three cycles after the last read
          if (read_wait == 3'd0) begin
            region_luma_valid <= 1'b1;
            if (beat == 3'd4) begin
              read_issued <= '0;
              if (group + 5'd1 == group_count) begin
                state <= STATE_END;
              end else begin
                group <= group + 5'd1;
                state <= STATE_READ;
              end
            end else begin
              beat <= beat + 3'd1;
            end
          end
        end
        default: begin
          region_luma_done <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // the beat on a gated clock
  logic beat_load;
  logic beat_clock;

  assign beat_load = !rst && (state == STATE_CORNER || (state == STATE_SEND && read_wait == 3'd0));

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (state == STATE_CORNER) begin
      region_luma <= '{side: 1'b1, line: 2'd3, group: 4'd0, samples: corner_samples};
    end else begin
      region_luma <= '{side: beat_side, line: beat_line, group: group[3:0], samples: beat_samples};
    end
  end

  // three cycles from the last read to the data
  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      read_wait <= 3'd3;
    end else if (read_wait != 3'd0) begin
      read_wait <= read_wait - 3'd1;
    end
  end

  assign busy = state != STATE_IDLE;

  // Corners of the regions of a 128 CTU: region 0's comes from the line-buffer
  // latch, the others from beats of earlier regions, before the stores lose them
  // (region 1's and region 2's from region 0, region 3's from region 2).
  always_ff @(posedge clk) begin
    if (state == STATE_SEND && read_wait == 3'd0 && group == 5'd7 && !region_held[0]) begin
      case (beat)
        3'd0: begin
          corner_right[0] <= beat_samples[7];
          corner_right[1] <= beat_samples[6];
        end
        3'd1: corner_right[2] <= beat_samples[7];
        3'd2: begin
          if (!region_held[1]) begin
            corner_below[0] <= beat_samples[7];
            corner_below[2] <= beat_samples[6];
          end
        end
        3'd3: begin
          if (!region_held[1]) begin
            corner_below[1] <= beat_samples[7];
          end
        end
        default: ;
      endcase
    end
  end

  always_comb begin
    corner_samples = '0;
    case (region_held)
      2'd0: begin
        corner_samples[0] = corner_above[0];
        corner_samples[1] = corner_above[1];
        corner_samples[4] = corner_above[0];
      end
      2'd2: begin
        corner_samples[0] = corner_below[0];
        corner_samples[1] = corner_below[1];
        corner_samples[4] = corner_below[2];
      end
      default: begin
        corner_samples[0] = corner_right[0];
        corner_samples[1] = corner_right[1];
        corner_samples[4] = corner_right[2];
      end
    endcase
  end

  // VPDU average of line 0 above and left, with the picture's last row and column repeated
  logic [17:0] sum;
  logic [9:0]  last_above;
  logic [9:0]  last_left;
  logic [7:0]  count;

  // A beat is summed from the beat register in the cycle after it is sent,
  // and the total is added to the sum a cycle later.
  logic        sum_top;
  logic        sum_left;
  logic        sum_inside;
  logic [12:0] addend;
  logic        add_pending;

  always_ff @(posedge clk) begin
    sum_top <= 1'b0;
    sum_left <= 1'b0;
    add_pending <= 1'b0;
    if (start && state == STATE_IDLE) begin
      sum <= '0;
      average_valid <= 1'b0;
    end else begin
      if (state == STATE_SEND && read_wait == 3'd0 && group < 5'(average_groups)) begin
        if (beat == 3'd0 && top_held) begin
          sum_top <= 1'b1;
          sum_inside <= above_inside;
        end
        if (beat == 3'd2 && left_held) begin
          sum_left <= 1'b1;
          sum_inside <= left_inside;
        end
      end
      if (sum_top || sum_left) begin
        logic [12:0] group_total;
        group_total = '0;
        for (int k = 0; k < 8; k++) begin
          group_total = group_total + 13'(region_luma.samples[k]);
        end
        add_pending <= 1'b1;
        if (sum_inside) begin
          addend <= group_total;
        end else begin
          addend <= {sum_top ? last_above : last_left, 3'b000};
        end
        if (sum_inside && sum_top) begin
          last_above <= region_luma.samples[7];
        end
        if (sum_inside && sum_left) begin
          last_left <= region_luma.samples[7];
        end
      end
      if (add_pending) begin
        sum <= sum + 18'(addend);
      end
      if (state == STATE_END) begin
        average_valid <= 1'b1;
      end
    end
  end

  assign count = (ctu_32 ? 8'd32 : 8'd64) << (left_held && top_held);

  always_comb begin
    logic [17:0] total;
    total = sum + 18'(count >> 1);
    if (!left_held && !top_held) begin
      average = 10'd512;
    end else if (ctu_32) begin
      average = (left_held && top_held) ? 10'(total >> 6) : 10'(total >> 5);
    end else begin
      average = (left_held && top_held) ? 10'(total >> 7) : 10'(total >> 6);
    end
  end

endmodule
