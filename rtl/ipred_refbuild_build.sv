// Reference build of one job into the build array. A top chain walks the top
// line from the corner to the right and a left chain walks the left line
// downwards, fetching available units from the stores (or the line buffer at a
// CTU's top edge) and filling unavailable runs as the substitution of H.266
// gives, since the left line's available samples always form a run from its top.
// Units that an earlier TU has yet to write back are left to the write-back
// bypass, which writes every beat that crosses the lines of the job holding the
// array, and fills that copy such a sample become runs written along with it.
// A build may start while the job before still holds the array: its chains then
// hold their writes, and the beats it needs wait in the write-back history.
module ipred_refbuild_build
  import ipred_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  // job, parameters held from the cycle after start to done
  input  logic                       start,
  input  logic                       angular,
  input  logic [1:0]                 cidx,
  input  logic [6:0]                 x,
  input  logic [6:0]                 y,
  input  logic [1:0]                 reference_line,
  input  logic [7:0]                 ref_width,
  input  logic [7:0]                 ref_height,
  input  logic signed [8:0]          top_row,
  input  logic signed [8:0]          left_column,
  input  logic [7:0]                 top_last,
  input  logic [7:0]                 left_last,
  input  logic [32:0]                top_available,
  input  logic [5:0]                 lead_unit,
  input  logic [7:0]                 lead_entry,
  input  logic [7:0]                 left_count,
  input  logic [2:0]                 corner_kind,
  input  logic                       corner_unused,
  input  logic                       corner_pending,
  input  logic                       next_clock,
  input  logic [1:0]                 next_cidx,
  input  logic [6:0]                 next_x,
  input  logic [6:0]                 next_y,
  input  logic [2:0]                 next_corner_kind,
  input  logic                       next_corner_store,
  input  logic [11:0]                corner_id,
  input  logic                       smooth,
  input  logic [13:0]                line_position,
  input  logic                       corner_latched,
  input  logic [9:0]                 corner_latch,
  input  logic [3:0]                 pending_valid,
  input  logic [3:0][6:0]            pending_left,
  input  logic [3:0][6:0]            pending_top,
  input  logic [3:0][7:0]            pending_right,
  input  logic [3:0][7:0]            pending_bottom,
  input  logic [3:0][7:0]            pending_top_end,
  input  logic [3:0][7:0]            pending_left_end,
  output logic                       done,
  input  logic                       abort,

  // the array: held by this build (own, from the cycle after own_next) or by
  // the job before, which waits for its producers' write-back; it is not open
  // in the cycle it changes hands
  input  logic                       own_next,
  input  logic                       finish,
  input  logic                       array_open,
  input  logic [1:0]                 array_cidx,
  input  logic signed [8:0]          array_top_row,
  input  logic signed [8:0]          array_left_column,
  input  logic [7:0]                 array_top_last,
  input  logic [7:0]                 array_left_last,

  // runs of the job holding the array
  output logic                       runs_known,
  output logic                       runs_idle,

  // early offer: the second beat of the held job's last producer
  input  logic                       second_valid,
  input  logic [6:0]                 second_x,
  input  logic [6:0]                 second_y,
  input  logic [2:0]                 second_log2_width,
  input  logic [2:0]                 second_log2_height,
  input  logic                       built,
  output logic                       early_ready,
  input  logic                       early_armed,
  input  logic                       early_land,

  // neighbour store reads
  output logic [1:0]                 store_request,
  output logic [1:0][5:0]            store_address,
  input  logic                       stores_busy,
  input  logic [1:0]                 store_free,
  input  logic [1:0]                 store_valid,
  input  logic [1:0][255:0]          store_data,

  // line buffer reads
  output logic                       line_request,
  output logic [8:0]                 line_word,
  input  logic                       line_grant,
  input  logic                       line_valid,
  input  logic [239:0]               line_data,

  // write-back bypass
  input  logic                       writeback_valid,
  input  writeback_t                 writeback,

  // the array and its next state; entry 0 of the left line is the corner, top[0]
  output logic [REF_LENGTH-1:0][9:0] top,
  output logic [REF_LENGTH-1:0][9:0] left,
  output logic [REF_LENGTH-1:0][9:0] top_next,
  output logic [REF_LENGTH-1:0][9:0] left_next
);

  // corner sources
  localparam logic [2:0] CORNER_ABOVE = 3'd0;
  localparam logic [2:0] CORNER_NH_UNIT = 3'd1;
  localparam logic [2:0] CORNER_NOTCH_R = 3'd2;
  localparam logic [2:0] CORNER_NOTCH_L = 3'd3;
  localparam logic [2:0] CORNER_NV_UNIT = 3'd4;

  // unit kinds and fill sources of the chains
  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_PENDING = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] SOURCE_RUNNING = 2'd0;
  localparam logic [1:0] SOURCE_LEFT1 = 2'd1;
  localparam logic [1:0] SOURCE_LEAD = 2'd2;

  // store word addresses, as in the neighbour store
  function automatic logic [5:0] nh_address(input logic [1:0] component, input logic [4:0] group);
    if (component == 2'd0) begin
      return {2'b00, group[4:1]};
    end
    return {2'b10, component[1], group[3:1]};
  endfunction

  function automatic logic [5:0] nv_address(input logic [1:0] component, input logic [4:0] group);
    if (component == 2'd0) begin
      return {2'b01, group[4:1]};
    end
    return {2'b11, component[1], group[3:1]};
  endfunction

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_RUN,
    STATE_DONE
  } state_t;

  state_t state;
  logic   setup;
  logic   running;
  logic   setup_top_watch;
  logic   setup_left_watch;
  logic   setup_fill;
  logic   setup_corner;
  logic   setup_top;
  logic   setup_left;
  logic   running_top;
  logic   running_left;
  logic   luma;
  logic [2:0] r;

  assign luma = cidx == 2'd0;
  assign r = (reference_line == 2'd2) ? 3'd3 : {1'b0, reference_line};

  // line geometry
  logic [5:0]        top_units;
  logic [5:0]        row_first;
  logic [5:0]        row_last;

  assign top_units = ref_width[7:2];
  assign row_first = {1'b0, y[6:2]};
  assign row_last = 6'(({1'b0, y} + ref_height - 8'd1) >> 2);

  // lead: the first available sample of the top line when the left line has none
  logic lead_none;
  logic backfill;

  assign lead_none = top_available == '0;
  assign backfill = left_count == 8'd0 && !lead_none && lead_unit != 6'd0;

  // pending producers: a rectangle holds a sample of a line
  function automatic logic pending_at(input logic signed [8:0] column, input logic signed [8:0] row);
    logic hit;
    hit = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (pending_valid[p] && column >= 0 && row >= 0
          && 9'(pending_left[p]) <= column && column < $signed({1'b0, pending_right[p]})
          && 9'(pending_top[p]) <= row && row < $signed({1'b0, pending_bottom[p]})) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // state
  logic top_idle;
  logic left_idle;
  logic top_finishing;
  logic left_finishing;
  logic corner_finished;
  logic corner_done;
  logic top_issued;
  logic left_issued;

  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      STATE_SETUP: state_next = STATE_RUN;
      STATE_RUN: begin
        if (done) begin
          state_next = start ? STATE_SETUP : STATE_DONE;
        end
      end
      default: if (start) state_next = STATE_SETUP;
    endcase
    if (rst || abort) begin
      state_next = STATE_IDLE;
    end
  end

  // Setup and running are flags of their own, as they enable most of the
  // build, with a copy for each large group of their loads: each line's
  // watches, the fill values, the corner and each chain. The copies load only
  // when they change, so that synthesis does not merge them.
  always_ff @(posedge clk) begin
    logic setup_next;
    logic running_next;
    setup_next = state_next == STATE_SETUP;
    running_next = state_next == STATE_RUN;
    state <= state_next;
    setup <= setup_next;
    running <= running_next;
    if (setup_top_watch != setup_next) begin
      setup_top_watch <= setup_next;
    end
    if (setup_left_watch != setup_next) begin
      setup_left_watch <= setup_next;
    end
    if (setup_fill != setup_next) begin
      setup_fill <= setup_next;
    end
    if (setup_corner != setup_next) begin
      setup_corner <= setup_next;
    end
    if (setup_top != setup_next) begin
      setup_top <= setup_next;
    end
    if (setup_left != setup_next) begin
      setup_left <= setup_next;
    end
    if (running_top != running_next) begin
      running_top <= running_next;
    end
    if (running_left != running_next) begin
      running_left <= running_next;
    end
  end

  // Ownership is registered here, in five copies for the groups of its
  // loads: the chains' writes, their finish, each line's bypass, and the
  // runs' select. The copies load only when they change, so that synthesis
  // merges them neither with each other nor with the builder's array_build.
  logic own;
  logic own_finish;
  logic own_top;
  logic own_left;
  logic own_runs;

  always_ff @(posedge clk) begin
    if (rst) begin
      own <= 1'b0;
      own_finish <= 1'b0;
      own_top <= 1'b0;
      own_left <= 1'b0;
      own_runs <= 1'b0;
    end else begin
      if (own != own_next) begin
        own <= own_next;
      end
      if (own_finish != own_next) begin
        own_finish <= own_next;
      end
      if (own_top != own_next) begin
        own_top <= own_next;
      end
      if (own_left != own_next) begin
        own_left <= own_next;
      end
      if (own_runs != own_next) begin
        own_runs <= own_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // array writes: one bypass and one chain write per line, in 8 lanes

  typedef struct packed {
    logic            valid;
    logic [7:0]      first;
    logic [3:0]      count;
    logic [7:0]      stop;
    logic [7:0][9:0] samples;
  } write_t;

  write_t top_bypass_write;
  write_t left_bypass_write;
  write_t top_array_write;
  write_t left_array_write;
  write_t top_chain_write;
  write_t left_chain_write;

  // a write clipped to entries 0 .. last
  function automatic write_t clip(input logic valid, input logic signed [9:0] first, input logic [3:0] count,
                                  input logic [7:0][9:0] samples, input logic [7:0] last);
    write_t w;
    logic signed [9:0] end_entry;
    logic        [2:0] skip;
    w.valid = valid;
    skip = 3'(-first);
    w.first = 8'(first);
    w.samples = samples;
    end_entry = first + $signed({6'b0, count});
    if (end_entry > $signed({2'b0, last}) + 10'sd1) begin
      end_entry = $signed({2'b0, last}) + 10'sd1;
    end
    // a write that starts eight or more entries before the line is empty, so three bits of the skip do
    if (first < 0) begin
      w.first = '0;
      for (int level = 0; level < 3; level++) begin
        if (skip[level]) begin
          w.samples = w.samples >> (10 << level);
        end
      end
    end
    w.stop = 8'(end_entry);
    if (end_entry <= $signed({2'b0, w.first})) begin
      w.valid = 1'b0;
      w.count = '0;
    end else begin
      w.count = 4'(end_entry - $signed({2'b0, w.first}));
    end
    return w;
  endfunction

  // ---------------------------------------------------------------------------
  // write-back bypass: the row of a beat on the top line, its column on the left line

  typedef struct packed {
    write_t top;
    write_t left;
  } beat_write_t;

  function automatic beat_write_t map_beat(input logic open, input logic signed [8:0] row,
                                           input logic signed [8:0] column, input logic [7:0] top_end,
                                           input logic [7:0] left_end, input writeback_t beat);
    beat_write_t       result;
    logic [3:0]        columns;
    logic [3:0]        rows;
    logic signed [9:0] row_offset;
    logic signed [9:0] column_offset;
    logic [2:0]        row_index;
    logic [2:0]        column_index;
    logic [7:0][9:0]   top_samples;
    logic [7:0][9:0]   left_samples;
    columns = (beat.log2_width >= 3'd3) ? 4'd8 : 4'(4'd1 << beat.log2_width);
    rows = (beat.log2_width >= 3'd3) ? 4'd1 : 4'(4'd8 >> beat.log2_width);
    row_offset = 10'(row) - $signed({3'b0, beat.y});
    column_offset = 10'(column) - $signed({3'b0, beat.x});
    row_index = row_offset[2:0];
    column_index = column_offset[2:0];
    for (int t = 0; t < 8; t++) begin
      case (beat.log2_width)
        3'd0: top_samples[t] = beat.samples[row_index];
        3'd1: top_samples[t] = beat.samples[{row_index[1:0], 1'b0} + 3'(t & 1)];
        3'd2: top_samples[t] = beat.samples[{row_index[0], 2'b00} + 3'(t & 3)];
        default: top_samples[t] = beat.samples[t];
      endcase
      case (beat.log2_width)
        3'd0: left_samples[t] = beat.samples[t];
        3'd1: left_samples[t] = beat.samples[{t[1:0], column_index[0]}];
        3'd2: left_samples[t] = beat.samples[{t[0], column_index[1:0]}];
        default: left_samples[t] = beat.samples[column_index];
      endcase
    end
    result.top = clip(open && row_offset >= 0 && row_offset < $signed({6'b0, rows}),
                      $signed({3'b0, beat.x}) - 10'(column), columns, top_samples, top_end);
    result.left = clip(open && column_offset >= 0 && column_offset < $signed({6'b0, columns}),
                       $signed({3'b0, beat.y}) - 10'(row), rows, left_samples, left_end);
    return result;
  endfunction

  // one of eight samples, ORed under a decoded index
  function automatic logic [9:0] pick(input logic [7:0][9:0] samples, input logic [2:0] index);
    logic [9:0] value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value |= {10{index == 3'(i)}} & samples[i];
    end
    return value;
  endfunction

  // The same write with each sample already in the lane of its entry (entry
  // mod 8), so that neither the clip nor the array has to shift it.
  function automatic beat_write_t map_lanes(input logic open, input logic signed [8:0] row,
                                            input logic signed [8:0] column, input logic [7:0] top_end,
                                            input logic [7:0] left_end, input writeback_t beat);
    beat_write_t result;
    logic [2:0]  row_index;
    logic [2:0]  column_index;
    logic [2:0]  top_first;
    logic [2:0]  left_first;
    result = map_beat(open, row, column, top_end, left_end, beat);
    row_index = 3'(row) - beat.y[2:0];
    column_index = 3'(column) - beat.x[2:0];
    top_first = beat.x[2:0] - 3'(column);
    left_first = beat.y[2:0] - 3'(row);
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] t;
      logic [2:0] top_index;
      logic [2:0] left_index;
      t = 3'(lane) - top_first;
      case (beat.log2_width)
        3'd0: top_index = row_index;
        3'd1: top_index = {row_index[1:0], t[0]};
        3'd2: top_index = {row_index[0], t[1:0]};
        default: top_index = t;
      endcase
      t = 3'(lane) - left_first;
      case (beat.log2_width)
        3'd0: left_index = t;
        3'd1: left_index = {t[1:0], column_index[0]};
        3'd2: left_index = {t[0], column_index[1:0]};
        default: left_index = column_index;
      endcase
      result.top.samples[lane] = pick(beat.samples, top_index);
      result.left.samples[lane] = pick(beat.samples, left_index);
    end
    return result;
  endfunction

  // The array takes the beat on the lines of the job that holds it. The build
  // sees the beats only while it owns the array: before, the beats it needs
  // wait in the write-back history, and a fill that copies one of them is
  // deferred.
  beat_write_t array_map;

  assign array_map = map_lanes(writeback_valid && array_open && writeback.cidx == array_cidx, array_top_row,
                               array_left_column, array_top_last, array_left_last, writeback);

  // the mapped beat is registered before it reaches the array
  always_ff @(posedge clk) begin
    if (rst) begin
      top_array_write.valid <= 1'b0;
      left_array_write.valid <= 1'b0;
    end else begin
      top_array_write <= array_map.top;
      left_array_write <= array_map.left;
    end
  end

  always_comb begin
    top_bypass_write = top_array_write;
    left_bypass_write = left_array_write;
    top_bypass_write.valid = own_top && top_array_write.valid;
    left_bypass_write.valid = own_left && left_array_write.valid;
  end

  // A write spread over the array: the block of eight entries holding its
  // first entry, and its lanes from that block's start, over two blocks.
  localparam int BLOCKS = (REF_LENGTH + 7) / 8;

  typedef struct packed {
    logic [BLOCKS-1:0] block;
    logic [15:0]       span;
  } spread_t;

  function automatic spread_t spread(input logic valid, input logic [7:0] first, input logic [3:0] count);
    spread_t result;
    result.span = {16{valid}} & (16'((16'd1 << count) - 16'd1) << first[2:0]);
    for (int block = 0; block < BLOCKS; block++) begin
      result.block[block] = valid && first[7:3] == 5'(block);
    end
    return result;
  endfunction

  function automatic logic [REF_LENGTH-1:0] entries_of(input spread_t w);
    logic [REF_LENGTH-1:0] enable;
    for (int e = 0; e < REF_LENGTH; e++) begin
      enable[e] = w.block[e / 8] && w.span[e % 8];
      if (e >= 8) begin
        enable[e] = enable[e] || (w.block[e / 8 - 1] && w.span[8 + e % 8]);
      end
    end
    return enable;
  endfunction

  function automatic logic [7:0][9:0] lane_data(input write_t w);
    logic [7:0][9:0] lanes;
    for (int lane = 0; lane < 8; lane++) begin
      lanes[lane] = pick(w.samples, 3'(lane) - w.first[2:0]);
    end
    return lanes;
  endfunction

  // Chain writes are registered like the bypass, and each entry takes the
  // bypass or the chain on lanes of its own: the two never write one entry.
  // a deferred fill run: entries first .. last copy the sample at a source entry
  typedef struct packed {
    logic       valid;
    logic       known;
    logic [9:0] value;
    logic       source_top;
    logic [7:0] source_entry;
    logic [7:0] first;
    logic [7:0] last;
    logic [3:0] count;
  } run_t;

  run_t [1:0]      array_run;
  logic [1:0]      run_fire;
  logic [1:0][9:0] run_value;
  spread_t [1:0]   run_spread;
  write_t          top_land;
  write_t          left_land;
  spread_t         top_land_spread;
  spread_t         left_land_spread;
  logic            top_land_armed;
  logic            left_land_armed;
  write_t          top_chain_held;
  write_t          left_chain_held;
  spread_t         top_held_spread;
  spread_t         left_held_spread;

  // the chains write only while the build owns the array
  always_ff @(posedge clk) begin
    top_chain_held <= top_chain_write;
    left_chain_held <= left_chain_write;
    top_held_spread <= spread(!rst && own && top_chain_write.valid, top_chain_write.first, top_chain_write.count);
    left_held_spread <= spread(!rst && own && left_chain_write.valid, left_chain_write.first,
                               left_chain_write.count);
    if (rst) begin
      top_chain_held.valid <= 1'b0;
      left_chain_held.valid <= 1'b0;
    end else begin
      top_chain_held.valid <= own && top_chain_write.valid;
      left_chain_held.valid <= own && left_chain_write.valid;
    end
  end

  // The chain port takes the build's own chain while it owns the array, and
  // otherwise the landing second beat while that is armed, or a run. The
  // three come spread from registers, so that the late terms, the landing
  // beat's valid and a run's fire, gate only the blocks.
  always_comb begin
    logic [REF_LENGTH-1:0] top_bypass_enable;
    logic [REF_LENGTH-1:0] left_bypass_enable;
    logic [REF_LENGTH-1:0] top_chain_enable;
    logic [REF_LENGTH-1:0] left_chain_enable;
    logic [7:0][9:0]       top_bypass_data;
    logic [7:0][9:0]       left_bypass_data;
    logic [7:0][9:0]       top_chain_data;
    logic [7:0][9:0]       left_chain_data;
    spread_t               top_port;
    spread_t               left_port;
    top_bypass_enable = entries_of(spread(top_array_write.valid, top_array_write.first, top_array_write.count));
    left_bypass_enable = entries_of(spread(left_array_write.valid, left_array_write.first, left_array_write.count));
    top_port.block = top_held_spread.block | (top_land_spread.block & {BLOCKS{early_land}})
                     | (run_spread[0].block & {BLOCKS{run_fire[0]}});
    top_port.span = top_held_spread.span | (top_land_spread.span & {16{early_armed}})
                    | (run_spread[0].span & {16{run_fire[0]}});
    left_port.block = left_held_spread.block | (left_land_spread.block & {BLOCKS{early_land}})
                      | (run_spread[1].block & {BLOCKS{run_fire[1]}});
    left_port.span = left_held_spread.span | (left_land_spread.span & {16{early_armed}})
                     | (run_spread[1].span & {16{run_fire[1]}});
    top_chain_enable = entries_of(top_port);
    left_chain_enable = entries_of(left_port);
    top_bypass_data = top_array_write.samples;
    left_bypass_data = left_array_write.samples;
    // the landing beat and the runs come in lane order already
    if (top_chain_held.valid) begin
      top_chain_data = lane_data(top_chain_held);
    end else begin
      top_chain_data = top_land_armed ? top_land.samples : {8{run_value[0]}};
    end
    if (left_chain_held.valid) begin
      left_chain_data = lane_data(left_chain_held);
    end else begin
      left_chain_data = left_land_armed ? left_land.samples : {8{run_value[1]}};
    end
    // one source an entry, its three conditions decoded once for the ten bits
    for (int e = 0; e < REF_LENGTH; e++) begin
      logic top_chain_only;
      logic top_hold;
      logic left_chain_only;
      logic left_hold;
      top_chain_only = top_chain_enable[e] && !top_bypass_enable[e];
      top_hold = !top_chain_enable[e] && !top_bypass_enable[e];
      left_chain_only = left_chain_enable[e] && !left_bypass_enable[e];
      left_hold = !left_chain_enable[e] && !left_bypass_enable[e];
      top_next[e] = ({10{top_bypass_enable[e]}} & top_bypass_data[e % 8]) | ({10{top_chain_only}} & top_chain_data[e % 8])
                    | ({10{top_hold}} & top[e]);
      left_next[e] = ({10{left_bypass_enable[e]}} & left_bypass_data[e % 8])
                     | ({10{left_chain_only}} & left_chain_data[e % 8]) | ({10{left_hold}} & left[e]);
    end
    left_next[0] = top_next[0];
  end

  logic [REF_LENGTH-1:1][9:0] left_store;

  always_ff @(posedge clk) begin
    top <= top_next;
    left_store <= left_next[REF_LENGTH-1:1];
  end

  assign left = {left_store, top[0]};

  // value of an entry in a bypass write, whose samples sit in the lanes of their entries
  // the bypass writes come from clip, which keeps their end for this compare
  function automatic logic hit(input write_t w, input logic [7:0] entry);
    return w.valid && entry >= w.first && entry < w.stop;
  endfunction

  function automatic logic [9:0] value_at(input write_t w, input logic [7:0] entry);
    return pick(w.samples, entry[2:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // watches: ends of pending producers on each line, left[1] and the lead

  logic [3:0]       top_watch_valid;
  logic [3:0][7:0]  top_watch_entry;
  logic [3:0]       top_watch_known;
  logic [3:0][9:0]  top_watch_value;
  logic [3:0]       left_watch_valid;
  logic [3:0][7:0]  left_watch_entry;
  logic [3:0]       left_watch_known;
  logic [3:0][9:0]  left_watch_value;

  // end entries of the pending producers; the bypass may already write them in the setup cycle
  logic [3:0]      setup_top_valid;
  logic [3:0][7:0] setup_top_entry;
  logic [3:0]      setup_left_valid;
  logic [3:0][7:0] setup_left_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      setup_top_valid[p] = pending_valid[p] && top_row >= 0 && 9'(pending_top[p]) <= top_row
                           && top_row < $signed({1'b0, pending_bottom[p]});
      setup_top_entry[p] = pending_top_end[p];
      setup_left_valid[p] = pending_valid[p] && left_column >= 0 && 9'(pending_left[p]) <= left_column
                            && left_column < $signed({1'b0, pending_right[p]});
      setup_left_entry[p] = pending_left_end[p];
    end
  end

  always_ff @(posedge clk) begin
    if (setup_top_watch) begin
      top_watch_valid <= setup_top_valid;
      top_watch_entry <= setup_top_entry;
    end
    if (setup_left_watch) begin
      left_watch_valid <= setup_left_valid;
      left_watch_entry <= setup_left_entry;
    end
    for (int p = 0; p < 4; p++) begin
      logic [7:0] top_entry;
      logic [7:0] left_entry;
      top_entry = setup_top_watch ? setup_top_entry[p] : top_watch_entry[p];
      left_entry = setup_left_watch ? setup_left_entry[p] : left_watch_entry[p];
      if (setup_top_watch) begin
        top_watch_known[p] <= hit(top_bypass_write, top_entry);
      end else if (!top_watch_known[p] && hit(top_bypass_write, top_entry)) begin
        top_watch_known[p] <= 1'b1;
      end
      if (setup_left_watch) begin
        left_watch_known[p] <= hit(left_bypass_write, left_entry);
      end else if (!left_watch_known[p] && hit(left_bypass_write, left_entry)) begin
        left_watch_known[p] <= 1'b1;
      end
      if ((setup_top_watch || !top_watch_known[p]) && hit(top_bypass_write, top_entry)) begin
        top_watch_value[p] <= value_at(top_bypass_write, top_entry);
      end
      if ((setup_left_watch || !left_watch_known[p]) && hit(left_bypass_write, left_entry)) begin
        left_watch_value[p] <= value_at(left_bypass_write, left_entry);
      end
    end
  end

  // lookup of a chain's watched entry, with the bypass write of this cycle
  function automatic logic [10:0] lookup(input logic [7:0] entry, input write_t w, input logic [3:0] valid,
                                         input logic [3:0][7:0] entries, input logic [3:0] known,
                                         input logic [3:0][9:0] values);
    logic [10:0] result;
    result = '0;
    if (hit(w, entry)) begin
      result = {1'b1, value_at(w, entry)};
    end
    for (int p = 0; p < 4; p++) begin
      if (valid[p] && known[p] && entries[p] == entry) begin
        result = {1'b1, values[p]};
      end
    end
    return result;
  endfunction

  // left[1] and the lead, from the chains or the bypass
  logic       left1_valid;
  logic [9:0] left1_value;
  logic       lead_valid;
  logic [9:0] lead_value;
  logic       corner_raw_valid;
  logic [9:0] corner_raw;

  logic       top_processed;
  logic [7:0] top_processed_first;
  logic [9:0] top_processed_value;
  logic       left_processed;
  logic [7:0] left_processed_first;
  logic [9:0] left_processed_value;

  always_ff @(posedge clk) begin
    if (setup_fill) begin
      left1_valid <= hit(left_bypass_write, 8'd1);
      left1_value <= value_at(left_bypass_write, 8'd1);
      lead_valid <= lead_none || hit(top_bypass_write, lead_entry);
      lead_value <= lead_none ? 10'd512 : value_at(top_bypass_write, lead_entry);
      corner_raw_valid <= 1'b0;
    end else begin
      if (!left1_valid && left_processed && left_processed_first == 8'd1) begin
        left1_valid <= 1'b1;
        left1_value <= left_processed_value;
      end else if (!left1_valid && hit(left_bypass_write, 8'd1)) begin
        left1_valid <= 1'b1;
        left1_value <= value_at(left_bypass_write, 8'd1);
      end
      if (!lead_valid && top_processed && top_processed_first == lead_entry) begin
        lead_valid <= 1'b1;
        lead_value <= top_processed_value;
      end else if (!lead_valid && hit(top_bypass_write, lead_entry)) begin
        lead_valid <= 1'b1;
        lead_value <= value_at(top_bypass_write, lead_entry);
      end
      if (!corner_raw_valid && top_processed && top_processed_first == 8'd0) begin
        corner_raw_valid <= 1'b1;
        corner_raw <= top_processed_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // deferred runs: per line, the entries first .. last copy a source sample that
  // a pending producer still owes; the build's run passes to the job holding
  // the array when the build is done, and lands with its source

  run_t [1:0]       build_run;
  run_t [1:0]       owner_run;
  logic [1:0]       defer_request;
  logic [1:0]       defer_chained;
  logic [1:0][7:0]  defer_first;
  logic [1:0][7:0]  defer_last;
  logic [1:0][1:0]  defer_source;
  logic [1:0][7:0]  defer_entry;
  logic [1:0]       defer_ok;
  logic             left1_pending;
  logic             lead_pending;

  // Done is raised for one cycle, in which the job may already transfer. For
  // an angular job a chain whose last unit leaves now counts as idle: its
  // write is held a cycle, and the predictor takes the job no earlier than
  // the cycle after the offer, when that write is in the array's next state.
  // A line with a deferred run waits, as the run fires through the same port
  // in the cycle after done.
  assign done = running && top_issued && left_issued && (top_idle || (angular && top_finishing && !build_run[0].valid))
                && (left_idle || (angular && left_finishing && !build_run[1].valid)) && corner_done && finish;

  // A run is written in one go: its span from the first entry's lane fits two
  // blocks of eight, so it ends before its first block's start plus 15. One
  // unit always fits.
  function automatic logic [7:0] run_end(input logic [4:0] first_block);
    return {first_block, 3'b000} + 8'd15;
  endfunction

  function automatic logic [10:0] source_hit(input run_t run, input write_t top_write, input write_t left_write);
    write_t w;
    w = run.source_top ? top_write : left_write;
    return {hit(w, run.source_entry), value_at(w, run.source_entry)};
  endfunction

  // source of a deferred fill: its own line's running entry, left[1] or the lead
  logic [1:0]      defer_top;
  logic [1:0][7:0] defer_source_entry;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      logic source_ok;
      logic same;
      case (defer_source[line])
        SOURCE_LEFT1: begin
          source_ok = left1_pending;
          defer_top[line] = 1'b0;
          defer_source_entry[line] = 8'd1;
        end
        SOURCE_LEAD: begin
          source_ok = lead_pending;
          defer_top[line] = 1'b1;
          defer_source_entry[line] = lead_entry;
        end
        default: begin
          source_ok = 1'b1;
          defer_top[line] = line == 0;
          defer_source_entry[line] = defer_entry[line];
        end
      endcase
      same = defer_chained[line] || (build_run[line].source_top == defer_top[line]
                                     && build_run[line].source_entry == defer_source_entry[line]);
      if (build_run[line].valid) begin
        defer_ok[line] = same && defer_first[line] == build_run[line].last + 8'd1
                         && defer_last[line] < run_end(build_run[line].first[7:3]);
      end else begin
        defer_ok[line] = !defer_chained[line] && source_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_fill) begin
      left1_pending <= pending_at(left_column, $signed({2'b0, y}) - $signed({6'b0, r}));
      lead_pending <= pending_at((lead_unit == 6'd0) ? left_column
                                                     : $signed({2'b0, x}) + $signed({1'b0, lead_unit - 6'd1, 2'b00}),
                                 top_row);
    end
  end

  // a run starts or grows with each deferred fill, and learns its source from the bypass
  always_ff @(posedge clk) begin
    for (int line = 0; line < 2; line++) begin
      run_t        fresh;
      logic [10:0] found;
      fresh = '{valid: 1'b1, known: 1'b0, value: '0, source_top: defer_top[line],
                source_entry: defer_source_entry[line], first: defer_first[line], last: defer_last[line],
                count: 4'(defer_last[line] - defer_first[line] + 8'd1)};
      found = source_hit(build_run[line].valid ? build_run[line] : fresh, top_bypass_write, left_bypass_write);
      if (rst || setup || abort) begin
        build_run[line].valid <= 1'b0;
      end else if (build_run[line].valid) begin
        if (defer_request[line] && defer_ok[line]) begin
          build_run[line].last <= defer_last[line];
          build_run[line].count <= 4'(defer_last[line] - build_run[line].first + 8'd1);
        end
        if (!build_run[line].known && found[10]) begin
          build_run[line].known <= 1'b1;
          build_run[line].value <= found[9:0];
        end
      end else if (defer_request[line] && defer_ok[line]) begin
        build_run[line] <= fresh;
        build_run[line].known <= found[10];
        build_run[line].value <= found[9:0];
      end
    end
  end

  // The array's runs are the build's while it owns the array and those of
  // the job holding it afterwards, and only the holder's runs fire: the
  // build's runs pass to the holder when the build is done and may fire from
  // the next cycle. A run is written through the chain port when that is
  // free: once its source is known, or in the cycle its source is in the
  // bypass write, so that both land together.
  assign array_run[0] = own_runs ? build_run[0] : owner_run[0];
  assign array_run[1] = own_runs ? build_run[1] : owner_run[1];

  assign runs_known = (!build_run[0].valid || build_run[0].known) && (!build_run[1].valid || build_run[1].known);
  assign runs_idle = !array_run[0].valid && !array_run[1].valid;

  // Whether the next bypass write holds a source entry, from the beat's
  // place as the mapping has it, so that a run's fire is registered.
  function automatic logic holds_source(input logic open, input logic signed [8:0] row,
                                        input logic signed [8:0] column, input logic [7:0] top_end,
                                        input logic [7:0] left_end, input writeback_t beat, input logic source_top,
                                        input logic [7:0] entry);
    logic [3:0]         columns;
    logic [3:0]         rows;
    logic signed [10:0] across;
    logic signed [10:0] along;
    columns = (beat.log2_width >= 3'd3) ? 4'd8 : 4'(4'd1 << beat.log2_width);
    rows = (beat.log2_width >= 3'd3) ? 4'd1 : 4'(4'd8 >> beat.log2_width);
    if (source_top) begin
      across = 11'(row) - $signed({4'b0, beat.y});
      along = 11'(column) + $signed({3'b0, entry}) - $signed({4'b0, beat.x});
      return open && across >= 0 && across < $signed({7'b0, rows}) && along >= 0
             && along < $signed({7'b0, columns}) && entry <= top_end;
    end
    across = 11'(column) - $signed({4'b0, beat.x});
    along = 11'(row) + $signed({3'b0, entry}) - $signed({4'b0, beat.y});
    return open && across >= 0 && across < $signed({7'b0, columns}) && along >= 0
           && along < $signed({7'b0, rows}) && entry <= left_end;
  endfunction

  // the holder's runs, their fire and spread registered a cycle ahead
  run_t [1:0] owner_next;
  logic [1:0] fire_next;
  logic [1:0] fire_held;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      logic [10:0] found;
      logic        source;
      found = source_hit(array_run[line], top_array_write, left_array_write);
      owner_next[line] = owner_run[line];
      if (rst || (own && !done)) begin
        owner_next[line].valid = 1'b0;
      end else if (done || owner_run[line].valid) begin
        owner_next[line] = array_run[line];
        owner_next[line].valid = array_run[line].valid && !run_fire[line];
        if (!array_run[line].known && found[10]) begin
          owner_next[line].known = 1'b1;
          owner_next[line].value = found[9:0];
        end
      end
      source = holds_source(writeback_valid && array_open && writeback.cidx == array_cidx, array_top_row,
                            array_left_column, array_top_last, array_left_last, writeback,
                            owner_next[line].source_top, owner_next[line].source_entry);
      fire_next[line] = !rst && !own_next && owner_next[line].valid && (owner_next[line].known || source);
    end
  end

  always_ff @(posedge clk) begin
    owner_run <= owner_next;
    fire_held <= fire_next;
    for (int line = 0; line < 2; line++) begin
      run_spread[line] <= spread(1'b1, owner_next[line].first, owner_next[line].count);
    end
  end

  // a run waits while the second beat is armed to land on its line
  assign run_fire[0] = fire_held[0] && !top_land_armed;
  assign run_fire[1] = fire_held[1] && !left_land_armed;

  logic [1:0] run_found;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      logic [10:0] found;
      found = source_hit(owner_run[line], top_array_write, left_array_write);
      run_found[line] = found[10];
      run_value[line] = owner_run[line].known ? owner_run[line].value : found[9:0];
    end
  end

  // the registered fire is the fire of this cycle's registers
  assert property (@(posedge clk) disable iff (rst)
                   run_fire[0] == (!top_chain_held.valid && !top_land_armed && !own && owner_run[0].valid
                                   && (owner_run[0].known || run_found[0])));
  assert property (@(posedge clk) disable iff (rst)
                   run_fire[1] == (!left_chain_held.valid && !left_land_armed && !own && owner_run[1].valid
                                   && (owner_run[1].known || run_found[1])));

  // ---------------------------------------------------------------------------
  // early offer: when the held job waits only for a producer of two beats, the
  // place of its second beat in the lines is known ahead. That write is
  // mapped with lane indices in place of samples, a run that continues it is
  // folded in once the job is built, and when the job transfers in the cycle
  // of the second beat the beat goes straight from the bypass into the next
  // state of the array, which the read array takes.

  writeback_t  second_beat;
  beat_write_t second_map;
  beat_write_t second_mapped;
  logic        second_mapped_valid;
  write_t      top_second;
  write_t      left_second;
  write_t      top_early;
  write_t      left_early;
  logic [1:0]  early_line_ok;

  always_comb begin
    second_beat = '0;
    second_beat.cidx = array_cidx;
    second_beat.x = second_x;
    second_beat.y = second_y;
    second_beat.log2_width = second_log2_width;
    second_beat.log2_height = second_log2_height;
    for (int i = 0; i < 8; i++) begin
      second_beat.samples[i] = 10'(i);
    end
  end

  assign second_map = map_beat(second_valid, array_top_row, array_left_column, array_top_last, array_left_last,
                               second_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_mapped_valid <= 1'b0;
    end else begin
      second_mapped_valid <= second_valid && array_open;
    end
    second_mapped <= second_map;
  end

  // The second beat lands through the chain port, which its line's run must
  // leave free: the run continues the beat, its source being the last entry
  // the beat writes on that line, and is folded into it. On a line the beat
  // does not cross, a run still waiting must take its source from the first
  // beat. The runs are the build's while it owns the array.
  function automatic write_t fold(input write_t w, input run_t run, input logic line_top, input logic in_beat,
                                  output logic ok);
    write_t     folded;
    logic [7:0] end_entry;
    logic [7:0] count;
    folded = w;
    end_entry = w.first + 8'(w.count) - 8'd1;
    count = run.last - w.first + 8'd1;
    if (w.valid) begin
      ok = !run.valid;
    end else begin
      ok = !run.valid || run.known || !in_beat;
    end
    if (run.valid && !run.known && w.valid && run.source_top == line_top && run.source_entry == end_entry
        && run.first == end_entry + 8'd1 && count <= 8'd8) begin
      ok = 1'b1;
      folded.count = 4'(count);
      for (int t = 0; t < 8; t++) begin
        if (4'(t) >= w.count) begin
          folded.samples[t] = w.samples[w.count - 4'd1];
        end
      end
    end
    return folded;
  endfunction

  always_comb begin
    run_t [1:0] runs;
    logic [1:0] in_beat;
    runs = array_run;
    for (int line = 0; line < 2; line++) begin
      in_beat[line] = hit(runs[line].source_top ? second_mapped.top : second_mapped.left, runs[line].source_entry);
    end
    top_second = fold(second_mapped.top, runs[0], 1'b1, in_beat[0], early_line_ok[0]);
    left_second = fold(second_mapped.left, runs[1], 1'b0, in_beat[1], early_line_ok[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_ready <= 1'b0;
      top_early.valid <= 1'b0;
      left_early.valid <= 1'b0;
      top_land_spread <= '0;
      left_land_spread <= '0;
    end else begin
      early_ready <= second_mapped_valid && array_open && built && &early_line_ok;
      top_early <= top_second;
      left_early <= left_second;
      top_land_spread <= spread(top_second.valid, top_second.first, top_second.count);
      left_land_spread <= spread(left_second.valid, left_second.first, left_second.count);
      top_early.samples <= lane_data(top_second);
      left_early.samples <= lane_data(left_second);
    end
  end

  // the second beat as it lands now, samples picked by their lane indices
  always_comb begin
    top_land = top_early;
    left_land = left_early;
    top_land.valid = top_early.valid && early_land;
    left_land.valid = left_early.valid && early_land;
    top_land_armed = top_early.valid && early_armed;
    left_land_armed = left_early.valid && early_armed;
    for (int t = 0; t < 8; t++) begin
      top_land.samples[t] = pick(writeback.samples, top_early.samples[t][2:0]);
      left_land.samples[t] = pick(writeback.samples, left_early.samples[t][2:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // store and line-buffer arbitration: the corner first, then the top chain, then the left chain

  logic [1:0]      corner_store_request;
  logic [1:0][5:0] corner_store_address;
  logic            corner_line_request;
  logic [1:0]      top_store_request;
  logic [1:0][5:0] top_store_address;
  logic            top_line_request;
  logic [8:0]      top_line_word;
  logic [1:0]      left_store_request;
  logic [1:0][5:0] left_store_address;
  logic [1:0]      corner_grant;
  logic [1:0]      top_grant;
  logic [1:0]      left_grant;
  logic            corner_line_grant;
  logic            top_line_grant;
  logic [8:0]      corner_line_word;

  // The grant is formed here from the build's own requests, as the stores
  // grant them (both macros together), so that no path runs from the other
  // users of the stores into the issue.
  always_comb begin
    logic [1:0] store_grant;
    for (int bank = 0; bank < 2; bank++) begin
      store_request[bank] = corner_store_request[bank] || top_store_request[bank] || left_store_request[bank];
    end
    for (int bank = 0; bank < 2; bank++) begin
      store_grant[bank] = !stores_busy && store_request[bank] && store_free[bank]
                          && (!store_request[1 - bank] || store_free[1 - bank]);
      corner_grant[bank] = corner_store_request[bank] && store_grant[bank];
      top_grant[bank] = !corner_store_request[bank] && top_store_request[bank] && store_grant[bank];
      left_grant[bank] = !corner_store_request[bank] && !top_store_request[bank] && left_store_request[bank]
                         && store_grant[bank];
      if (corner_store_request[bank]) begin
        store_address[bank] = corner_store_address[bank];
      end else if (top_store_request[bank]) begin
        store_address[bank] = top_store_address[bank];
      end else begin
        store_address[bank] = left_store_address[bank];
      end
    end
    corner_line_grant = corner_line_request && line_grant;
    top_line_grant = !corner_line_request && top_line_request && line_grant;
    line_request = corner_line_request || top_line_request;
    line_word = corner_line_request ? corner_line_word : top_line_word;
  end

  // Corner reads in flight, by store and for the line buffer. An abort or a
  // new setup drops every corner read issued before it, so that a word asked
  // for by an earlier attempt never lands in this attempt's wait.
  logic [1:0][2:0] corner_flight;
  logic [2:0]      line_corner;
  logic            corner_drop;

  assign corner_drop = abort || setup_corner;

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_flight <= '0;
      line_corner <= '0;
    end else if (corner_drop) begin
      for (int bank = 0; bank < 2; bank++) begin
        corner_flight[bank] <= {2'b00, corner_grant[bank] && !abort};
      end
      line_corner <= {2'b00, corner_line_grant && !abort};
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        corner_flight[bank] <= {corner_flight[bank][1:0], corner_grant[bank]};
      end
      line_corner <= {line_corner[1:0], corner_line_grant};
    end
  end

  logic [1:0] corner_arrive;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      corner_arrive[bank] = store_valid[bank] && corner_flight[bank][2];
    end
  end

  // ---------------------------------------------------------------------------
  // corner: the samples of the corner region, top[0..r] and left[1..r]

  typedef enum logic [1:0] {
    CORNER_IDLE,
    CORNER_LIVE,
    CORNER_WAIT,
    CORNER_READY
  } corner_state_t;

  corner_state_t corner_state;
  logic          corner_needed;
  logic          corner_two;
  logic          corner_from_latch;
  logic [4:0]    corner_group;
  logic [4:0]    corner_row_group;
  logic          live_bank;
  logic [5:0]    live_address;
  logic          slot_bank;
  logic          same_bank;
  logic          live_sent;
  logic          slot_sent;
  logic          live_wait;
  logic          slot_wait;
  logic          live_ask;
  logic          slot_ask;
  logic          live_grant;
  logic          slot_grant;
  logic [255:0]  live_word;
  logic [255:0]  slot_word;
  logic          live_here;
  logic          slot_here;
  logic [13:0]   corner_line;

  logic          corner_above;
  logic          corner_nv;
  logic          corner_nh;
  logic [5:0]    slot_address;

  assign corner_line_word = corner_line[13:5];

  // The corner's words and kind are registered on the job's clock from the
  // next job's place, and its other decodes in the setup cycle, away from the
  // job's wide fanout. A corner in the stores is asked for in the setup cycle
  // already, unless a pending producer holds it.
  logic       running_luma;
  logic [2:0] corner_r;
  logic [1:0] corner_row;
  logic [9:0] corner_latch_value;
  logic       corner_store;
  logic       first_live_ask;
  logic       first_slot_ask;

  assign corner_group = next_x[6:2];
  assign corner_row_group = (next_corner_kind == CORNER_NV_UNIT) ? 5'((next_y - 7'd1) >> 2) : next_y[6:2] - 5'd1;

  always_ff @(posedge next_clock) begin
    corner_store <= next_corner_store && next_corner_kind != CORNER_ABOVE;
    corner_two <= next_corner_kind == CORNER_NOTCH_R || next_corner_kind == CORNER_NOTCH_L;
    corner_above <= next_corner_kind == CORNER_ABOVE;
    corner_nv <= next_corner_kind == CORNER_NV_UNIT;
    corner_nh <= next_corner_kind == CORNER_NH_UNIT || next_corner_kind == CORNER_NOTCH_R;
    if (next_corner_kind == CORNER_NOTCH_L || next_corner_kind == CORNER_NV_UNIT) begin
      live_bank <= corner_row_group[0];
      live_address <= nv_address(next_cidx, corner_row_group);
      same_bank <= corner_row_group[0] == corner_group[0];
    end else begin
      live_bank <= !corner_group[0];
      live_address <= nh_address(next_cidx, corner_group - 5'd1);
      same_bank <= 1'b0;
    end
    slot_bank <= corner_group[0];
    slot_address <= nh_address(next_cidx, corner_group);
  end

  always_ff @(posedge clk) begin
    if (setup_corner) begin
      running_luma <= luma;
      corner_r <= r;
      corner_row <= y[1:0] - 2'd1;
      corner_latch_value <= corner_latch;
      corner_needed <= top_available[0] && !corner_pending && !corner_unused;
      corner_from_latch <= corner_kind == CORNER_ABOVE && x == 7'd0 && corner_latched;
    end
  end

  // the builder's registered flag agrees with the pending producers
  assert property (@(posedge clk) disable iff (rst) setup_corner |-> corner_pending == pending_at(left_column, top_row));

  assign first_live_ask = setup_corner && corner_store && !corner_pending;
  assign first_slot_ask = first_live_ask && corner_two && !same_bank;
  assign live_ask = first_live_ask
                    || (running && corner_state == CORNER_LIVE && corner_needed && !corner_from_latch && !live_sent);
  assign slot_ask = first_slot_ask
                    || (running && corner_state == CORNER_LIVE && corner_needed && corner_two && !slot_sent
                        && !(same_bank && !live_sent));

  always_comb begin
    corner_store_request = '0;
    corner_store_address = '0;
    corner_line_request = 1'b0;
    if (live_ask) begin
      if (corner_above) begin
        corner_line_request = 1'b1;
      end else begin
        corner_store_request[live_bank] = 1'b1;
        corner_store_address[live_bank] = live_address;
      end
    end
    if (slot_ask && !(live_ask && same_bank)) begin
      corner_store_request[slot_bank] = 1'b1;
      corner_store_address[slot_bank] = slot_address;
    end
  end

  assign live_grant = live_ask && (corner_above ? corner_line_grant : corner_grant[live_bank]);
  assign slot_grant = slot_ask && !(live_ask && same_bank) && corner_grant[slot_bank];

  // corner samples for lines 0, 1 and 3, from a unit or from a slot; a slot
  // counts when its tag names the capture, and a live word already overwritten
  // by the capture before its slot was written is read again
  logic [3:0][9:0] corner_top;
  logic [3:0][9:0] corner_left;
  logic            corner_retry;
  logic            live_match;
  logic            slot_match;

  always_comb begin
    logic [15:0][9:0] rows;
    logic [10:0][9:0] slot;
    logic             use_slot;
    corner_top = '0;
    corner_left = '0;
    rows = '0;
    slot = slot_word[239:130];
    use_slot = corner_two && slot_match;
    corner_retry = corner_two && !use_slot && live_match;
    if (corner_nh) begin
      rows[3:0] = live_word[39:0];
      rows[4] = live_word[49:40];
      rows[11:8] = live_word[89:50];
      rows[15:12] = live_word[129:90];
    end else begin
      rows = live_word[159:0];
    end
    if (!running_luma) begin
      if (use_slot) begin
        corner_top[0] = slot_word[49:40];
      end else if (corner_nv) begin
        corner_top[0] = live_word[10 * corner_row +: 10];
      end else begin
        corner_top[0] = live_word[39:30];
      end
    end else begin
      case (corner_r)
        3'd1: begin
          corner_top[1:0] = use_slot ? slot[2:1] : {rows[11], rows[10]};
          corner_left[1] = use_slot ? slot[3] : rows[14];
        end
        3'd3: begin
          corner_top = use_slot ? slot[7:4] : rows[3:0];
          corner_left[3:1] = use_slot ? slot[10:8] : {rows[12], rows[8], rows[4]};
        end
        default: begin
          corner_top[0] = use_slot ? slot[0] : rows[15];
          if (corner_nv) begin
            corner_top[0] = rows[{corner_row, 2'b11}];
          end
        end
      endcase
    end
    if (corner_above) begin
      corner_top[0] = '0;
      for (int column = 0; column < 24; column++) begin
        corner_top[0] |= {10{corner_line[4:0] == 5'(column)}} & live_word[10 * column +: 10];
      end
    end
    if (corner_from_latch) begin
      corner_top[0] = corner_latch_value;
    end
  end

  // arrivals; in a shared macro the live word comes back first
  always_comb begin
    if (corner_above) begin
      live_here = live_wait && line_valid && line_corner[2];
    end else begin
      live_here = live_wait && corner_arrive[live_bank];
    end
    slot_here = slot_wait && corner_arrive[slot_bank] && !(same_bank && live_wait);
  end

  corner_state_t corner_state_next;
  logic          live_wait_next;
  logic          slot_wait_next;

  always_comb begin
    corner_state_next = corner_state;
    live_wait_next = live_wait;
    slot_wait_next = slot_wait;
    if (rst || setup_corner) begin
      corner_state_next = rst ? CORNER_IDLE : CORNER_LIVE;
      live_wait_next = !rst && live_grant;
      slot_wait_next = !rst && slot_grant;
    end else if (running) begin
      case (corner_state)
        CORNER_LIVE: begin
          if (!corner_needed || corner_from_latch) begin
            corner_state_next = CORNER_READY;
          end else if ((live_sent || live_grant) && (!corner_two || slot_sent || slot_grant)) begin
            corner_state_next = CORNER_WAIT;
          end
        end
        CORNER_WAIT: begin
          if (!live_wait && !slot_wait) begin
            corner_state_next = corner_retry ? CORNER_LIVE : CORNER_READY;
          end
        end
        default: ;
      endcase
      live_wait_next = (live_wait && !live_here) || live_grant;
      slot_wait_next = (slot_wait && !slot_here) || slot_grant;
    end
  end

  always_ff @(posedge clk) begin
    corner_state <= corner_state_next;
    live_wait <= live_wait_next;
    slot_wait <= slot_wait_next;
    if (rst || setup_corner) begin
      live_sent <= !rst && live_grant;
      slot_sent <= !rst && slot_grant;
    end else if (running) begin
      case (corner_state)
        CORNER_LIVE: begin
          live_sent <= live_sent || live_grant;
          slot_sent <= slot_sent || slot_grant;
        end
        CORNER_WAIT: begin
          if (!live_wait && !slot_wait) begin
            live_sent <= 1'b0;
            slot_sent <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // corner words, each on its own gated clock
  logic live_clock;
  logic slot_clock;

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (live_here),
    .test_enable (test_enable),
    .gated_clk   (live_clock)
  );

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_here),
    .test_enable (test_enable),
    .gated_clk   (slot_clock)
  );

  // the tags are compared as the words arrive, and a word the store flags stale in bit 252 never matches
  always_ff @(posedge live_clock) begin
    live_word <= corner_above ? {16'd0, line_data} : store_data[live_bank];
    live_match <= !corner_above && store_data[live_bank][252:240] == {1'b0, corner_id};
  end

  always_ff @(posedge slot_clock) begin
    slot_word <= store_data[slot_bank];
    slot_match <= store_data[slot_bank][252:240] == {1'b0, corner_id};
  end

  // The corner counts from the cycle after its last word arrives. It ends
  // the build, so it is registered from the next state of the corner, in a
  // copy for the chains' heads and one for the build's done. The done copy
  // loads only when it changes, so that synthesis does not merge the two.
  always_ff @(posedge clk) begin
    logic live_match_next;
    logic slot_match_next;
    logic retry_next;
    logic finished_next;
    live_match_next = live_here ? !corner_above && store_data[live_bank][252:240] == {1'b0, corner_id} : live_match;
    slot_match_next = slot_here ? store_data[slot_bank][252:240] == {1'b0, corner_id} : slot_match;
    retry_next = corner_two && !slot_match_next && live_match_next;
    finished_next = corner_state_next == CORNER_READY
                    || (corner_state_next == CORNER_WAIT && !live_wait_next && !slot_wait_next && !retry_next);
    corner_finished <= finished_next;
    if (corner_done != finished_next) begin
      corner_done <= finished_next;
    end
  end

  // ---------------------------------------------------------------------------
  // top chain: the corner region (unit 0), then units 1 .. width/4; with a lead,
  // from the lead unit on, and the units before it filled with the lead at the end

  logic [5:0]  top_index;
  logic        top_phase;
  logic        top_backfilled;
  logic        early_backfill;

  // Without smoothing the units before the lead are filled right after the
  // lead unit, so that they do not wait behind units the bypass still owes.
  assign early_backfill = backfill && !smooth;
  logic [13:0] top_line;
  logic        top_line_loaded;
  logic [4:0]  top_word_start;
  logic [4:0]  top_word_end;

  logic        top_issue_valid;
  logic [1:0]  top_issue_kind;
  logic [7:0]  top_issue_first;
  logic [2:0]  top_issue_count;
  logic [1:0]  top_issue_source;
  logic        top_issue_read;
  logic        top_issue_corner;
  logic [7:0]  top_issue_payload;
  logic        top_issue_grant;
  logic        top_issue_go;
  logic        top_issue_room;
  logic [4:0]  top_group;
  logic        top_line_read;

  // A unit's place in the line depends on its index and the job alone, so
  // the unit a step or a jump ahead is worked out from registers and the
  // current one is registered. The producers' rows on the top line are those
  // the watches keep.
  typedef struct packed {
    logic       zero;
    logic       available;
    logic       pending;
    logic [7:0] first;
    logic [4:0] group;
    logic       final_unit;
    logic       before_lead;
  } top_unit_t;

  function automatic top_unit_t top_unit_of(input logic [5:0] index, input logic [3:0] row_hit);
    top_unit_t         unit;
    logic signed [8:0] column;
    logic [63:0]       available;
    column = $signed({2'b0, x}) + $signed({1'b0, index - 6'd1, 2'b00});
    available = 64'(top_available);
    unit.zero = index == 6'd0;
    unit.available = available[index];
    unit.pending = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (row_hit[p] && 9'(pending_left[p]) <= column && column < $signed({1'b0, pending_right[p]})) begin
        unit.pending = index != 6'd0;
      end
    end
    unit.first = (index == 6'd0) ? 8'd0 : 8'(r) + 8'd1 + {index - 6'd1, 2'b00};
    unit.group = x[6:2] + 5'(index) - 5'd1;
    unit.final_unit = index == top_units;
    unit.before_lead = index + 6'd1 == lead_unit;
    return unit;
  endfunction

  top_unit_t top_unit;
  top_unit_t top_step;
  top_unit_t top_restart;
  top_unit_t top_resume;

  assign top_step = top_unit_of(top_index + 6'd1, top_watch_valid);
  assign top_restart = top_unit_of(6'd0, top_watch_valid);
  assign top_resume = top_unit_of(lead_unit + 6'd1, top_watch_valid);
  assign top_group = top_unit.group;

  always_comb begin
    top_issue_valid = running_top && !top_issued;
    top_issue_first = top_unit.first;
    top_issue_count = top_unit.zero ? r + 3'd1 : 3'd4;
    top_issue_source = SOURCE_RUNNING;
    if (top_unit.zero) begin
      top_issue_source = (left_count != 8'd0) ? SOURCE_LEFT1 : SOURCE_LEAD;
    end
    top_issue_corner = 1'b0;
    top_issue_read = 1'b0;
    top_issue_payload = '0;
    if (top_phase) begin
      top_issue_kind = KIND_FILL;
      top_issue_source = SOURCE_LEAD;
      top_issue_payload[0] = 1'b1;
    end else if (!top_unit.available) begin
      top_issue_kind = KIND_FILL;
    end else if (top_unit.zero) begin
      top_issue_kind = corner_needed ? KIND_FETCH : KIND_PENDING;
      top_issue_corner = corner_needed;
    end else if (top_unit.pending) begin
      top_issue_kind = KIND_PENDING;
    end else begin
      top_issue_kind = KIND_FETCH;
      top_issue_read = 1'b1;
      if (top_row < 0) begin
        top_issue_payload = {1'b1, 2'b00, top_line[4:0]};
      end else begin
        top_issue_payload = {1'b0, 4'd0, top_group[0], top_row[1:0]};
      end
    end
  end

  // a line-buffer read for the first unit of each word, a store read for each unit
  assign top_line_read = top_issue_read && top_row < 0 && !top_line_loaded;

  // Requests and grants in blocks of their own, as the grants depend on the
  // requests. A chain asks only while its queue has room, because a store
  // read goes ahead of the store's own work and would otherwise hold it.
  always_comb begin
    top_store_request = '0;
    top_store_address = '0;
    top_line_request = 1'b0;
    top_line_word = top_line[13:5];
    if (top_issue_valid && top_issue_read && top_issue_room) begin
      if (top_row < 0) begin
        top_line_request = top_line_read;
      end else begin
        top_store_request[top_group[0]] = 1'b1;
        top_store_address[top_group[0]] = nh_address(cidx, top_group);
      end
    end
  end

  always_comb begin
    top_issue_grant = 1'b1;
    if (top_issue_valid && top_issue_read) begin
      top_issue_grant = (top_row < 0) ? !top_line_read || top_line_grant : top_grant[top_group[0]];
    end
  end

  // The corner's column is the one before the top line's first: one place back
  // in the same word, or the last place of the word before. The corner is read
  // only where that column exists.
  logic [4:0]  word_start;

  assign word_start = (cidx == 2'd2) ? 5'd12 : 5'd0;

  // A walk from the lead starts lead_unit - 1 units on from the TU's first
  // column, with six units to a luma word and three to a chroma word. The
  // division is a multiply by 43 / 128, exact below 64.
  logic [2:0]  lead_slot;
  logic [5:0]  lead_units;
  logic [11:0] lead_product;
  logic [5:0]  lead_words;
  logic [5:0]  lead_rest;
  logic [13:0] lead_line;

  always_comb begin
    lead_slot = line_position[4:2] - word_start[4:2];
    lead_units = {3'd0, lead_slot} + lead_unit - 6'd1;
    lead_product = {6'd0, lead_units} * 12'd43;
    lead_words = luma ? {2'd0, lead_product[11:8]} : {1'b0, lead_product[11:7]};
    lead_rest = lead_units - (luma ? lead_words * 6'd6 : lead_words * 6'd3);
    lead_line = {line_position[13], line_position[12:5] + {2'd0, lead_words}, word_start + {lead_rest[2:0], 2'b00}};
  end

  always_ff @(posedge clk) begin
    if (setup_top) begin
      if (line_position[4:0] == word_start) begin
        corner_line <= {line_position[13], line_position[12:5] - 8'd1, luma ? 5'd23 : word_start + 5'd11};
      end else begin
        corner_line <= {line_position[13:5], line_position[4:0] - 5'd1};
      end
      top_phase <= 1'b0;
      top_index <= backfill ? lead_unit : 6'(corner_unused);
      top_unit <= top_unit_of(backfill ? lead_unit : 6'(corner_unused), setup_top_valid);
      top_issued <= 1'b0;
      top_backfilled <= 1'b0;
      top_line <= backfill ? lead_line : line_position;
      top_line_loaded <= 1'b0;
      top_word_start <= word_start;
      top_word_end <= (cidx == 2'd1) ? 5'd12 : 5'd24;
    end else if (top_issue_go) begin
      if (top_phase) begin
        if (!top_unit.before_lead) begin
          top_index <= top_index + 6'd1;
          top_unit <= top_step;
        end else if (early_backfill && lead_unit != top_units) begin
          top_phase <= 1'b0;
          top_index <= lead_unit + 6'd1;
          top_unit <= top_resume;
        end else begin
          top_issued <= 1'b1;
        end
      end else if (early_backfill && !top_backfilled) begin
        top_phase <= 1'b1;
        top_index <= '0;
        top_unit <= top_restart;
        top_backfilled <= 1'b1;
      end else if (top_unit.final_unit) begin
        top_phase <= backfill && !early_backfill;
        top_index <= '0;
        top_unit <= top_restart;
        top_issued <= !backfill || early_backfill;
      end else begin
        top_index <= top_index + 6'd1;
        top_unit <= top_step;
      end
      if (!top_unit.zero && top_row < 0 && !top_phase) begin
        if (top_line[4:0] + 5'd4 == top_word_end) begin
          top_line <= {top_line[13:5] + 9'd1, top_word_start};
          top_line_loaded <= 1'b0;
        end else begin
          top_line[4:0] <= top_line[4:0] + 5'd4;
          top_line_loaded <= top_line_loaded || top_issue_read;
        end
      end
    end
    if (corner_line_grant) begin
      top_line_loaded <= 1'b0;
    end
  end

  // Samples of an arriving top unit: a window of the line-buffer word, or a
  // row of an NH word. The sources are picked by one-hot selects registered
  // from the payload a cycle ahead, so that neither the payload nor the
  // job's component reaches the data wires.
  logic [7:0]      top_next_payload;
  logic [23:0]     top_pick_line;
  logic [1:0][2:0] top_pick_store;
  logic [3:0][9:0] top_arrive_data;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 24; position++) begin
      top_pick_line[position] <= top_next_payload[7] && top_next_payload[4:0] == 5'(position);
    end
    for (int bank = 0; bank < 2; bank++) begin
      logic word;
      word = !top_next_payload[7] && top_next_payload[2] == 1'(bank);
      top_pick_store[bank][0] <= word && (!running_luma || top_next_payload[1:0] == 2'd0);
      top_pick_store[bank][1] <= word && running_luma && top_next_payload[1:0] == 2'd2;
      top_pick_store[bank][2] <= word && running_luma && top_next_payload[0];
    end
  end

  always_comb begin
    logic [23:0][9:0] line_samples;
    line_samples = line_data;
    for (int t = 0; t < 4; t++) begin
      top_arrive_data[t] = '0;
      for (int position = 0; position + t < 24; position++) begin
        top_arrive_data[t] |= {10{top_pick_line[position]}} & line_samples[position + t];
      end
      for (int bank = 0; bank < 2; bank++) begin
        top_arrive_data[t] |= {10{top_pick_store[bank][0]}} & store_data[bank][10 * t +: 10];
        top_arrive_data[t] |= {10{top_pick_store[bank][1]}} & store_data[bank][50 + 10 * t +: 10];
        top_arrive_data[t] |= {10{top_pick_store[bank][2]}} & store_data[bank][90 + 10 * t +: 10];
      end
    end
  end

  logic [7:0]      top_watch;
  logic            top_watch_hit;
  logic [9:0]      top_watch_result;
  logic            top_write_valid;
  logic [7:0]      top_write_first;
  logic [3:0]      top_write_count;
  logic [3:0][9:0] top_write_samples;

  always_comb begin
    logic [10:0] found;
    found = lookup(top_watch, top_bypass_write, top_watch_valid, top_watch_entry, top_watch_known, top_watch_value);
    top_watch_hit = found[10];
    top_watch_result = found[9:0];
  end

  ipred_refbuild_chain u_top (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .clear           (setup_top),
    .run             (running_top),
    .issue_valid     (top_issue_valid),
    .issue_kind      (top_issue_kind),
    .issue_first     (top_issue_first),
    .issue_count     (top_issue_count),
    .issue_source    (top_issue_source),
    .issue_smooth    (!top_phase),
    .issue_read      (top_issue_read),
    .issue_corner    (top_issue_corner),
    .issue_payload   (top_issue_payload),
    .issue_grant     (top_issue_grant),
    .issue_go        (top_issue_go),
    .issue_room      (top_issue_room),
    .next_payload    (top_next_payload),
    .arrive_data     (top_arrive_data),
    .corner_ready    (corner_finished),
    .corner_data     (corner_top),
    .left1_valid     (left1_valid),
    .left1_value     (left1_value),
    .lead_valid      (lead_valid),
    .lead_value      (lead_value),
    .watch_entry     (top_watch),
    .watch_known     (top_watch_hit),
    .watch_value     (top_watch_result),
    .smooth          (smooth),
    .before_valid    (left1_valid),
    .before_value    (left1_value),
    .before_self     (left_count == 8'd0),
    .last_entry      (top_last),
    .write_valid     (top_write_valid),
    .write_first     (top_write_first),
    .write_count     (top_write_count),
    .write_samples   (top_write_samples),
    .write_go        (own),
    .finish_go       (own_finish),
    .defer_request   (defer_request[0]),
    .defer_chained   (defer_chained[0]),
    .defer_first     (defer_first[0]),
    .defer_last      (defer_last[0]),
    .defer_source    (defer_source[0]),
    .defer_entry     (defer_entry[0]),
    .defer_ok        (defer_ok[0]),
    .run_known       (build_run[0].known),
    .run_value       (build_run[0].value),
    .processed       (top_processed),
    .processed_first (top_processed_first),
    .processed_value (top_processed_value),
    .idle            (top_idle),
    .finishing       (top_finishing)
  );

  assign top_chain_write = '{valid: top_write_valid, first: top_write_first, count: top_write_count, stop: '0,
                             samples: {40'd0, top_write_samples}};

  // ---------------------------------------------------------------------------
  // left chain: the corner region's left part (unit 0, lines 1 and 3), then the row groups

  logic [5:0]  left_group;
  logic        left_started;

  logic        left_issue_valid;
  logic [1:0]  left_issue_kind;
  logic [7:0]  left_issue_first;
  logic [2:0]  left_issue_count;
  logic [1:0]  left_issue_source;
  logic        left_issue_read;
  logic        left_issue_corner;
  logic [7:0]  left_issue_payload;
  logic        left_issue_grant;
  logic        left_issue_go;
  logic        left_issue_room;

  // A row group's unit depends on the group and the job alone, so the next
  // group's unit is worked out a cycle ahead and registered.
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] first;
    logic [2:0] count;
    logic       read;
    logic [7:0] payload;
    logic       final_group;
  } row_unit_t;

  function automatic row_unit_t row_unit(input logic [5:0] group);
    row_unit_t  unit;
    logic [7:0] row_start;
    logic [7:0] row_end;
    logic [7:0] last;
    row_start = {group, 2'b00} < {1'b0, y} ? {1'b0, y} : {group, 2'b00};
    row_end = {group, 2'b11};
    unit.first = row_start - {1'b0, y} + 8'(r) + 8'd1;
    last = row_end - {1'b0, y} + 8'(r) + 8'd1;
    if (last > left_last) begin
      last = left_last;
    end
    unit.count = 3'(last - unit.first + 8'd1);
    unit.read = 1'b0;
    unit.payload = '0;
    unit.final_group = group == row_last;
    if (unit.first > left_count) begin
      unit.kind = KIND_FILL;
    end else if (pending_at(left_column, $signed({1'b0, row_start}))) begin
      unit.kind = KIND_PENDING;
    end else begin
      unit.kind = KIND_FETCH;
      unit.read = 1'b1;
      unit.payload = {3'd0, group[0], left_column[1:0], row_start[1:0]};
    end
    return unit;
  endfunction

  row_unit_t left_unit;

  always_comb begin
    left_issue_valid = running_left && !left_issued;
    left_issue_source = (left_count == 8'd0) ? SOURCE_LEAD : SOURCE_RUNNING;
    left_issue_corner = 1'b0;
    left_issue_read = 1'b0;
    left_issue_payload = '0;
    if (!left_started) begin
      // lines 1 and 3: left[1..r] come with the corner
      left_issue_first = 8'd1;
      left_issue_count = r;
      if (left_count == 8'd0) begin
        left_issue_kind = KIND_FILL;
      end else if (!corner_needed) begin
        left_issue_kind = KIND_PENDING;
      end else begin
        left_issue_kind = KIND_FETCH;
        left_issue_corner = 1'b1;
      end
    end else begin
      left_issue_first = left_unit.first;
      left_issue_count = left_unit.count;
      left_issue_kind = left_unit.kind;
      left_issue_read = left_unit.read;
      left_issue_payload = left_unit.payload;
    end
  end

  always_comb begin
    left_store_request = '0;
    left_store_address = '0;
    if (left_issue_valid && left_issue_read && left_issue_room) begin
      left_store_request[left_group[0]] = 1'b1;
      left_store_address[left_group[0]] = nv_address(cidx, left_group[4:0]);
    end
  end

  assign left_issue_grant = !(left_issue_valid && left_issue_read) || left_grant[left_group[0]];

  always_ff @(posedge clk) begin
    if (setup_left) begin
      left_started <= r == 3'd0;
      left_group <= row_first;
      left_unit <= row_unit(row_first);
      left_issued <= 1'b0;
    end else if (left_issue_go) begin
      if (!left_started) begin
        left_started <= 1'b1;
      end else if (left_unit.final_group) begin
        left_issued <= 1'b1;
      end else begin
        left_group <= left_group + 6'd1;
        left_unit <= row_unit(left_group + 6'd1);
      end
    end
  end

  // Samples of an arriving left unit: one column of an NV word, from the
  // unit's first row on. Picked like the top samples, by the word and column
  // and then by the first row.
  logic [7:0]      left_next_payload;
  logic [1:0][4:0] left_pick_column;
  logic [3:0]      left_pick_row;
  logic [3:0][9:0] left_arrive_data;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int column = 0; column < 4; column++) begin
        left_pick_column[bank][column] <= running_luma && left_next_payload[4] == 1'(bank)
                                          && left_next_payload[3:2] == 2'(column);
      end
      left_pick_column[bank][4] <= !running_luma && left_next_payload[4] == 1'(bank);
    end
    for (int row = 0; row < 4; row++) begin
      left_pick_row[row] <= left_next_payload[1:0] == 2'(row);
    end
  end

  always_comb begin
    logic [3:0][9:0] samples;
    for (int row = 0; row < 4; row++) begin
      samples[row] = '0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int column = 0; column < 4; column++) begin
          samples[row] |= {10{left_pick_column[bank][column]}} & store_data[bank][10 * (4 * row + column) +: 10];
        end
        samples[row] |= {10{left_pick_column[bank][4]}} & store_data[bank][10 * row +: 10];
      end
    end
    // The row index wraps with % 4, because Yosys's read_slang elaborates the
    // size cast 2'(row + t) of the two loop indices wrongly here.
    for (int t = 0; t < 4; t++) begin
      left_arrive_data[t] = '0;
      for (int row = 0; row < 4; row++) begin
        left_arrive_data[t] |= {10{left_pick_row[row]}} & samples[(row + t) % 4];
      end
    end
  end

  logic [7:0]      left_watch;
  logic            left_watch_hit;
  logic [9:0]      left_watch_result;
  logic            left_write_valid;
  logic [7:0]      left_write_first;
  logic [3:0]      left_write_count;
  logic [3:0][9:0] left_write_samples;

  always_comb begin
    logic [10:0] found;
    found = lookup(left_watch, left_bypass_write, left_watch_valid, left_watch_entry, left_watch_known,
                   left_watch_value);
    left_watch_hit = found[10];
    left_watch_result = found[9:0];
  end

  ipred_refbuild_chain u_left (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .clear           (setup_left),
    .run             (running_left),
    .issue_valid     (left_issue_valid),
    .issue_kind      (left_issue_kind),
    .issue_first     (left_issue_first),
    .issue_count     (left_issue_count),
    .issue_source    (left_issue_source),
    .issue_smooth    (1'b1),
    .issue_read      (left_issue_read),
    .issue_corner    (left_issue_corner),
    .issue_payload   (left_issue_payload),
    .issue_grant     (left_issue_grant),
    .issue_go        (left_issue_go),
    .issue_room      (left_issue_room),
    .next_payload    (left_next_payload),
    .arrive_data     (left_arrive_data),
    .corner_ready    (corner_finished),
    .corner_data     ({10'd0, corner_left[3:1]}),
    .left1_valid     (left1_valid),
    .left1_value     (left1_value),
    .lead_valid      (lead_valid),
    .lead_value      (lead_value),
    .watch_entry     (left_watch),
    .watch_known     (left_watch_hit),
    .watch_value     (left_watch_result),
    .smooth          (smooth),
    .before_valid    (corner_raw_valid),
    .before_value    (corner_raw),
    .before_self     (1'b0),
    .last_entry      (left_last),
    .write_valid     (left_write_valid),
    .write_first     (left_write_first),
    .write_count     (left_write_count),
    .write_samples   (left_write_samples),
    .write_go        (own),
    .finish_go       (own_finish),
    .defer_request   (defer_request[1]),
    .defer_chained   (defer_chained[1]),
    .defer_first     (defer_first[1]),
    .defer_last      (defer_last[1]),
    .defer_source    (defer_source[1]),
    .defer_entry     (defer_entry[1]),
    .defer_ok        (defer_ok[1]),
    .run_known       (build_run[1].known),
    .run_value       (build_run[1].value),
    .processed       (left_processed),
    .processed_first (left_processed_first),
    .processed_value (left_processed_value),
    .idle            (left_idle),
    .finishing       (left_finishing)
  );

  assign left_chain_write = '{valid: left_write_valid, first: left_write_first, count: left_write_count, stop: '0,
                              samples: {40'd0, left_write_samples}};

endmodule
