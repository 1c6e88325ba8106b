// In-CTU neighbour stores. NH keeps, per 4-column group, the bottom 4x4 unit
// written so far (rows 0, 2 and 3 and column 0 of row 1) and the corner slot of
// the notch right of that group's top; NV keeps, per 4-row group, the rightmost
// 4x4 unit. Groups alternate between the two macros. A ring of beat entries
// holds what a unit still waits for, finished units queue per macro and leave
// as whole words, and the corner captures of a TU are read in TU order before
// its words are written.
module ipred_nbstore
  import ipred_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  // write-back from reconstruction, and room for the beat after the current one
  input  logic              writeback_valid,
  input  logic              writeback_start,
  input  writeback_t        writeback,
  input  logic [1:0][1:0]   writeback_nh,
  input  logic [1:0][1:0]   writeback_nv,
  output logic              writeback_ready,

  // corner captures of each TU, in TU order
  input  logic              info_valid,
  output logic              info_ready,
  input  logic              info_r_event,
  input  logic              info_l_event,

  // write-back progress, one pulse per TU
  output logic              wb_started,
  output logic              wb_landed,

  // reads of the reference builder, data three cycles after the grant
  input  logic [1:0]        read_request,
  input  logic [1:0][5:0]   read_address,
  output logic [1:0]        read_grant,
  output logic [1:0]        read_free,
  output logic [1:0]        read_valid,
  output logic [1:0][255:0] read_data
);

  localparam int INFO_DEPTH = 8;
  localparam int EVENT_DEPTH = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int RING_LENGTH = 8;

  // a finished unit and its words in one macro; tags are the low bits of the
  // TU tag, as fewer than 16 TUs are in flight
  typedef struct packed {
    logic [15:0][9:0] unit;
    logic             nh;
    logic             nv;
    logic [5:0]       nh_address;
    logic [5:0]       nv_address;
    logic [3:0]       tag;
    logic             needs_slot;
  } write_t;

  // the captures of a TU: the row group left of its bottom row, the group right of its last one
  typedef struct packed {
    logic [3:0] tag;
    logic       left;
    logic       right;
    logic [1:0] cidx;
    logic [4:0] left_group;
    logic [4:0] end_group;
  } event_t;

  // Two halves of three 4-sample fields. A wide beat keeps rows 0 to 2 of its
  // two groups there; a narrow subpartition keeps columns 0 to 2 of its two row
  // groups, rows 0 to 2 in the fields and row 3 in their last samples.
  typedef logic [1:0][2:0][3:0][9:0] entry_t;

  // word addresses; the macro is bit 0 of the group
  function automatic logic [5:0] nh_address(input logic [1:0] cidx, input logic [4:0] group);
    if (cidx == 2'd0) begin
      return {2'b00, group[4:1]};
    end
    return {2'b10, cidx[1], group[3:1]};
  endfunction

  function automatic logic [5:0] nv_address(input logic [1:0] cidx, input logic [4:0] group);
    if (cidx == 2'd0) begin
      return {2'b01, group[4:1]};
    end
    return {2'b11, cidx[1], group[3:1]};
  endfunction

  // corner slot of a 4x4 unit: (3,3); (2,2) (3,2) (2,3); (0,0) (1,0) (2,0) (3,0) (0,1) (0,2) (0,3) as (column, row)
  function automatic logic [10:0][9:0] slot_from_rows(input logic [15:0][9:0] unit);
    return {unit[12], unit[8], unit[4], unit[3], unit[2], unit[1], unit[0], unit[14], unit[11], unit[10], unit[15]};
  endfunction

  function automatic logic [10:0][9:0] slot_from_nh(input logic [12:0][9:0] unit);
    return {unit[9], unit[5], unit[4], unit[3], unit[2], unit[1], unit[0], unit[11], unit[8], unit[7], unit[12]};
  endfunction

  function automatic logic [129:0] nh_word(input logic [15:0][9:0] unit);
    return {unit[15:12], unit[11:8], unit[4], unit[3:0]};
  endfunction

  // full tag of a queued tag: queued TUs are fewer than 16 behind the write-back
  function automatic logic [11:0] full_tag(input logic [11:0] newest, input logic [3:0] tag);
    logic [3:0] age;
    age = newest[3:0] - tag;
    return newest - {8'd0, age};
  endfunction

  // a tag before another, among the few TUs in flight
  function automatic logic older(input logic [3:0] tag, input logic [3:0] than);
    logic [3:0] distance;
    distance = than - tag;
    return distance != 4'd0 && !distance[3];
  endfunction

  // ---------------------------------------------------------------------------
  // TU of the write-back beat

  logic        in_tu;
  logic [11:0] tu_tag;
  logic        first_beat;

  // the first beat of a TU comes flagged on a valid of its own
  assign first_beat = writeback_start;
  assign wb_started = first_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_tu <= 1'b0;
      tu_tag <= '0;
    end else if (writeback_valid) begin
      in_tu <= !writeback.last;
      if (writeback.last) begin
        tu_tag <= tu_tag + 12'd1;
      end
    end
  end

  // capture flags of the TUs, in order
  logic [INFO_DEPTH-1:0][1:0] info_queue;
  logic [3:0]                 info_count;
  logic                       info_pop;
  logic                       beat_r_event;
  logic                       beat_l_event;

  assign info_ready = info_count != 4'(INFO_DEPTH);
  assign info_pop = writeback_valid && writeback.last && info_count != 4'd0;
  assign beat_r_event = info_queue[0][1] && info_count != 4'd0;
  assign beat_l_event = info_queue[0][0] && info_count != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_count <= '0;
    end else begin
      info_count <= info_count + 4'(info_valid && info_ready) - 4'(info_pop);
    end
    if (info_pop) begin
      for (int i = 0; i < INFO_DEPTH - 1; i++) begin
        info_queue[i] <= info_queue[i + 1];
      end
    end
    if (info_valid && info_ready) begin
      info_queue[3'(info_count - 4'(info_pop))] <= {info_r_event, info_l_event};
    end
  end

  // ---------------------------------------------------------------------------
  // The beat comes straight from the reconstruction's write-back register; the
  // first sample of its TU is kept for its later beats.

  logic [6:0] tu_x;
  logic [6:0] tu_y;
  logic [6:0] beat_tu_x;
  logic [6:0] beat_tu_y;

  assign beat_tu_x = first_beat ? writeback.x : tu_x;
  assign beat_tu_y = first_beat ? writeback.y : tu_y;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      tu_x <= writeback.x;
      tu_y <= writeback.y;
    end
  end

  // beat geometry
  logic [7:0][9:0] lanes;
  logic            luma;
  logic [6:0]      width;
  logic [6:0]      height;
  logic [7:0]      tu_bottom;
  logic [4:0]      group;
  logic [4:0]      row_group;
  logic [1:0]      residue;
  logic            wide;
  logic            four_wide;
  logic            one_wide;
  logic [1:0]      column;
  logic            group_end;
  logic            partial;

  assign lanes = writeback.samples;
  assign luma = writeback.cidx == 2'd0;
  assign width = 7'd1 << writeback.log2_width;
  assign height = 7'd1 << writeback.log2_height;
  assign tu_bottom = {1'b0, beat_tu_y} + {1'b0, height};
  assign group = writeback.x[6:2];
  assign row_group = writeback.y[6:2];
  assign residue = writeback.y[1:0];
  assign wide = writeback.log2_width > 3'd2;
  assign four_wide = writeback.log2_width == 3'd2;
  assign one_wide = writeback.log2_width == 3'd0;
  assign column = writeback.x[1:0];
  assign group_end = column + 2'(width) == 2'd0;

  // a subpartition that leaves part of a unit for a later one
  assign partial = luma && (wide || four_wide ? tu_bottom[1:0] != 2'b00 : !group_end);

  // ---------------------------------------------------------------------------
  // Ring of beat entries. A pass is a row of a wide TU or a narrow
  // subpartition's column; each beat takes the head entry, and the ring turns
  // by one with the updated entry entering at the end of the pass, so that the
  // head is always the entry of the beat's position. Passes are 1, 2, 4 or 8
  // beats long. Two-wide beats fill one half of an entry each and turn the
  // ring every second beat.

  entry_t [RING_LENGTH-1:0] ring;
  entry_t [RING_LENGTH-1:0] ring_source;
  entry_t [RING_LENGTH-1:1] ring_tail;
  entry_t                   head;
  entry_t                   head_next;
  logic [2:0]               ring_last;
  logic                     ring_turn;
  logic                     head_clock;
  logic                     ring_clock;

  assign ring_last = 3'(((8'd1 << (wide || four_wide ? writeback.log2_width : writeback.log2_height)) - 8'd1) >> 3);
  assign ring_turn = !(luma && writeback.log2_width == 3'd1 && !row_group[0]);

  // Each sample of the head entry takes at most one lane of the beat, the
  // modes being exclusive, so the sources are ORed under their conditions.
  always_comb begin
    logic two_wide;
    two_wide = !wide && !four_wide && !one_wide;
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 3; row++) begin
        for (int place = 0; place < 4; place++) begin
          logic       keep;
          logic [9:0] value;
          logic       take;
          value = '0;
          keep = 1'b1;
          take = wide && residue == 2'(row);
          value |= {10{take}} & lanes[4 * half + place];
          keep &= !take;
          if (half == 0 && row < 2) begin
            take = four_wide && residue == 2'd0;
            value |= {10{take}} & lanes[4 * row + place];
            keep &= !take;
          end
          if (place < 3) begin
            take = one_wide && column == 2'(place);
            value |= {10{take}} & lanes[4 * half + row];
          end else begin
            take = one_wide && column == 2'(row);
            value |= {10{take}} & lanes[4 * half + 3];
          end
          keep &= !take;
          if (place < 2 || (place == 3 && row < 2)) begin
            take = two_wide && column == 2'd0 && row_group[0] == half[0];
            value |= {10{take}} & lanes[place == 3 ? 6 + row : 2 * row + place];
            keep &= !take;
          end
          head_next[half][row][place] = keep ? head[half][row][place] : value;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < RING_LENGTH - 1; i++) begin
      ring_source[i] = ring[i + 1];
    end
    ring_source[RING_LENGTH - 1] = head_next;
    if (ring_last == 3'd0 || !ring_turn) begin
      ring_source[0] = head_next;
    end
    if (ring_last == 3'd1) begin
      ring_source[1] = head_next;
    end
    if (ring_last == 3'd3) begin
      ring_source[3] = head_next;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (writeback_valid),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (writeback_valid && ring_turn),
    .test_enable (test_enable),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= ring_source[0];
  end

  always_ff @(posedge ring_clock) begin
    ring_tail <= ring_source[RING_LENGTH-1:1];
  end

  assign ring = {ring_tail, head};

  // ---------------------------------------------------------------------------
  // The units of the beat's two halves, completed with the beat's own samples,
  // and the words they finish. A wide beat's halves are its two groups, a
  // one-wide beat's its two row groups; a two-wide beat finishes the unit of
  // its row group's half, a 4-wide beat the unit of half 0. Which words a half
  // finishes in which macro comes with the beat, decided by the reconstruction
  // as it sums the beat, so that the ready and the slot selects start from
  // flops.

  logic [1:0][15:0][9:0] units;
  logic [1:0][4:0]       unit_group;
  logic [1:0][4:0]       unit_row_group;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [3:0][9:0] own;
      own = lanes[4 * half +: 4];
      units[half] = {own, head[half][2], head[half][1], head[half][0]};
      if (four_wide) begin
        units[half][15:8] = lanes;
      end else if (one_wide) begin
        for (int row = 0; row < 3; row++) begin
          units[half][4 * row + 3] = own[row];
        end
        units[half][15:12] = {own[3], head[half][2][3], head[half][1][3], head[half][0][3]};
      end else if (!wide) begin
        for (int row = 0; row < 3; row++) begin
          units[half][4 * row + 2 +: 2] = {lanes[2 * row + 1], lanes[2 * row]};
        end
        units[half][15:12] = {lanes[7], lanes[6], head[half][1][3], head[half][0][3]};
      end
    end
  end

  assign unit_group = {wide ? group + 5'd1 : group, group};
  assign unit_row_group = {one_wide ? row_group + 5'd1 : row_group, row_group};

  // Each half pushes at most one entry to each macro. The entries and the
  // slot selects are formed without the valid, which only enables the pushes.
  logic   [1:0][1:0] push;
  logic   [1:0][1:0] takes;
  write_t [1:0][1:0] word;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        takes[bank][half] = writeback_nh[bank][half] || writeback_nv[bank][half];
        push[bank][half] = writeback_valid && takes[bank][half];
        word[bank][half].unit = units[half];
        word[bank][half].nh = writeback_nh[bank][half];
        word[bank][half].nv = writeback_nv[bank][half];
        word[bank][half].nh_address = nh_address(writeback.cidx, unit_group[half]);
        word[bank][half].nv_address = nv_address(writeback.cidx, unit_row_group[half]);
        word[bank][half].tag = tu_tag[3:0];
        word[bank][half].needs_slot = beat_l_event && unit_group[half] == beat_tu_x[6:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // corner capture events, queued when the TU's first beat arrives

  event_t [EVENT_DEPTH-1:0] events;
  logic [2:0]               event_count;
  logic                     event_push;
  event_t                   event_in;
  event_t                   event_head;
  logic                     event_pending;
  logic                     event_pop;

  logic [6:0] wb_width;
  logic [6:0] wb_height;
  logic [4:0] end_group;
  logic [4:0] left_group;

  assign wb_width = 7'd1 << writeback.log2_width;
  assign wb_height = 7'd1 << writeback.log2_height;
  assign end_group = 5'(({1'b0, writeback.x} + {1'b0, wb_width}) >> 2);
  assign left_group = 5'((({1'b0, writeback.y} + {1'b0, wb_height}) >> 2) - 8'd1);

  assign event_push = first_beat && (beat_l_event || beat_r_event);
  always_comb begin
    event_in.tag = tu_tag[3:0];
    event_in.left = beat_l_event;
    event_in.right = beat_r_event;
    event_in.cidx = writeback.cidx;
    event_in.left_group = left_group;
    event_in.end_group = end_group;
  end

  // the words of the oldest TU's captures: the NV word, the slot word and the old word
  logic       left_bank;
  logic [5:0] left_address;
  logic       slot_bank;
  logic [5:0] slot_address;
  logic [5:0] old_address;

  assign event_head = events[0];
  assign event_pending = event_count != 3'd0;
  assign left_bank = event_head.left_group[0];
  assign left_address = nv_address(event_head.cidx, event_head.left_group);
  assign slot_bank = event_head.end_group[0];
  assign slot_address = nh_address(event_head.cidx, event_head.end_group);
  assign old_address = nh_address(event_head.cidx, event_head.end_group - 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 3'(event_push) - 3'(event_pop);
    end
    if (event_pop) begin
      for (int i = 0; i < EVENT_DEPTH - 1; i++) begin
        events[i] <= events[i + 1];
      end
    end
    if (event_push) begin
      events[2'(event_count - 3'(event_pop))] <= event_in;
    end
  end

  // ---------------------------------------------------------------------------
  // write queues, one per macro, each entry on its own gated clock

  write_t [1:0][QUEUE_DEPTH-1:0] queue;
  logic   [1:0][1:0]             queue_head;
  logic   [1:0][1:0]             queue_tail;
  logic   [1:0][2:0]             queue_count;
  logic   [1:0]                  queue_pop;

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic   slot_clock;
      logic   take_first;
      logic   take_second;
      write_t entry;

      assign take_first = takes[bank][0] && queue_tail[bank] == 2'(slot);
      assign take_second = takes[bank][1] && queue_tail[bank] + 2'(takes[bank][0]) == 2'(slot);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (writeback_valid && (take_first || take_second)),
        .test_enable (test_enable),
        .gated_clk   (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        entry <= take_first ? word[bank][0] : word[bank][1];
      end

      assign queue[bank][slot] = entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        queue_head[bank] <= queue_head[bank] + 2'(queue_pop[bank]);
        queue_tail[bank] <= queue_tail[bank] + 2'(push[bank][0]) + 2'(push[bank][1]);
        queue_count[bank] <= queue_count[bank] - 3'(queue_pop[bank]) + 3'(push[bank][0]) + 3'(push[bank][1]);
      end
    end
  end

  // The reconstruction issues a beat only while both queues keep room for two
  // more entries after the current beat's. The heads can wait several cycles
  // for the captures of their TU (a one-row subpartition pushes from its first
  // beat), and an entry is read at the pins one cycle after its pop, so the
  // pops are not counted.
  always_comb begin
    writeback_ready = 1'b1;
    for (int bank = 0; bank < 2; bank++) begin
      if (queue_count[bank] + 3'(push[bank][0]) + 3'(push[bank][1]) > 3'(QUEUE_DEPTH - 2)) begin
        writeback_ready = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro schedule. Each macro takes one operation a cycle, registered at its
  // pins: the rewrite of a right capture, a read of the builder, the head
  // write of its queue, or a capture read, in that order, except that a queue
  // of two or more entries writes ahead of the builder. The builder's read
  // data is registered after the macro; the captures use the macro output.

  logic [1:0]        pins_enable;
  logic [1:0]        pins_write;
  logic [1:0][5:0]   pins_address;
  logic [1:0]        pins_right;
  logic [1:0][QUEUE_DEPTH-1:0] pins_slot;
  logic [1:0]        pins_nh;
  logic [1:0][11:0]  pins_tag;
  logic [1:0]        pins_builder;
  logic [1:0]        pins_left;
  logic [1:0]        out_builder;
  logic [1:0]        out_left;
  logic [1:0]        out_chroma;
  logic [1:0][255:0] macro_data;
  logic [1:0][255:0] macro_read;

  // The left capture: the NV unit left of the TU's bottom row, held until the
  // TU writes it into its first NH word. No later TU writes a word before that,
  // as a later write of the NV word would hide the capture from the corner reads.
  logic             capture_busy;
  logic [3:0]       capture_tag;
  logic             capture_ready;
  logic [10:0][9:0] capture;

  // the right capture: both words read in one cycle, the slot word rewritten in the next
  logic        right_write;
  logic        right_bank;
  logic [5:0]  right_address;
  logic [11:0] right_tag;

  logic         left_done;
  logic         left_go;
  logic         right_go;
  logic [1:0]   right_busy;
  logic [1:0]   event_read;
  logic [1:0]   write_go;
  logic [1:0]   head_write;
  logic [1:0]   head_nh;
  logic [1:0]   nh_done;
  logic [1:0]   head_ready;
  logic [1:0]   clear;
  write_t [1:0] head_word;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      right_busy[bank] = right_write && right_bank == bank[0];
      head_word[bank] = queue[bank][queue_head[bank]];
      // the NH word of an entry goes first
      head_nh[bank] = head_word[bank].nh && !nh_done[bank];
      // no write older than the pending event is left in the queue
      clear[bank] = queue_count[bank] == 3'd0 || !older(head_word[bank].tag, event_head.tag);
      head_ready[bank] = queue_count[bank] != 3'd0 && (!event_pending || !clear[bank])
                         && !(head_nh[bank] && head_word[bank].needs_slot && !capture_ready)
                         && !(capture_busy && older(capture_tag, head_word[bank].tag));
    end

    // A builder read goes ahead of a capture read, and of a queued write while
    // the queue holds at most one entry. The build takes every producer still
    // in flight from the bypass and tells a corner slot by its tag, so it needs
    // none of those writes and does not wait behind them.
    for (int bank = 0; bank < 2; bank++) begin
      read_free[bank] = !right_busy[bank] && (!head_ready[bank] || queue_count[bank] < 3'd2);
    end
  end

  // Reads asked of both macros in one cycle are granted together, so that a
  // corner's unit and slot words are read in one state of the stores.
  always_comb begin
    logic left_wanted;
    logic right_wanted;
    for (int bank = 0; bank < 2; bank++) begin
      read_grant[bank] = read_request[bank] && read_free[bank] && (!read_request[1 - bank] || read_free[1 - bank]);
    end

    // a TU's captures wait for the older writes, and its own writes for them
    left_wanted = event_pending && event_head.left && !left_done;
    right_wanted = event_pending && event_head.right && !left_wanted;
    left_go = left_wanted && clear[left_bank] && !capture_busy && !right_busy[left_bank] && !read_grant[left_bank];
    right_go = right_wanted && clear == 2'b11 && !right_write && read_grant == 2'b00;
    event_pop = (left_go && !event_head.right) || right_go;

    for (int bank = 0; bank < 2; bank++) begin
      event_read[bank] = (left_go && left_bank == bank[0]) || right_go;
      head_write[bank] = head_ready[bank] && !right_busy[bank] && !read_grant[bank];
      queue_pop[bank] = head_write[bank] && !(head_nh[bank] && head_word[bank].nv);
      write_go[bank] = head_write[bank] || right_busy[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pins_enable <= '0;
      pins_builder <= '0;
      pins_left <= '0;
      out_builder <= '0;
      out_left <= '0;
      read_valid <= '0;
      left_done <= 1'b0;
      right_write <= 1'b0;
      nh_done <= '0;
      capture_busy <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      pins_enable <= write_go | event_read | read_grant;
      pins_builder <= read_grant;
      pins_left <= event_read & {2{left_go}};
      out_builder <= pins_builder;
      out_left <= pins_left;
      read_valid <= out_builder;
      left_done <= left_done ? !event_pop : left_go && !event_pop;
      right_write <= right_go;
      for (int bank = 0; bank < 2; bank++) begin
        nh_done[bank] <= head_write[bank] ? !queue_pop[bank] : nh_done[bank];
        if (head_write[bank] && head_nh[bank] && head_word[bank].needs_slot) begin
          capture_busy <= 1'b0;
          capture_ready <= 1'b0;
        end
      end
      if (pins_left != '0) begin
        capture_ready <= 1'b1;
      end
      if (left_go) begin
        capture_busy <= 1'b1;
        capture_tag <= event_head.tag;
      end
    end
    for (int bank = 0; bank < 2; bank++) begin
      pins_write[bank] <= write_go[bank];
      if (right_busy[bank]) begin
        pins_address[bank] <= right_address;
      end else if (head_write[bank]) begin
        pins_address[bank] <= head_nh[bank] ? head_word[bank].nh_address : head_word[bank].nv_address;
      end else if (left_go && left_bank == bank[0]) begin
        pins_address[bank] <= left_address;
      end else if (right_go) begin
        pins_address[bank] <= slot_bank == bank[0] ? slot_address : old_address;
      end else begin
        pins_address[bank] <= read_address[bank];
      end
      pins_right[bank] <= right_busy[bank];
      pins_nh[bank] <= head_nh[bank];
      pins_tag[bank] <= right_busy[bank] ? right_tag : full_tag(tu_tag, head_word[bank].tag);
      pins_slot[bank] <= QUEUE_DEPTH'(1) << queue_head[bank];
      out_chroma[bank] <= pins_address[bank][5];
    end
    if (right_go) begin
      right_bank <= slot_bank;
      right_address <= slot_address;
      right_tag <= full_tag(tu_tag, event_head.tag);
    end
  end

  // the left capture, on a gated clock
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (out_left != 2'b00),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    logic bank;
    bank = out_left[1];
    capture <= out_chroma[bank] ? {100'd0, macro_read[bank][39:30]} : slot_from_rows(macro_read[bank][159:0]);
  end

  // Write data at the pins: a queue entry with its left capture, or the slot
  // word with the right capture. The three kinds of word are formed apart and
  // ORed under their exclusive conditions.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_t           entry;
      logic [15:0][9:0] unit;
      logic             chroma;
      logic             nv;
      logic             nh;
      logic [239:0]     right_word;
      logic [159:0]     nv_word;
      logic [239:0]     nh_word_full;
      // the entry at the pins, picked by a one-hot slot
      entry = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        entry |= {$bits(write_t){pins_slot[bank][slot]}} & queue[bank][slot];
      end
      unit = entry.unit;
      chroma = pins_address[bank][5];
      nv = !pins_right[bank] && !pins_nh[bank];
      nh = !pins_right[bank] && pins_nh[bank];

      // the slot word as read, with the right capture from the other macro
      right_word = macro_read[bank][239:0];
      if (chroma) begin
        right_word[49:40] = macro_read[1 - bank][39:30];
      end else begin
        right_word[239:130] = slot_from_nh(macro_read[1 - bank][129:0]);
      end

      // NV: the unit, or the last chroma column
      nv_word = chroma ? {120'd0, unit[15], unit[11], unit[7], unit[3]} : unit;

      // NH: rows 0, 2 and 3 and column 0 of row 1, or the last chroma row, with the left capture
      nh_word_full = '0;
      if (chroma) begin
        nh_word_full[39:0] = unit[15:12];
        if (entry.needs_slot) begin
          nh_word_full[49:40] = capture[0];
        end
      end else begin
        nh_word_full[129:0] = nh_word(unit);
        if (entry.needs_slot) begin
          nh_word_full[239:130] = capture;
        end
      end

      macro_data[bank] = {4'd0, pins_tag[bank], ({240{pins_right[bank]}} & right_word) | ({240{nv}} & {80'd0, nv_word})
                                                | ({240{nh}} & nh_word_full)};
    end
  end

  sram_64x256 u_horizontal (
    .clk        (clk),
    .enable     (pins_enable[0]),
    .write      (pins_write[0]),
    .address    (pins_address[0]),
    .write_data (macro_data[0]),
    .read_data  (macro_read[0])
  );

  sram_64x256 u_vertical (
    .clk        (clk),
    .enable     (pins_enable[1]),
    .write      (pins_write[1]),
    .address    (pins_address[1]),
    .write_data (macro_data[1]),
    .read_data  (macro_read[1])
  );

  // Word ages, in quarters of the tag range (1,024 TUs). The macros keep their words through a
  // core reset and a tag comes back every 4,096 TUs, so a word that is three quarters old, or not
  // written since the reset, goes to the builder with bit 252 set and no tag compare takes it.
  // A corner capture is read in its own CTU, at most 1,536 TUs after its write, and a word
  // turns stale 2,049 TUs after its write at the earliest.
  localparam logic [1:0] AGE_STALE = 2'd3;

  logic [1:0][63:0][1:0] word_age;
  logic                  quarter_turn;
  logic [1:0]            out_stale;

  // registered, to keep the write-back valid off the 256 age flops
  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_turn <= 1'b0;
    end else begin
      quarter_turn <= writeback_valid && writeback.last && tu_tag[9:0] == 10'h3ff;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 64; address++) begin
        if (rst) begin
          word_age[bank][address] <= AGE_STALE;
        end else if (pins_enable[bank] && pins_write[bank] && pins_address[bank] == 6'(address)) begin
          word_age[bank][address] <= 2'd0;
        end else if (quarter_turn && word_age[bank][address] != AGE_STALE) begin
          word_age[bank][address] <= word_age[bank][address] + 2'd1;
        end
      end
      out_stale[bank] <= word_age[bank][pins_address[bank]] == AGE_STALE;
    end
  end

  // read data, registered as the builder's reads leave the macros
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic         data_clock;
    logic [255:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (out_builder[bank]),
      .test_enable (test_enable),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= {macro_read[bank][255:253], out_stale[bank], macro_read[bank][251:0]};
    end

    assign read_data[bank] = data;
  end

  // ---------------------------------------------------------------------------
  // Landing. A TU lands once its beats have passed, nothing of it is queued,
  // and no unit it started waits in the ring for a later subpartition; such
  // subpartitions land together with the one that finishes. The queues are in
  // TU order, so only their heads can hold the oldest TU.

  logic [3:0]  done_count;
  logic [3:0]  land_tag;
  logic [3:0]  waiting_partial;
  logic [3:0]  pulses;
  logic [7:0]  partial_flags;
  logic        land_busy;
  logic        land_now;

  always_comb begin
    land_busy = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      if (queue_count[bank] != 3'd0 && head_word[bank].tag == land_tag) begin
        land_busy = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_count <= '0;
      land_tag <= '0;
      waiting_partial <= '0;
      pulses <= '0;
      partial_flags <= '0;
    end else begin
      logic [3:0] count;
      logic [7:0] flags;
      count = done_count;
      flags = partial_flags;
      if (pulses != 4'd0) begin
        pulses <= pulses - 4'd1;
      end else if (count != 4'd0 && !land_busy) begin
        land_tag <= land_tag + 4'd1;
        count = count - 4'd1;
        if (flags[0]) begin
          waiting_partial <= waiting_partial + 4'd1;
        end else begin
          pulses <= waiting_partial;
          waiting_partial <= '0;
        end
        flags = flags >> 1;
      end
      if (writeback_valid && writeback.last) begin
        flags[3'(count)] = partial;
        count = count + 4'd1;
      end
      done_count <= count;
      partial_flags <= flags;
    end
  end

  // one pulse per TU: the TU that completes, then the partial ones it finished
  assign land_now = pulses == 4'd0 && done_count != 4'd0 && !land_busy && !partial_flags[0];
  assign wb_landed = land_now || pulses != 4'd0;

  // queue and capture checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (writeback_start == (writeback_valid && !in_tu))
        else $error("ipred_nbstore: first beat flag %0d disagrees with the TU's beats", writeback_start);
      for (int bank = 0; bank < 2; bank++) begin
        assert (queue_count[bank] + 3'(push[bank][0]) + 3'(push[bank][1]) <= 3'(QUEUE_DEPTH))
          else $error("ipred_nbstore: write queue %0d overflow", bank);
      end
      assert (!(event_push && !event_pop && event_count == 3'(EVENT_DEPTH)))
        else $error("ipred_nbstore: event queue overflow");
      assert (!(done_count != 4'd0 && pulses == 4'd0 && !land_busy && capture_busy && capture_tag == land_tag))
        else $error("ipred_nbstore: TU %0d lands with its left capture unwritten", land_tag);
    end
  end

endmodule
