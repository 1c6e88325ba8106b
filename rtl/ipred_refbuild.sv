// Reference builder: takes the sequencer's commands in order, keeps the TUs in
// flight until their write-back has landed in the stores, builds each job's
// reference in the build array, copies it into the read array when the
// predictor takes the job, and streams the MIP boundary. A built job holds the
// build array until its last producer's write-back lands there, while the
// engine already builds the next job. It also sends the region luma to the
// CCLM unit, copies each finished CTU's bottom row into the line buffer, and
// hands the TU order to reconstruction.
module ipred_refbuild
  import ipred_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  input  config_t                    config_core,

  // commands from the sequencer
  input  logic                       command_valid,
  output logic                       command_ready,
  input  logic [1:0]                 command_kind,
  input  logic [7:0]                 command_ctu_column,
  input  logic [7:0]                 command_ctu_row,
  input  logic [1:0]                 command_cidx,
  input  logic [6:0]                 command_x,
  input  logic [6:0]                 command_y,
  input  logic [2:0]                 command_log2_width,
  input  logic [2:0]                 command_log2_height,
  input  source_t                    command_source,
  input  logic [1:0]                 command_unit,
  input  logic                       command_coded,
  input  logic                       command_chroma_scale,
  input  logic [1:0]                 command_build,
  input  logic [6:0]                 command_mode,
  input  logic [1:0]                 command_reference_line,
  input  logic [1:0]                 command_isp,
  input  logic [2:0]                 command_job_log2_width,
  input  logic [2:0]                 command_job_log2_height,
  input  logic [2:0]                 command_log2_slice_width,
  input  logic [2:0]                 command_log2_cu_width,
  input  logic [2:0]                 command_log2_cu_height,
  input  logic                       command_smooth,
  input  logic [7:0]                 command_ref_width,
  input  logic [7:0]                 command_ref_height,
  input  logic [32:0]                command_top_available,
  input  logic [7:0]                 command_left_count,
  input  logic [2:0]                 command_corner_kind,
  input  logic [11:0]                command_corner_id,
  input  logic                       command_r_event,
  input  logic                       command_l_event,
  input  logic                       command_region_start,
  input  logic [1:0]                 command_region,
  input  logic                       command_region_left,
  input  logic                       command_region_top,
  input  logic                       command_hold_next,

  // TU order to reconstruction
  output logic                       tu_info_valid,
  input  logic                       tu_info_ready,
  output tu_info_t                   tu_info,

  // jobs and their reference
  output logic                       angular_job_valid,
  input  logic                       angular_job_ready,
  output angular_job_t               angular_job,
  output logic                       cclm_job_valid,
  input  logic                       cclm_job_ready,
  output cclm_job_t                  cclm_job,
  output logic [REF_LENGTH-1:0][9:0] ref_top,
  output logic [REF_LENGTH-1:0][9:0] ref_left,
  input  logic                       angular_ref_release,
  input  logic                       cclm_ref_release,

  // region luma to the CCLM unit
  output logic                       region_start,
  output logic [1:0]                 region_index,
  output logic                       region_left_available,
  output logic                       region_above_available,
  output logic                       region_luma_valid,
  output region_luma_t               region_luma,
  output logic                       region_luma_done,

  // MIP boundary
  output logic                       bound_valid,
  input  logic                       bound_ready,
  output logic [7:0][9:0]            bound_samples,

  // write-back from reconstruction, with copies of its valid for the build array and the stores,
  // and of the beat's position for the stores
  input  logic                       writeback_valid,
  input  logic [3:0]                 writeback_build_valid,
  input  logic                       writeback_store_valid,
  input  logic                       writeback_store_start,
  input  writeback_t                 writeback,
  input  writeback_t                 writeback_store,
  input  logic [1:0][1:0]            writeback_store_nh,
  input  logic [1:0][1:0]            writeback_store_nv,
  output logic                       writeback_ready
);

  localparam logic [1:0] KIND_TU = 2'd0;
  localparam logic [1:0] KIND_CTU = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [1:0] BUILD_NONE = 2'd0;
  localparam logic [1:0] BUILD_ANGULAR = 2'd1;
  localparam logic [1:0] BUILD_CCLM = 2'd2;
  localparam logic [1:0] BUILD_MIP = 2'd3;

  localparam int FLIGHT = 8;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  ctu_column;
    logic [7:0]  ctu_row;
    logic [1:0]  cidx;
    logic [6:0]  x;
    logic [6:0]  y;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    source_t     source;
    logic [1:0]  unit;
    logic        coded;
    logic        chroma_scale;
    logic [1:0]  build;
    logic [6:0]  mode;
    logic [1:0]  reference_line;
    logic [1:0]  isp;
    logic [2:0]  job_log2_width;
    logic [2:0]  job_log2_height;
    logic [2:0]  log2_slice_width;
    logic [2:0]  log2_cu_width;
    logic [2:0]  log2_cu_height;
    logic        smooth;
    logic [7:0]  ref_width;
    logic [7:0]  ref_height;
    logic [32:0] top_available;
    logic [7:0]  left_count;
    logic [2:0]  corner_kind;
    logic [11:0] corner_id;
    logic        r_event;
    logic        l_event;
    logic        region_start;
    logic [1:0]  region;
    logic        region_left;
    logic        region_top;
    logic        hold_next;
  } command_t;

  // division by 3 below 2048
  function automatic logic [7:0] third(input logic [10:0] value);
    logic [20:0] product;
    product = 21'(value) * 21'd683;
    return product[18:11];
  endfunction

  // line-buffer word and offset of a column: luma words hold 24 columns,
  // chroma words 12 columns of Cb then 12 of Cr
  function automatic logic [13:0] line_position(input logic [12:0] column, input logic [1:0] component);
    logic [7:0]  quotient;
    logic [12:0] base;
    if (component == 2'd0) begin
      quotient = third(11'(column >> 3));
      base = 13'({quotient, 3'b000}) * 13'd3;
      return {1'b0, quotient, 5'(column - base)};
    end
    quotient = third(11'(column >> 2));
    base = 13'({quotient, 2'b00}) * 13'd3;
    return {1'b1, quotient, 5'(column - base) + ((component == 2'd2) ? 5'd12 : 5'd0)};
  endfunction

  // ---------------------------------------------------------------------------
  // command queue

  command_t    command_in;
  command_t [1:0] queue;
  logic [1:0]  queue_count;
  logic        pop;
  command_t    head;
  logic        head_valid;

  assign command_in = '{
    kind: command_kind, ctu_column: command_ctu_column, ctu_row: command_ctu_row, cidx: command_cidx,
    x: command_x, y: command_y, log2_width: command_log2_width, log2_height: command_log2_height,
    source: command_source, unit: command_unit, coded: command_coded, chroma_scale: command_chroma_scale,
    build: command_build, mode: command_mode, reference_line: command_reference_line, isp: command_isp,
    job_log2_width: command_job_log2_width, job_log2_height: command_job_log2_height,
    log2_slice_width: command_log2_slice_width, log2_cu_width: command_log2_cu_width,
    log2_cu_height: command_log2_cu_height, smooth: command_smooth, ref_width: command_ref_width,
    ref_height: command_ref_height, top_available: command_top_available, left_count: command_left_count,
    corner_kind: command_corner_kind, corner_id: command_corner_id, r_event: command_r_event,
    l_event: command_l_event, region_start: command_region_start, region: command_region,
    region_left: command_region_left, region_top: command_region_top, hold_next: command_hold_next};

  assign command_ready = queue_count != 2'd2;
  assign head = queue[0];
  assign head_valid = queue_count != 2'd0;

  logic [1:0] queue_take;
  logic [1:0] queue_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(command_valid && command_ready) - 2'(pop);
    end
  end

  // each entry on its own gated clock
  always_comb begin
    logic slot;
    slot = (pop && queue_count != 2'd0) ? 1'(queue_count - 2'd1) : 1'(queue_count);
    queue_take[0] = command_valid && command_ready && slot == 1'b0;
    queue_take[1] = command_valid && command_ready && slot == 1'b1;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_take[entry] || (entry == 0 && pop)),
      .test_enable (test_enable),
      .gated_clk   (queue_clock[entry])
    );
  end

  command_t queue_first;
  command_t queue_second;

  // The head takes the second entry only when both are full, and otherwise the
  // command coming in, so that its wide select is a registered count and not
  // the late pop.
  always_ff @(posedge queue_clock[0]) begin
    queue_first <= (queue_count == 2'd2) ? queue_second : command_in;
  end

  always_ff @(posedge queue_clock[1]) begin
    queue_second <= command_in;
  end

  assign queue = {queue_second, queue_first};

  // ---------------------------------------------------------------------------
  // TUs in flight: from issue until their write-back has landed

  logic [FLIGHT-1:0]       flight_valid;
  logic [FLIGHT-1:0]       flight_started;
  logic [FLIGHT-1:0]       flight_written;
  logic [FLIGHT-1:0][1:0]  flight_cidx;
  logic [FLIGHT-1:0][6:0]  flight_left;
  logic [FLIGHT-1:0][6:0]  flight_top;
  logic [FLIGHT-1:0][7:0]  flight_right;
  logic [FLIGHT-1:0][7:0]  flight_bottom;
  logic [FLIGHT-1:0][2:0]  flight_log2_width;
  logic [FLIGHT-1:0][2:0]  flight_log2_height;
  logic [FLIGHT-1:0]       lost;
  logic [FLIGHT-1:0]       dropping;
  logic [FLIGHT-1:0]       flight_generation;
  logic [2:0]              flight_head;
  logic [2:0]              flight_tail;
  logic [2:0]              flight_start_pointer;
  logic [2:0]              flight_write_pointer;
  logic                    flight_full;
  logic                    flight_empty;
  logic                    flight_push;
  logic                    wb_started;
  logic                    wb_landed;

  assign flight_full = flight_valid[flight_tail];
  assign flight_empty = flight_valid == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_generation <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      flight_start_pointer <= '0;
      flight_write_pointer <= '0;
    end else begin
      if (flight_push) begin
        flight_valid[flight_tail] <= 1'b1;
        flight_generation[flight_tail] <= !flight_generation[flight_tail];
        flight_started[flight_tail] <= 1'b0;
        flight_written[flight_tail] <= 1'b0;
        flight_tail <= flight_tail + 3'd1;
      end
      if (wb_started) begin
        flight_started[flight_start_pointer] <= 1'b1;
        flight_start_pointer <= flight_start_pointer + 3'd1;
      end
      if (writeback_valid && writeback.last) begin
        flight_written[flight_write_pointer] <= 1'b1;
        flight_write_pointer <= flight_write_pointer + 3'd1;
      end
      if (wb_landed) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= flight_head + 3'd1;
      end
    end
  end

  // the place of each entry, on a gated clock of its own
  for (genvar slot = 0; slot < FLIGHT; slot++) begin : g_flight
    logic       place_clock;
    logic [1:0] cidx;
    logic [6:0] left;
    logic [6:0] top;
    logic [7:0] right;
    logic [7:0] bottom;
    logic [2:0] log2_width;
    logic [2:0] log2_height;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst && flight_push && flight_tail == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge place_clock) begin
      cidx <= head.cidx;
      left <= head.x;
      top <= head.y;
      right <= {1'b0, head.x} + 8'(8'd1 << head.log2_width);
      bottom <= {1'b0, head.y} + 8'(8'd1 << head.log2_height);
      log2_width <= head.log2_width;
      log2_height <= head.log2_height;
    end

    assign flight_cidx[slot] = cidx;
    assign flight_left[slot] = left;
    assign flight_top[slot] = top;
    assign flight_right[slot] = right;
    assign flight_bottom[slot] = bottom;
    assign flight_log2_width[slot] = log2_width;
    assign flight_log2_height[slot] = log2_height;
  end

  // ---------------------------------------------------------------------------
  // TU order and the VPDU averages

  tu_info_t [3:0] info_queue;
  logic [2:0]     info_count;
  logic           info_push;
  tu_info_t       info_in;
  logic [3:0][9:0] average;

  assign tu_info_valid = info_count != 3'd0;
  assign tu_info = info_queue[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      info_count <= '0;
    end else begin
      info_count <= info_count + 3'(info_push) - 3'(tu_info_valid && tu_info_ready);
    end
  end

  // each entry on its own gated clock: it takes the next entry's TU, or the new one
  for (genvar entry = 0; entry < 4; entry++) begin : g_info
    logic     shift;
    logic     insert;
    logic     info_clock;
    tu_info_t value;

    assign shift = entry < 3 && tu_info_valid && tu_info_ready;
    assign insert = info_push && 2'(info_count - 3'(tu_info_valid && tu_info_ready)) == 2'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift || insert),
      .test_enable (test_enable),
      .gated_clk   (info_clock)
    );

    always_ff @(posedge info_clock) begin
      value <= insert ? info_in : info_queue[(entry + 1) % 4];
    end

    assign info_queue[entry] = value;
  end

  always_comb begin
    info_in = '0;
    if (head.kind == KIND_END) begin
      info_in.picture_end = 1'b1;
    end else begin
      info_in.cidx = head.cidx;
      info_in.x = head.x;
      info_in.y = head.y;
      info_in.log2_width = head.log2_width;
      info_in.log2_height = head.log2_height;
      info_in.unit = head.unit;
      info_in.source = head.source;
      info_in.coded = head.coded;
      info_in.chroma_scale = head.chroma_scale;
      info_in.luma_average = average[head.region];
    end
  end

  // ---------------------------------------------------------------------------
  // picture and CTU

  logic [12:0] picture_width;
  logic [12:0] picture_height;
  logic [1:0]  ctu_log2_minus5;
  logic [7:0]  ctu_column;
  logic [7:0]  ctu_row;
  logic        ctu_valid;
  logic [12:0] origin_x;
  logic [12:0] origin_y;
  logic [7:0]  ctu_size;
  logic        corner_latched;
  logic [3:0][9:0] copy_corner;

  // A local copy of the picture's configuration, away from the clock
  // crossing. The core copies the configuration only while no picture is
  // open, so this copy is a cycle late only while the queue is empty.
  always_ff @(posedge clk) begin
    picture_width <= config_core.width;
    picture_height <= config_core.height;
    ctu_log2_minus5 <= config_core.ctu_log2_minus5;
  end

  assert property (@(posedge clk) disable iff (rst)
                   head_valid |-> picture_width == config_core.width && picture_height == config_core.height
                                  && ctu_log2_minus5 == config_core.ctu_log2_minus5);
  assign ctu_size = 8'd32 << ctu_log2_minus5;
  assign origin_x = 13'({5'd0, ctu_column} << ctu_log2_minus5 << 5);
  assign origin_y = 13'({5'd0, ctu_row} << ctu_log2_minus5 << 5);

  // ---------------------------------------------------------------------------
  // issue

  typedef enum logic [2:0] {
    ISSUE_HEAD,
    ISSUE_COPY,
    ISSUE_REGION,
    ISSUE_REGION_DONE
  } issue_state_t;

  // the build engine's job (waiting again after a restart), and the job that holds the build array
  typedef enum logic [1:0] {
    ENGINE_FREE,
    ENGINE_WAIT,
    ENGINE_RUN
  } engine_state_t;

  typedef enum logic [1:0] {
    ARRAY_FREE,
    ARRAY_BUILD,
    ARRAY_HELD,
    ARRAY_BOUND
  } array_state_t;

  issue_state_t  issue_state;
  engine_state_t engine;
  array_state_t  array_state;
  array_state_t  array_state_next;
  logic          array_build;
  logic          candidate_valid;
  logic          build_start;
  logic          copy_busy;
  logic          region_busy;
  logic          copy_start;
  logic          region_go;
  logic          region_done;
  logic          info_space;
  logic          store_info_ready;
  logic          transfer;
  logic          slot_takes;
  logic          tu_can_issue;
  logic          quiet;

  logic head_builds;

  assign head_builds = head.kind == KIND_TU && head.build != BUILD_NONE;
  assign info_space = info_count < 3'd4;
  assign quiet = flight_empty && !candidate_valid && engine == ENGINE_FREE && array_state == ARRAY_FREE;

  // a TU issues when every queue has room; a build waits as the candidate for the
  // engine, whose place a starting build frees in the same cycle
  assign slot_takes = head.build == BUILD_NONE || !candidate_valid || (build_start && engine != ENGINE_WAIT);
  assign tu_can_issue = head_valid && head.kind == KIND_TU && issue_state == ISSUE_HEAD
                        && !(head.region_start && !region_done) && !flight_full && store_info_ready
                        && info_space;

  logic copy_start_pending;
  logic region_go_pending;

  always_comb begin
    pop = 1'b0;
    flight_push = 1'b0;
    info_push = 1'b0;
    copy_start = 1'b0;
    region_go = 1'b0;
    if (head_valid && issue_state == ISSUE_HEAD) begin
      case (head.kind)
        KIND_TU: begin
          if (head.region_start && !region_done) begin
            region_go = quiet;
          end else if (tu_can_issue && slot_takes) begin
            pop = 1'b1;
            flight_push = 1'b1;
            info_push = 1'b1;
          end
        end
        KIND_CTU: begin
          if (quiet) begin
            copy_start = ctu_valid;
            pop = !ctu_valid;
          end
        end
        KIND_END: begin
          if (info_space) begin
            pop = 1'b1;
            info_push = 1'b1;
          end
        end
        default: pop = 1'b1;
      endcase
    end else if (issue_state == ISSUE_COPY && !copy_busy && !copy_start_pending) begin
      pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_state <= ISSUE_HEAD;
      ctu_valid <= 1'b0;
      corner_latched <= 1'b0;
      region_done <= 1'b0;
      copy_start_pending <= 1'b0;
    end else begin
      copy_start_pending <= copy_start;
      case (issue_state)
        ISSUE_HEAD: begin
          if (copy_start) begin
            issue_state <= ISSUE_COPY;
          end
          if (region_go) begin
            issue_state <= ISSUE_REGION;
          end
          if (pop) begin
            region_done <= 1'b0;
          end
        end
        ISSUE_COPY: begin
          if (pop) begin
            issue_state <= ISSUE_HEAD;
          end
        end
        ISSUE_REGION: begin
          if (!region_busy && !region_go_pending) begin
            issue_state <= ISSUE_HEAD;
            region_done <= 1'b1;
          end
        end
        default: issue_state <= ISSUE_HEAD;
      endcase

      // the CTU moves on; a latched corner serves the CTU right of the finished one
      if (pop && head.kind == KIND_CTU) begin
        corner_latched <= ctu_valid && head.ctu_row == ctu_row && head.ctu_column == ctu_column + 8'd1;
        ctu_valid <= 1'b1;
        ctu_column <= head.ctu_column;
        ctu_row <= head.ctu_row;
      end
      if (pop && head.kind != KIND_TU && head.kind != KIND_CTU && head.kind != KIND_END) begin
        ctu_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_go_pending <= 1'b0;
    end else begin
      region_go_pending <= region_go;
    end
  end

  // ---------------------------------------------------------------------------
  // build slot: the candidate is checked against the TUs in flight while the
  // engine still builds the job before it, and starts in the cycle that build
  // is done; a restarted build starts again once the producers whose beats it
  // lost have landed in the stores

  // the lines of a job: the top row from the corner to its last entry, the left column likewise
  typedef struct packed {
    logic signed [8:0] top_row;
    logic signed [8:0] left_column;
    logic [7:0]        top_last;
    logic [7:0]        left_last;
  } lines_t;

  command_t    job;
  logic [13:0] job_position;
  lines_t      job_lines;
  command_t    candidate;
  logic [2:0]  candidate_flight;
  logic [12:0] candidate_column;
  lines_t      candidate_lines;
  logic        build_done;
  logic [3:0] pending_valid;
  logic [3:0][6:0] pending_left;
  logic [3:0][6:0] pending_top;
  logic [3:0][7:0] pending_right;
  logic [3:0][7:0] pending_bottom;
  logic [3:0][7:0] pending_top_end;
  logic [3:0][7:0] pending_left_end;
  logic [3:0][2:0] pending_flight;
  logic [FLIGHT-1:0] pending_mask;
  logic       job_blocked;
  logic [FLIGHT-1:0] job_overlap;
  logic [FLIGHT-1:0] job_older;
  logic [FLIGHT-1:0] corner_hit;

  // lines of the job: the top row from the corner to refW, the left column from the corner to refH
  logic [2:0]        job_r;
  logic signed [8:0] job_top_row;
  logic signed [8:0] job_left_column;
  logic [7:0]        job_right;
  logic [7:0]        job_bottom;

  assign job_r = (candidate.reference_line == 2'd2) ? 3'd3 : {1'b0, candidate.reference_line};
  assign job_top_row = $signed({2'b0, candidate.y}) - 9'sd1 - $signed({6'b0, job_r});
  assign job_left_column = $signed({2'b0, candidate.x}) - 9'sd1 - $signed({6'b0, job_r});
  assign job_right = {1'b0, candidate.x} + candidate.ref_width;
  assign job_bottom = {1'b0, candidate.y} + candidate.ref_height;
  assign candidate_lines = '{top_row: job_top_row, left_column: job_left_column,
                             top_last: candidate.ref_width + 8'(job_r), left_last: candidate.ref_height + 8'(job_r)};

  // A producer's last sample on each line of the candidate, as the entry the
  // build watches. It is worked out per slot ahead of the pick, from
  // registers of its own loaded with the candidate, so that it adds no load
  // to the candidate's fields that the pick reads.
  logic [7:0]             end_right;
  logic [7:0]             end_bottom;
  logic [7:0]             end_column;
  logic [7:0]             end_row;
  logic [FLIGHT-1:0][7:0] flight_top_end;
  logic [FLIGHT-1:0][7:0] flight_left_end;

  always_comb begin
    for (int s = 0; s < FLIGHT; s++) begin
      logic [7:0] right;
      logic [7:0] bottom;
      right = (end_right < flight_right[s]) ? end_right : flight_right[s];
      bottom = (end_bottom < flight_bottom[s]) ? end_bottom : flight_bottom[s];
      flight_top_end[s] = right - end_column;
      flight_left_end[s] = bottom - end_row;
    end
  end

  always_comb begin
    logic [2:0] count;
    job_blocked = 1'b0;
    pending_valid = '0;
    pending_left = '0;
    pending_top = '0;
    pending_right = '0;
    pending_bottom = '0;
    pending_top_end = '0;
    pending_left_end = '0;
    pending_flight = '0;
    pending_mask = '0;
    count = '0;
    for (int s = 0; s < FLIGHT; s++) begin
      logic top_hit;
      logic left_hit;
      // slots between the oldest and the job's own are older than the job
      job_older[s] = flight_valid[s] && 3'(s) - flight_head < candidate_flight - flight_head;
      // the two tests share their comparisons, written alike so that they are built once
      top_hit = job_top_row >= 0 && 9'(flight_top[s]) <= job_top_row && job_top_row < $signed({1'b0, flight_bottom[s]})
                && job_left_column < $signed({1'b0, flight_right[s]}) && {1'b0, flight_left[s]} < job_right;
      left_hit = job_left_column >= 0 && 9'(flight_left[s]) <= job_left_column
                 && job_left_column < $signed({1'b0, flight_right[s]})
                 && job_top_row < $signed({1'b0, flight_bottom[s]}) && {1'b0, flight_top[s]} < job_bottom;
      job_overlap[s] = job_older[s] && flight_cidx[s] == candidate.cidx && (top_hit || left_hit);
      corner_hit[s] = job_top_row >= 0 && job_left_column >= 0
                      && 9'(flight_top[s]) <= job_top_row && job_top_row < $signed({1'b0, flight_bottom[s]})
                      && 9'(flight_left[s]) <= job_left_column && job_left_column < $signed({1'b0, flight_right[s]});
      if (job_overlap[s]) begin
        // A producer whose write-back has started is taken from the bypass while its beats are in the
        // history. One that starts in this cycle has no beat there yet, so its flag is not needed.
        if ((flight_started[s] && (lost[s] || dropping[s]))
            || candidate.smooth
            || (candidate.build == BUILD_MIP
                && 4'(candidate.job_log2_width) + 4'(candidate.job_log2_height) > 4'd4)) begin
          job_blocked = 1'b1;
        end else if (count == 3'd4) begin
          job_blocked = 1'b1;
        end else begin
          pending_valid[2'(count)] = 1'b1;
          pending_left[2'(count)] = flight_left[s];
          pending_top[2'(count)] = flight_top[s];
          pending_right[2'(count)] = flight_right[s];
          pending_bottom[2'(count)] = flight_bottom[s];
          pending_top_end[2'(count)] = flight_top_end[s];
          pending_left_end[2'(count)] = flight_left_end[s];
          pending_flight[2'(count)] = 3'(s);
          pending_mask[s] = 1'b1;
          count = count + 3'd1;
        end
      end
    end
  end

  // a producer whose write-back starts has no beat in the history yet
  always_ff @(posedge clk) begin
    if (!rst && wb_started) begin
      assert (!lost[flight_start_pointer] && !dropping[flight_start_pointer])
        else $error("ipred_refbuild: flight entry %0d starts its write-back with a lost beat", flight_start_pointer);
    end
  end

  // The pending producers latched at the build's start, until their write-back
  // is over; a restarted build keeps those still in flight.
  logic [FLIGHT-1:0] waiting;
  logic [FLIGHT-1:0] needed;
  logic [FLIGHT-1:0] needed_live;
  logic [FLIGHT-1:0] restart_mask;
  logic [FLIGHT-1:0] start_mask;
  logic [3:0]        latched_valid;
  logic [3:0][2:0]   latched_flight;
  logic [3:0][6:0]   latched_left;
  logic [3:0][6:0]   latched_top;
  logic [3:0][7:0]   latched_right;
  logic [3:0][7:0]   latched_bottom;
  logic [3:0][7:0]   latched_top_end;
  logic [3:0][7:0]   latched_left_end;
  logic              again;

  assign again = engine == ENGINE_WAIT && (needed_live & lost) == '0;
  assign build_start = again || (candidate_valid && !job_blocked && (engine == ENGINE_FREE || build_done));

  // needed_live drops a free entry only in a cycle without a start, so a
  // restart masks it with the flight. A new TU takes only a free entry, so
  // an entry taken again in the restart's cycle is masked as well.
  assign restart_mask = needed_live & flight_valid;
  assign start_mask = again ? restart_mask : pending_mask;

  always_ff @(posedge clk) begin
    if (build_start) begin
      waiting <= start_mask;
      needed <= start_mask;
      needed_live <= start_mask;
    end
    if (build_start && !again) begin
      latched_valid <= pending_valid;
    end else if (again) begin
      for (int p = 0; p < 4; p++) begin
        latched_valid[p] <= latched_valid[p] && restart_mask[latched_flight[p]];
      end
    end
    if (!build_start) begin
      for (int s = 0; s < FLIGHT; s++) begin
        if (!flight_valid[s]) begin
          waiting[s] <= 1'b0;
          needed_live[s] <= 1'b0;
        end
      end
    end
  end

  // Whether a producer the build takes from the bypass holds the corner,
  // registered with the start so that the build can ask for a corner from
  // the stores in its setup cycle. A new build starts only when every
  // overlapping producer is pending, so it takes the overlap ahead of the
  // pending slots' count. A restart keeps the job's entries.
  logic [FLIGHT-1:0] job_corner_hit;
  logic              corner_pending;

  always_ff @(posedge clk) begin
    if (build_start) begin
      corner_pending <= again ? (start_mask & job_corner_hit) != '0 : (job_overlap & corner_hit) != '0;
    end
  end

  // the places of the pending producers, on a gated clock
  logic latch_clock;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (build_start && !again),
    .test_enable (test_enable),
    .gated_clk   (latch_clock)
  );

  always_ff @(posedge latch_clock) begin
    latched_flight <= pending_flight;
    latched_left <= pending_left;
    latched_top <= pending_top;
    latched_right <= pending_right;
    latched_bottom <= pending_bottom;
    latched_top_end <= pending_top_end;
    latched_left_end <= pending_left_end;
    job_corner_hit <= corner_hit;
  end

  // engine and array
  logic              read_busy;
  logic              hold_ok;
  logic              bound_last;
  logic              engine_live;
  logic              array_release;
  logic              gain;
  logic              take_over;
  logic              restart;
  logic              go_bound;
  logic              bound_early;
  logic              bound_free;
  logic              bound_start;
  logic              runs_known;
  logic              runs_idle;
  command_t          held_job;
  lines_t            held_lines;
  logic [FLIGHT-1:0] held_waiting;
  command_t          holder;
  logic [FLIGHT-1:0] holder_waiting;

  // The engine's job takes the array when the array is free or its holder
  // leaves; a build done in the array holds it until its job leaves.
  assign engine_live = (engine == ENGINE_RUN && !build_done) || build_start;
  assign array_release = transfer || bound_last;
  assign gain = engine_live && (array_state == ARRAY_FREE || array_release);

  // The array's job is the engine's while it builds there, and its copy after
  // that; the copy is taken when the build is done.
  assign holder = array_build ? job : held_job;
  assign holder_waiting = array_build ? waiting : held_waiting;

  // the engine's job writes into the array from here on: on a gain, or on a
  // restarted build that kept the array
  assign take_over = gain || (again && array_state == ARRAY_BUILD);

  always_comb begin
    array_state_next = array_state;
    case (array_state)
      ARRAY_FREE: if (gain) array_state_next = ARRAY_BUILD;
      ARRAY_BUILD: begin
        if (build_done && go_bound) begin
          array_state_next = ARRAY_BOUND;
        end else if (build_done) begin
          array_state_next = transfer ? (gain ? ARRAY_BUILD : ARRAY_FREE) : ARRAY_HELD;
        end
      end
      ARRAY_HELD: begin
        if (go_bound || (bound_early && bound_free)) begin
          array_state_next = ARRAY_BOUND;
        end else if (transfer) begin
          array_state_next = gain ? ARRAY_BUILD : ARRAY_FREE;
        end
      end
      default: if (bound_last) array_state_next = gain ? ARRAY_BUILD : ARRAY_FREE;
    endcase
  end

  // an ISP subpartition waits for the next one, whose build must start before this one's write-back
  assign hold_ok = !holder.hold_next || (array_state == ARRAY_HELD && engine == ENGINE_RUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      engine <= ENGINE_FREE;
      candidate_valid <= 1'b0;
      array_state <= ARRAY_FREE;
      array_build <= 1'b0;
    end else begin
      if (restart) begin
        engine <= ENGINE_WAIT;
      end else if (build_start) begin
        engine <= ENGINE_RUN;
      end else if (build_done) begin
        engine <= ENGINE_FREE;
      end
      if (pop && head_builds) begin
        candidate_valid <= 1'b1;
      end else if (build_start && engine != ENGINE_WAIT) begin
        candidate_valid <= 1'b0;
      end
      array_state <= array_state_next;
      array_build <= array_state_next == ARRAY_BUILD;
    end
  end

  // the candidate, the job and the held job, each on a gated clock of its own
  logic candidate_clock;
  logic job_clock;
  logic held_clock;

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (pop && head_builds),
    .test_enable (test_enable),
    .gated_clk   (candidate_clock)
  );

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (build_start && engine != ENGINE_WAIT),
    .test_enable (test_enable),
    .gated_clk   (job_clock)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (build_done),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate <= head;
    candidate_flight <= flight_tail;
    candidate_column <= ((head.cidx == 2'd0) ? origin_x : origin_x >> 1) + {6'd0, head.x};
    end_right <= {1'b0, head.x} + head.ref_width;
    end_bottom <= {1'b0, head.y} + head.ref_height;
    end_column <= {1'b0, head.x} - ((head.reference_line == 2'd2) ? 8'd3 : {6'd0, head.reference_line});
    end_row <= {1'b0, head.y} - ((head.reference_line == 2'd2) ? 8'd3 : {6'd0, head.reference_line});
  end

  // the lead: the first available unit of the top line, and its first entry
  logic [5:0] candidate_lead;
  logic [5:0] job_lead_unit;
  logic [7:0] job_lead_entry;

  // A MIP boundary reads neither line's corner entry, so a MIP job whose
  // lines are available in full skips the corner reads.
  logic candidate_corner_unused;
  logic job_corner_unused;

  always_comb begin
    candidate_corner_unused = candidate.build == BUILD_MIP && candidate.left_count >= candidate.ref_height;
    for (int k = 1; k <= 32; k++) begin
      if (8'(4 * k) <= candidate.ref_width && !candidate.top_available[k]) begin
        candidate_corner_unused = 1'b0;
      end
    end
  end

  always_comb begin
    candidate_lead = '0;
    for (int k = 32; k >= 0; k--) begin
      if (candidate.top_available[k]) begin
        candidate_lead = 6'(k);
      end
    end
  end

  always_ff @(posedge job_clock) begin
    job <= candidate;
    job_position <= line_position(candidate_column, candidate.cidx);
    job_lines <= candidate_lines;
    job_lead_unit <= candidate_lead;
    job_lead_entry <= (candidate_lead == 6'd0) ? 8'd0 : 8'(job_r) + 8'd1 + {candidate_lead - 6'd1, 2'b00};
    job_corner_unused <= candidate_corner_unused;
  end

  always_ff @(posedge held_clock) begin
    held_job <= job;
    held_lines <= job_lines;
  end

  // The component and lines that the build array maps the write-back with
  // are the holder's, picked by a copy of array_build of their own, as
  // array_build drives the whole job's select. The copy loads only when it
  // changes, so that synthesis does not merge the two.
  logic       lines_from_job;
  logic [1:0] array_cidx;
  lines_t     array_lines;

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_from_job <= 1'b0;
    end else if (lines_from_job != (array_state_next == ARRAY_BUILD)) begin
      lines_from_job <= array_state_next == ARRAY_BUILD;
    end
  end

  assign array_cidx = lines_from_job ? job.cidx : held_job.cidx;
  assign array_lines = lines_from_job ? job_lines : held_lines;

  assert property (@(posedge clk) lines_from_job == array_build);

  // producers the held job still waits for
  always_ff @(posedge clk) begin
    for (int s = 0; s < FLIGHT; s++) begin
      if (build_done) begin
        held_waiting[s] <= waiting[s] && flight_valid[s];
      end else if (!flight_valid[s]) begin
        held_waiting[s] <= 1'b0;
      end
    end
  end

  // The job settles when every producer has written back and its runs have
  // landed. An angular job is offered already in the cycle of the last
  // producer's last beat: the predictor takes a job no earlier than the cycle
  // after it is offered, when that beat's bypass write and the runs it
  // completes land with the transfer. The runs of a held job wait only for
  // that beat; in the cycle its build is done they must be known. A CCLM job
  // may transfer in the cycle it is offered, and a MIP boundary reads the
  // array registers, so both wait until every write has landed.
  logic [FLIGHT-1:0] holder_pending;
  logic [FLIGHT-1:0] last_now;
  logic              settled;
  logic              built;

  assign holder_pending = holder_waiting & ~flight_written;
  assign last_now = (writeback_valid && writeback.last && holder.build == BUILD_ANGULAR)
                    ? FLIGHT'(1) << flight_write_pointer : '0;
  assign settled = (holder_pending & ~last_now) == '0
                   && (holder.build == BUILD_ANGULAR ? array_state == ARRAY_HELD || runs_known : runs_idle);
  assign built = array_state == ARRAY_HELD || (array_state == ARRAY_BUILD && build_done);

  assign go_bound = holder.build == BUILD_MIP && settled && built;

  // ---------------------------------------------------------------------------
  // jobs and the read array

  logic [REF_LENGTH-1:0][9:0] build_top;
  logic [REF_LENGTH-1:0][9:0] build_left;
  logic [REF_LENGTH-1:0][9:0] build_top_next;
  logic [REF_LENGTH-1:0][9:0] build_left_next;
  logic                       reference_clock;

  logic job_offer;

  // The early offer: the one producer a held job waits for has two beats and
  // writes back the first one now, so the angular predictor, which takes the
  // job the cycle after, takes it with the second beat; the offer falls if
  // that beat does not come then. Where the second beat lands is prepared in
  // three stages, from the second beat's position, registered here, to its
  // write into the lines and the runs folded into it.
  logic       second_valid;
  logic [6:0] second_x;
  logic [6:0] second_y;
  logic [2:0] second_log2_width;
  logic [2:0] second_log2_height;
  logic       early_ready;
  logic       early_beat;
  logic       early;
  logic       early_mip;
  logic       early_mip_done;
  logic       early_open;
  logic       early_armed;

  always_ff @(posedge clk) begin
    logic [2:0] producer;
    logic [2:0] width_log2;
    producer = '0;
    for (int s = 0; s < FLIGHT; s++) begin
      if (holder_pending[s]) begin
        producer = 3'(s);
      end
    end
    width_log2 = flight_log2_width[producer];
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= array_state != ARRAY_FREE && !gain && holder_pending == FLIGHT'(1) << producer
                      && !flight_started[producer] && 4'(width_log2) + 4'(flight_log2_height[producer]) == 4'd4;
    end
    second_x <= flight_left[producer] + ((width_log2 == 3'd4) ? 7'd8 : 7'd0);
    case (width_log2)
      3'd4: second_y <= flight_top[producer];
      3'd3: second_y <= flight_top[producer] + 7'd1;
      default: second_y <= flight_top[producer] + 7'(4'd8 >> width_log2);
    endcase
    second_log2_width <= width_log2;
    second_log2_height <= flight_log2_height[producer];
  end

  assign early_beat = early_ready && array_state == ARRAY_HELD && hold_ok
                      && holder_pending == FLIGHT'(1) << flight_write_pointer && wb_started && !writeback.last;
  assign early = early_beat && !read_busy && holder.build == BUILD_ANGULAR;
  assign early_mip = early_beat && holder.build == BUILD_MIP;

  // A MIP build that reads a store unit can end in the cycle of its producer's
  // first beat, a cycle too late for the registered early_ready, and the loop
  // would then take 8 cycles. Such a build arms the landing itself when it
  // leaves no deferred run, with early_open standing in for the second beat's
  // mapping being valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      early_open <= 1'b0;
    end else begin
      early_open <= second_valid && array_state != ARRAY_FREE && !gain;
    end
  end

  assign early_mip_done = early_open && runs_idle && holder.build == BUILD_MIP && array_state == ARRAY_BUILD
                          && build_done && hold_ok && holder_pending == FLIGHT'(1) << flight_write_pointer
                          && wb_started && !writeback.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_armed <= 1'b0;
    end else begin
      early_armed <= (early && !transfer) || early_mip || early_mip_done;
    end
  end

  assign job_offer = (built && settled && !read_busy && hold_ok) || early;
  assign angular_job_valid = job_offer && holder.build == BUILD_ANGULAR;
  assign cclm_job_valid = job_offer && holder.build == BUILD_CCLM;
  assign transfer = (angular_job_valid && angular_job_ready) || (cclm_job_valid && cclm_job_ready);

  assign angular_job = '{cidx: holder.cidx, mode: holder.mode, reference_line: holder.reference_line, isp: holder.isp,
                         log2_width: holder.job_log2_width, log2_height: holder.job_log2_height,
                         log2_slice_width: holder.log2_slice_width, log2_cu_width: holder.log2_cu_width,
                         log2_cu_height: holder.log2_cu_height};

  // CCLM: availability of the samples just above and left, and of those beyond the block
  typedef struct packed {
    logic [6:0] top_right;
    logic [6:0] left_below;
  } beyond_t;

  function automatic beyond_t beyond_of(input command_t command);
    logic [3:0] units;
    logic [6:0] right_count;
    logic [7:0] below;
    logic [6:0] width;
    logic [6:0] height;
    logic       run;
    width = 7'd1 << command.log2_width;
    height = 7'd1 << command.log2_height;
    units = 4'(width >> 2);
    right_count = '0;
    run = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < units) begin
        run = run && command.top_available[6'(units) + 6'd1 + 6'(k)];
        if (run) begin
          right_count = right_count + 7'd4;
        end
      end
    end
    below = (command.left_count > {1'b0, height}) ? command.left_count - {1'b0, height} : 8'd0;
    return '{top_right: right_count, left_below: (below > {1'b0, height}) ? height : below[6:0]};
  endfunction

  // Each copy of the job keeps the samples beyond its block counted, so the
  // holder's pick is all that reaches the port.
  beyond_t job_beyond;
  beyond_t held_beyond;
  beyond_t beyond;

  always_ff @(posedge job_clock) begin
    job_beyond <= beyond_of(candidate);
  end

  always_ff @(posedge held_clock) begin
    held_beyond <= job_beyond;
  end

  assign beyond = array_build ? job_beyond : held_beyond;
  assign cclm_job = '{cidx: holder.cidx, mode: holder.mode, x: holder.x, y: holder.y, log2_width: holder.log2_width,
                      log2_height: holder.log2_height, top_available: holder.top_available[1],
                      left_available: holder.left_count != 8'd0, top_right_available: beyond.top_right,
                      left_below_available: beyond.left_below, ctu_top_edge: holder.y == 7'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
    end else if (transfer) begin
      read_busy <= 1'b1;
    end else if (angular_ref_release || cclm_ref_release) begin
      read_busy <= 1'b0;
    end
  end

  // the read array takes the build array on its own gated clock
  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    ref_top <= build_top_next;
    ref_left <= build_left_next;
  end

  // the early offer relies on the angular predictor taking a job no earlier than the cycle after it is offered
  assert property (@(posedge clk) disable iff (rst)
                   angular_job_valid && angular_job_ready |-> $past(angular_job_valid));

  // ---------------------------------------------------------------------------
  // MIP boundary: W samples above, then H left, eight a beat

  logic [3:0] bound_beat;
  logic [3:0] bound_beats;
  logic [6:0] mip_width;
  logic [6:0] mip_height;
  logic       bound_load;
  logic       bound_capture;
  logic       bound_sent;
  logic [7:0][9:0] bound_next;

  assign mip_width = 7'd1 << holder.log2_width;
  assign mip_height = 7'd1 << holder.log2_height;
  assign bound_beats = 4'((({1'b0, mip_width} + {1'b0, mip_height} + 8'd7) >> 3) - 8'd1);

  // The first beat is loaded in the cycle the job is built and settled, or
  // in the cycle its last producer's second beat lands while the early offer
  // is armed, from the array's next state. The array is released in the
  // cycle after the last beat is loaded.
  assign bound_free = !bound_valid || bound_ready;
  assign bound_early = early_armed && holder.build == BUILD_MIP && writeback_valid && writeback.last;
  assign bound_start = bound_free && (go_bound || bound_early);
  assign bound_load = bound_start || (array_state == ARRAY_BOUND && bound_free && !bound_sent);
  assign bound_last = array_state == ARRAY_BOUND && bound_sent;

  // The samples load whenever a beat may start, so that the write-back valid
  // stays off the clock gate, and only the valid waits for the landing beat.
  assign bound_capture = bound_free && (go_bound || (early_armed && holder.build == BUILD_MIP)
                                        || (array_state == ARRAY_BOUND && !bound_sent));

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_valid <= 1'b0;
      bound_sent <= 1'b0;
    end else begin
      if (bound_load) begin
        bound_valid <= 1'b1;
      end else if (bound_ready) begin
        bound_valid <= 1'b0;
      end
      if (bound_load) begin
        bound_beat <= bound_beat + 4'd1;
        bound_sent <= bound_beat == bound_beats;
      end else if (array_state != ARRAY_BOUND || bound_last) begin
        bound_beat <= '0;
        bound_sent <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) bound_start |-> bound_beat == '0 && array_state != ARRAY_BOUND);

  logic bound_clock;

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_capture),
    .test_enable (test_enable),
    .gated_clk   (bound_clock)
  );

  always_ff @(posedge bound_clock) begin
    bound_samples <= bound_next;
  end

  // Beat b, lane l is sample s = 8b + l: top[1 + s] above, left[1 + s - W]
  // left. Each beat reads one block of eight from each line. When W is 4 the
  // left samples sit half a block off: a beat takes the upper half of the
  // block read in the beat before and the lower half of block b.
  logic [7:0][9:0] top_block;
  logic [7:0][9:0] left_block;
  logic [3:0][9:0] left_carry;
  logic [2:0]      left_index;

  assign left_index = (mip_width == 7'd4) ? bound_beat[2:0] : 3'(bound_beat - 4'(mip_width >> 3));

  // the blocks picked by one-hot indices
  always_comb begin
    top_block = '0;
    left_block = '0;
    for (int block = 0; block < 8; block++) begin
      for (int lane = 0; lane < 8; lane++) begin
        top_block[lane] |= {10{bound_beat[2:0] == 3'(block)}} & build_top[1 + lane + 8 * block];
        left_block[lane] |= {10{left_index == 3'(block)}} & build_left[1 + lane + 8 * block];
      end
    end
  end

  // The first beat may leave in the cycle its last samples land, so it is
  // picked from the array's next state, without the block select. W + H is
  // 8 or more, so it holds no zeros.
  logic            bound_first;
  logic [7:0][9:0] first_beat;

  assign bound_first = bound_beat == 4'd0;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane >= 4 && mip_width == 7'd4) begin
        first_beat[lane] = build_left_next[1 + lane % 4];
      end else begin
        first_beat[lane] = build_top_next[1 + lane];
      end
    end
  end

  always_ff @(posedge bound_clock) begin
    left_carry <= bound_first ? build_left_next[8:5] : left_block[7:4];
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] s;
      s = {1'b0, bound_beat, 3'(lane)};
      if (bound_first) begin
        bound_next[lane] = first_beat[lane];
      end else if (s < {1'b0, mip_width}) begin
        bound_next[lane] = top_block[lane];
      end else if (s >= {1'b0, mip_width} + {1'b0, mip_height}) begin
        bound_next[lane] = '0;
      end else if (mip_width == 7'd4) begin
        bound_next[lane] = (lane < 4) ? left_carry[lane % 4] : left_block[lane % 4];
      end else begin
        bound_next[lane] = left_block[lane];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // write-back history: the last beats, replayed into the array when a build
  // that ran ahead of it takes it over; a producer that lost a beat from the
  // history before its replay is taken from the stores once it has landed

  localparam int HISTORY = 4;

  writeback_t [HISTORY-1:0]      history;
  logic [HISTORY-1:0]            history_valid;
  logic [HISTORY-1:0][3:0]       history_tag;
  logic [HISTORY-1:0]            replay_mask;
  logic                          took_over;
  logic                          replay_start;
  logic                          broken;
  logic [HISTORY-1:0]            history_valid_next;
  logic [HISTORY-1:0][3:0]       history_tag_next;
  logic [HISTORY-1:0]            replay_next;
  logic                          replay_valid;
  logic [$clog2(HISTORY)-1:0]    replay_index;
  logic                          build_writeback_valid;
  writeback_t                    build_writeback;

  // A beat counts as lost only for the TU that now holds its flight entry: the
  // entries are taken again, so each beat carries the entry's generation.
  assign dropping = (writeback_valid && history_valid[HISTORY-1]
                     && history_tag[HISTORY-1][3] == flight_generation[history_tag[HISTORY-1][2:0]])
                    ? FLIGHT'(1) << history_tag[HISTORY-1][2:0] : '0;

  // The producers a build takes from the bypass are fixed at its start (one
  // whose beat leaves the history in that cycle is not taken); the build is
  // broken when one of their beats leaves the history before the build owns
  // the array and replays it. A running build replays from the cycle it takes
  // the array over, a build that takes it over as it starts from the cycle after.
  assign replay_start = (engine == ENGINE_RUN && !build_done && (array_state == ARRAY_FREE || array_release))
                        || took_over;

  // A producer that lands before the replay may have its entry taken by a new
  // TU at once when the flight is full. Its beats in the history then carry the
  // old generation and are neither replayed nor counted as dropped, so the
  // build is broken as well and restarts from the stores.
  logic [FLIGHT-1:0] retaken;

  assign retaken = flight_push ? FLIGHT'(1) << flight_tail : '0;

  assert property (@(posedge clk) disable iff (rst) (retaken & flight_valid) == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      broken <= 1'b0;
      took_over <= 1'b0;
    end else begin
      took_over <= take_over && !(engine == ENGINE_RUN && !build_done);
      if (build_start) begin
        broken <= again && (restart_mask & dropping) != '0;
      end else if ((needed & (dropping | retaken)) != '0) begin
        broken <= 1'b1;
      end
    end
  end

  // the oldest beat still to replay goes when the write-back is idle
  always_comb begin
    replay_index = '0;
    for (int i = 0; i < HISTORY; i++) begin
      if (replay_mask[i]) begin
        replay_index = $clog2(HISTORY)'(i);
      end
    end
  end

  assign replay_valid = !writeback_valid && replay_mask != '0;

  always_comb begin
    history_valid_next = history_valid;
    history_tag_next = history_tag;
    replay_next = replay_mask;
    if (writeback_valid) begin
      history_valid_next = {history_valid[HISTORY-2:0], 1'b1};
      history_tag_next = {history_tag[HISTORY-2:0], flight_generation[flight_write_pointer], flight_write_pointer};
      replay_next = {replay_mask[HISTORY-2:0], 1'b0};
    end
    if (replay_valid) begin
      replay_next[replay_index] = 1'b0;
    end
    if (replay_start) begin
      for (int i = 0; i < HISTORY; i++) begin
        replay_next[i] = history_valid_next[i] && needed[history_tag_next[i][2:0]]
                         && history_tag_next[i][3] == flight_generation[history_tag_next[i][2:0]];
      end
    end
  end

  // a build restarts, a cycle later, when a beat it needs has left the history
  logic restart_due;

  // The build may finish while it holds the array with no replay, take-over
  // or restart under way. It ends the build, so it is registered from the
  // next state of those terms.
  logic build_finish;

  assign restart_due = (replay_start && (broken || (needed & dropping) != '0))
                       || (writeback_valid && replay_mask[HISTORY-1]);
  assign build_writeback_valid = writeback_build_valid[0] || replay_mask != '0;

  // The replayed beat, picked by a one-hot of the oldest beat still to replay.
  // Each part of the beat is selected by a valid copy of its own.
  always_comb begin
    writeback_t replayed;
    logic       picked;
    replayed = '0;
    picked = 1'b0;
    for (int i = HISTORY - 1; i >= 0; i--) begin
      replayed |= {$bits(writeback_t){replay_mask[i] && !picked}} & history[i];
      picked |= replay_mask[i];
    end
    build_writeback = replayed;
    if (writeback_build_valid[1]) begin
      build_writeback.cidx = writeback.cidx;
      build_writeback.x = writeback.x;
      build_writeback.y = writeback.y;
      build_writeback.log2_width = writeback.log2_width;
      build_writeback.log2_height = writeback.log2_height;
      build_writeback.last = writeback.last;
    end
    if (writeback_build_valid[2]) begin
      build_writeback.samples[3:0] = writeback.samples[3:0];
    end
    if (writeback_build_valid[3]) begin
      build_writeback.samples[7:4] = writeback.samples[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
      replay_mask <= '0;
      restart <= 1'b0;
      build_finish <= 1'b0;
      lost <= '0;
    end else begin
      history_valid <= history_valid_next;
      replay_mask <= restart_due ? '0 : replay_next;
      restart <= restart_due;
      build_finish <= array_state_next == ARRAY_BUILD && replay_next == '0 && !restart_due
                      && !(take_over && !(engine == ENGINE_RUN && !build_done));
      for (int s = 0; s < FLIGHT; s++) begin
        if (flight_push && flight_tail == 3'(s)) begin
          lost[s] <= 1'b0;
        end else if (dropping[s]) begin
          lost[s] <= 1'b1;
        end
      end
    end
    history_tag <= history_tag_next;
  end

  // the history beats move on a gated clock
  logic history_clock;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (writeback_valid),
    .test_enable (test_enable),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history <= {history[HISTORY-2:0], writeback};
  end

  // ---------------------------------------------------------------------------
  // engines and stores

  logic [1:0]        store_request;
  logic [1:0][5:0]   store_address;
  logic [1:0]        store_grant;
  logic [1:0]        store_free;
  logic [1:0]        store_valid;
  logic [1:0][255:0] store_data;
  logic              line_request;
  logic              line_write;
  logic [8:0]        line_word;
  logic [239:0]      line_write_data;
  logic              line_valid;
  logic [239:0]      line_data;

  logic [1:0]        build_store_request;
  logic [1:0][5:0]   build_store_address;
  logic              build_line_request;
  logic [8:0]        build_line_word;
  logic [1:0]        region_store_request;
  logic [1:0][5:0]   region_store_address;
  logic              region_line_request;
  logic [8:0]        region_line_word;
  logic [1:0]        copy_store_request;
  logic [1:0][5:0]   copy_store_address;
  logic              copy_line_request;
  logic              copy_line_write;
  logic [8:0]        copy_line_word;
  logic [239:0]      copy_line_write_data;

  always_comb begin
    if (copy_busy) begin
      store_request = copy_store_request;
      store_address = copy_store_address;
      line_request = copy_line_request;
      line_write = copy_line_write;
      line_word = copy_line_word;
    end else if (region_busy) begin
      store_request = region_store_request;
      store_address = region_store_address;
      line_request = region_line_request;
      line_write = 1'b0;
      line_word = region_line_word;
    end else begin
      store_request = build_store_request;
      store_address = build_store_address;
      line_request = build_line_request;
      line_write = 1'b0;
      line_word = build_line_word;
    end
    line_write_data = copy_line_write_data;
  end

  // the line buffer takes a request every cycle
  logic line_grant;

  assign line_grant = 1'b1;

  ipred_refbuild_build u_build (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .start           (build_start),
    .angular         (job.build == BUILD_ANGULAR),
    .cidx            (job.cidx),
    .x               (job.x),
    .y               (job.y),
    .reference_line  (job.reference_line),
    .ref_width       (job.ref_width),
    .ref_height      (job.ref_height),
    .top_row         (job_lines.top_row),
    .left_column     (job_lines.left_column),
    .top_last        (job_lines.top_last),
    .left_last       (job_lines.left_last),
    .top_available   (job.top_available),
    .lead_unit       (job_lead_unit),
    .lead_entry      (job_lead_entry),
    .left_count      (job.left_count),
    .corner_kind     (job.corner_kind),
    .corner_unused   (job_corner_unused),
    .corner_pending  (corner_pending),
    .next_clock      (job_clock),
    .next_cidx       (candidate.cidx),
    .next_x          (candidate.x),
    .next_y          (candidate.y),
    .next_corner_kind (candidate.corner_kind),
    .next_corner_store (candidate.top_available[0] && !candidate_corner_unused),
    .corner_id       (job.corner_id),
    .smooth          (job.smooth),
    .line_position   (job_position),
    .corner_latched  (corner_latched),
    .corner_latch    (copy_corner[job.cidx]),
    .pending_valid   (latched_valid),
    .pending_left    (latched_left),
    .pending_top     (latched_top),
    .pending_right   (latched_right),
    .pending_bottom  (latched_bottom),
    .pending_top_end (latched_top_end),
    .pending_left_end (latched_left_end),
    .done            (build_done),
    .abort           (restart),
    .own_next        (array_state_next == ARRAY_BUILD),
    .finish          (build_finish),
    .array_open      (array_state != ARRAY_FREE && !gain),
    .array_cidx      (array_cidx),
    .array_top_row   (array_lines.top_row),
    .array_left_column (array_lines.left_column),
    .array_top_last  (array_lines.top_last),
    .array_left_last (array_lines.left_last),
    .runs_known      (runs_known),
    .runs_idle       (runs_idle),
    .second_valid    (second_valid),
    .second_x        (second_x),
    .second_y        (second_y),
    .second_log2_width (second_log2_width),
    .second_log2_height (second_log2_height),
    .built           (built),
    .early_ready     (early_ready),
    .early_armed     (early_armed),
    .early_land      (early_armed && writeback_valid && writeback.last),
    .store_request   (build_store_request),
    .store_address   (build_store_address),
    .stores_busy     (copy_busy || region_busy),
    .store_free      (store_free),
    .store_valid     (store_valid),
    .store_data      (store_data),
    .line_request    (build_line_request),
    .line_word       (build_line_word),
    .line_grant      (!(copy_busy || region_busy) && line_grant),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .writeback_valid (build_writeback_valid),
    .writeback       (build_writeback),
    .top             (build_top),
    .left            (build_left),
    .top_next        (build_top_next),
    .left_next       (build_left_next)
  );

  // region luma before the region's first luma TU
  logic       average_valid;
  logic [9:0] average_value;

  ipred_refbuild_region u_region (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .start             (region_go),
    .region            (head.region),
    .ctu_is_128        (ctu_log2_minus5 == 2'd2),
    .ctu_is_32         (ctu_log2_minus5 == 2'd0),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .picture_width     (picture_width),
    .picture_height    (picture_height),
    .average_left      (head.region_left),
    .average_top       (head.region_top),
    .corner_above      ({copy_corner[3], copy_corner[0]}),
    .busy              (region_busy),
    .store_request     (region_store_request),
    .store_address     (region_store_address),
    .store_grant       (copy_busy ? 2'b00 : store_grant),
    .store_valid       (store_valid),
    .store_data        (store_data),
    .line_request      (region_line_request),
    .line_word         (region_line_word),
    .line_grant        (!copy_busy && line_grant),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .region_start      (region_start),
    .region_luma_valid (region_luma_valid),
    .region_luma       (region_luma),
    .region_luma_done  (region_luma_done),
    .average_valid     (average_valid),
    .average           (average_value)
  );

  assign region_index = head.region;
  assign region_left_available = head.region_left;
  assign region_above_available = head.region_top;

  always_ff @(posedge clk) begin
    if (average_valid && issue_state == ISSUE_REGION) begin
      average[head.region] <= average_value;
    end
  end

  // bottom row of the finished CTU into the line buffer
  logic [12:0] copy_origin;
  logic [7:0]  copy_size;

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_origin <= origin_x;
      copy_size <= ctu_size;
    end
  end

  ipred_refbuild_copy u_copy (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .start           (copy_start_pending),
    .origin_x        (copy_origin),
    .ctu_size        (copy_size),
    .busy            (copy_busy),
    .store_request   (copy_store_request),
    .store_address   (copy_store_address),
    .store_grant     (store_grant),
    .store_data      (store_data),
    .line_request    (copy_line_request),
    .line_write      (copy_line_write),
    .line_word       (copy_line_word),
    .line_write_data (copy_line_write_data),
    .line_grant      (line_grant),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .corner          (copy_corner)
  );

  ipred_nbstore u_nbstore (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .writeback_valid (writeback_store_valid),
    .writeback_start (writeback_store_start),
    .writeback       (writeback_store),
    .writeback_nh    (writeback_store_nh),
    .writeback_nv    (writeback_store_nv),
    .writeback_ready (writeback_ready),
    .info_valid      (flight_push),
    .info_ready      (store_info_ready),
    .info_r_event    (head.r_event),
    .info_l_event    (head.l_event),
    .wb_started      (wb_started),
    .wb_landed       (wb_landed),
    .read_request    (store_request),
    .read_address    (store_address),
    .read_grant      (store_grant),
    .read_free       (store_free),
    .read_valid      (store_valid),
    .read_data       (store_data)
  );

  ipred_linebuf u_linebuf (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .request     (line_request),
    .write       (line_write),
    .word        (line_word),
    .write_data  (line_write_data),
    .read_valid  (line_valid),
    .read_data   (line_data)
  );

endmodule
