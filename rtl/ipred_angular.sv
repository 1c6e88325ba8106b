// Angular, planar and DC predictor. A job is decoded the cycle before it is taken and then
// issued as a sequence of passes: projection passes that build the extended main reference of
// negative angles, DC sum passes, a corner pass for large planar blocks, then the output beats,
// one pass each unless the lanes' taps or PDPC side samples spread beyond the windows (wide and
// shallow angles), when a beat takes several passes over groups of lanes. P0 issues a pass, P1
// cuts a main and a side window from the references, P2 to P4 are the lanes' arithmetic.
module ipred_angular
  import ipred_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_enable,

  // job and its reference from the builder
  input  logic                           angular_job_valid,
  output logic                           angular_job_ready,
  input  angular_job_t                   angular_job,
  input  logic [REF_LENGTH-1:0][9:0]     ref_top,
  input  logic [REF_LENGTH-1:0][9:0]     ref_left,
  output logic                           ref_release,

  // prediction beats to reconstruction
  output logic                           angular_pred_valid,
  input  logic                           angular_pred_ready,
  output logic [7:0][9:0]                angular_pred_samples,
  output logic                           angular_pred_last
);

  localparam logic [1:0] KIND_PLANAR = 2'd0;
  localparam logic [1:0] KIND_DC = 2'd1;
  localparam logic [1:0] KIND_VERTICAL = 2'd2;
  localparam logic [1:0] KIND_HORIZONTAL = 2'd3;
  localparam logic [1:0] FILTER_CUBIC = 2'd0;
  localparam logic [1:0] FILTER_GAUSS = 2'd1;
  localparam logic [1:0] FILTER_LINEAR = 2'd2;
  localparam logic [2:0] PDPC_NONE = 3'd0;
  localparam logic [2:0] PDPC_PLANAR_DC = 3'd1;
  localparam logic [2:0] PDPC_MODE18 = 3'd2;
  localparam logic [2:0] PDPC_MODE50 = 3'd3;
  localparam logic [2:0] PDPC_VERTICAL = 3'd4;
  localparam logic [2:0] PDPC_HORIZONTAL = 3'd5;
  localparam logic [1:0] PATTERN_ROW = 2'd0;
  localparam logic [1:0] PATTERN_FOUR = 2'd1;
  localparam logic [1:0] PATTERN_PAIR = 2'd2;
  localparam logic [1:0] PATTERN_SINGLE = 2'd3;
  localparam logic [1:0] PHASE_EXTEND = 2'd0;
  localparam logic [1:0] PHASE_DC = 2'd1;
  localparam logic [1:0] PHASE_CORNERS = 2'd2;
  localparam logic [1:0] PHASE_BEAT = 2'd3;

  // Both windows are cut from their array with the 64 projected entries of negative angles and 8
  // zeros in front, so a main window that starts before the corner reads the extension directly.
  // The side window never starts below the corner, so the same lead serves both arrays.
  localparam int EXTENSION_LEAD = 8;
  localparam int LEAD = EXTENSION_LEAD + 64;

  if (LANES != 8) begin : g_lanes_check
    $error("ipred_angular is written for 8 lanes");
  end

  // intraPredAngle magnitude, invAngle and Floor(Log2(3 * invAngle - 2)) - 8 by angle index
  function automatic logic [9:0] angle_magnitude(input logic [4:0] index);
    case (index)
      5'd0: return 10'd0;     5'd1: return 10'd1;     5'd2: return 10'd2;     5'd3: return 10'd3;
      5'd4: return 10'd4;     5'd5: return 10'd6;     5'd6: return 10'd8;     5'd7: return 10'd10;
      5'd8: return 10'd12;    5'd9: return 10'd14;    5'd10: return 10'd16;   5'd11: return 10'd18;
      5'd12: return 10'd20;   5'd13: return 10'd23;   5'd14: return 10'd26;   5'd15: return 10'd29;
      5'd16: return 10'd32;   5'd17: return 10'd35;   5'd18: return 10'd39;   5'd19: return 10'd45;
      5'd20: return 10'd51;   5'd21: return 10'd57;   5'd22: return 10'd64;   5'd23: return 10'd73;
      5'd24: return 10'd86;   5'd25: return 10'd102;  5'd26: return 10'd128;  5'd27: return 10'd171;
      5'd28: return 10'd256;  5'd29: return 10'd341;  default: return 10'd512;
    endcase
  endfunction

  function automatic logic [14:0] inverse_angle(input logic [4:0] index);
    case (index)
      5'd0: return 15'd0;      5'd1: return 15'd16384;  5'd2: return 15'd8192;   5'd3: return 15'd5461;
      5'd4: return 15'd4096;   5'd5: return 15'd2731;   5'd6: return 15'd2048;   5'd7: return 15'd1638;
      5'd8: return 15'd1365;   5'd9: return 15'd1170;   5'd10: return 15'd1024;  5'd11: return 15'd910;
      5'd12: return 15'd819;   5'd13: return 15'd712;   5'd14: return 15'd630;   5'd15: return 15'd565;
      5'd16: return 15'd512;   5'd17: return 15'd468;   5'd18: return 15'd420;   5'd19: return 15'd364;
      5'd20: return 15'd321;   5'd21: return 15'd287;   5'd22: return 15'd256;   5'd23: return 15'd224;
      5'd24: return 15'd191;   5'd25: return 15'd161;   5'd26: return 15'd128;   5'd27: return 15'd96;
      5'd28: return 15'd64;    5'd29: return 15'd48;    default: return 15'd32;
    endcase
  endfunction

  function automatic logic signed [3:0] inverse_log2(input logic [4:0] index);
    if (index <= 5'd1) return 4'sd7;
    if (index == 5'd2) return 4'sd6;
    if (index <= 5'd4) return 4'sd5;
    if (index <= 5'd7) return 4'sd4;
    if (index <= 5'd13) return 4'sd3;
    if (index <= 5'd19) return 4'sd2;
    if (index <= 5'd24) return 4'sd1;
    if (index <= 5'd27) return 4'sd0;
    if (index <= 5'd29) return -4'sd1;
    return -4'sd2;
  endfunction

  // lane position in the beat as {dx, dy}
  function automatic logic [5:0] place(input logic [1:0] pattern, input logic [2:0] lane);
    case (pattern)
      PATTERN_ROW: return {lane, 3'd0};
      PATTERN_FOUR: return {1'b0, lane[1:0], 1'b0, 1'b0, lane[2]};
      PATTERN_PAIR: return {2'b0, lane[0], 1'b0, lane[2:1]};
      default: return {3'd0, lane};
    endcase
  endfunction

  // job constants
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  filter;
    logic [2:0]  pdpc;
    logic [1:0]  scale;
    logic [1:0]  pattern;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [2:0]  log2_slice;
    logic [1:0]  line;
    logic [4:0]  angle;
    logic        negative;
    logic [8:0]  limit;
    logic [2:0]  log2_side;
    logic [3:0]  extension_groups;
    logic        direct;
    logic [3:0][1:0] direct_entry;
    logic [1:0]  extension_group;
    logic [1:0]  lane_group;
    logic [3:0]  dc_passes;
    logic        corner_pass;
    logic signed [10:0] angle_value;
    logic [14:0] inverse;
    logic [1:0]  pdpc_lane_group;
    logic [2:0]  spread;
    logic signed [16:0] step_start;
    logic [20:0] weight_start;
    logic [7:0][13:0] angle_multiples;
    logic [7:0][16:0] inverse_multiples;
    logic [14:0] reach_start;
  } job_t;

  // intraPredAngle index of every mode: regular vertical, regular horizontal, wide vertical, wide horizontal
  function automatic logic [19:0] angle_indices(input logic [6:0] mode);
    logic [6:0] vertical_distance;
    logic [6:0] horizontal_distance;
    logic [6:0] wide_vertical;
    logic [6:0] wide_horizontal;
    vertical_distance = mode >= 7'd50 ? mode - 7'd50 : 7'd50 - mode;
    horizontal_distance = mode >= 7'd18 ? mode - 7'd18 : 7'd18 - mode;
    wide_vertical = mode + 7'd15;
    wide_horizontal = 7'd83 - mode;
    return {vertical_distance[4:0], horizontal_distance[4:0], wide_vertical[4:0], wide_horizontal[4:0]};
  endfunction

  // projected entries needed by a negative angle, ceil((S + r) |a| / 32) - r, in rows of eight
  function automatic logic [3:0] extension_rows(input logic [4:0] angle, input logic [2:0] log2_side, input logic [1:0] line);
    logic [3:0] rows;
    int need;
    rows = '0;
    for (int a = 1; a <= 16; a++) begin
      for (int s = 2; s <= 6; s++) begin
        for (int r = 0; r <= 3; r++) begin
          if (angle == 5'(a) && log2_side == 3'(s) && line == 2'(r)) begin
            need = (((1 << s) + r) * int'(angle_magnitude(5'(a))) + 31) / 32 - r;
            rows = 4'((need + 7) / 8);
          end
        end
      end
    end
    return rows;
  endfunction

  // positions min(q(k), 4) - 1, q(k) = (k invAngle + 256) >> 9, of the projected entries 1 to 4
  // when the side is 4 samples long
  function automatic logic [3:0][1:0] direct_entries(input logic [4:0] angle);
    logic [3:0][1:0] entries;
    int q;
    entries = '0;
    for (int a = 1; a <= 16; a++) begin
      if (angle == 5'(a)) begin
        for (int k = 1; k <= 4; k++) begin
          q = (k * int'(inverse_angle(5'(a))) + 256) / 512;
          entries[k - 1] = 2'((q > 4 ? 4 : q) - 1);
        end
      end
    end
    return entries;
  endfunction

  // window base and room left on the side for a projection pass from its weight position
  function automatic logic [14:0] reach(input logic [20:0] weight, input logic [6:0] size);
    logic [7:0] base;
    base = weight[20:9] > {5'd0, size} ? {1'b0, size} : weight[16:9];
    return {base, size - base[6:0]};
  endfunction

  // first half of the job decode: the wide-angle mapping and the angle index
  typedef struct packed {
    logic       angular;
    logic       vertical;
    logic       wide_horizontal;
    logic [4:0] angle;
    logic       negative;
  } mapping_t;

  function automatic mapping_t map_angle(input angular_job_t job);
    mapping_t   m;
    logic       chroma;
    logic       isp_luma;
    logic [2:0] map_width;
    logic [2:0] map_height;
    logic [2:0] ratio;
    logic [6:0] mode;
    logic       wide_vertical;
    logic       wide_horizontal;
    logic [19:0] indices;
    logic       angular;
    logic       vertical;

    chroma = job.cidx != 2'd0;
    isp_luma = job.isp != 2'd0 && !chroma;
    mode = job.mode;
    map_width = isp_luma ? job.log2_cu_width : job.log2_width;
    map_height = isp_luma ? job.log2_cu_height : job.log2_height;
    ratio = map_width > map_height ? map_width - map_height : map_height - map_width;

    // wide-angle mapping: modes below 8 + 2 * ratio (8 for ratio 1) map up, above 60 - 2 * ratio down
    angular = mode >= 7'd2;
    case (ratio)
      3'd0: begin
        wide_vertical = 1'b0;
        wide_horizontal = 1'b0;
      end
      3'd1: begin
        wide_vertical = mode < 7'd8;
        wide_horizontal = mode > 7'd60;
      end
      3'd2: begin
        wide_vertical = mode < 7'd12;
        wide_horizontal = mode > 7'd56;
      end
      3'd3: begin
        wide_vertical = mode < 7'd14;
        wide_horizontal = mode > 7'd54;
      end
      default: begin
        wide_vertical = mode < 7'd16;
        wide_horizontal = mode > 7'd52;
      end
    endcase
    wide_vertical = wide_vertical && angular && map_width > map_height;
    wide_horizontal = wide_horizontal && angular && map_height > map_width;
    vertical = wide_vertical || (!wide_horizontal && mode >= 7'd34);
    indices = angle_indices(mode);
    if (!angular) begin
      m.angle = 5'd0;
      m.negative = 1'b0;
    end else if (wide_vertical) begin
      m.angle = indices[9:5];
      m.negative = 1'b0;
    end else if (wide_horizontal) begin
      m.angle = indices[4:0];
      m.negative = 1'b0;
    end else if (vertical) begin
      m.angle = indices[19:15];
      m.negative = mode < 7'd50;
    end else begin
      m.angle = indices[14:10];
      m.negative = mode > 7'd18;
    end
    m.angular = angular;
    m.vertical = vertical;
    m.wide_horizontal = wide_horizontal;
    return m;
  endfunction

  // first half, the fields that need only the job's own sizes and mode
  typedef struct packed {
    logic       chroma;
    logic       isp_luma;
    logic       planar;
    logic       dc;
    logic [1:0] line;
    logic [1:0] line_shift;
    logic [1:0] pattern;
    logic [4:0] threshold;
    logic [1:0] scale;
    logic       pdpc_sizes;
    logic [7:0] reference_width;
    logic [7:0] reference_height;
    logic [3:0] dc_passes;
    logic       corner_pass;
  } prepared_t;

  function automatic prepared_t prepare(input angular_job_t job);
    prepared_t p;
    logic      beyond_eight;

    p.chroma = job.cidx != 2'd0;
    p.isp_luma = job.isp != 2'd0 && !p.chroma;
    p.planar = job.mode == 7'd0;
    p.dc = job.mode == 7'd1;
    p.line = p.chroma ? 2'd0 : (job.reference_line == 2'd2 ? 2'd3 : job.reference_line);
    p.line_shift = p.line == 2'd3 ? 2'd2 : p.line;

    if (job.log2_slice_width < job.log2_width) begin
      p.pattern = job.log2_slice_width == 3'd0 ? PATTERN_SINGLE : PATTERN_PAIR;
    end else begin
      p.pattern = job.log2_width == 3'd2 ? PATTERN_FOUR : PATTERN_ROW;
    end

    case ((4'(job.log2_width) + 4'(job.log2_height)) >> 1)
      4'd3: p.threshold = 5'd14;
      4'd4: p.threshold = 5'd2;
      4'd5, 4'd6: p.threshold = 5'd0;
      default: p.threshold = 5'd24;
    endcase
    p.scale = 2'((4'(job.log2_width) + 4'(job.log2_height) - 4'd2) >> 2);
    p.pdpc_sizes = p.line == 2'd0 && job.log2_width >= 3'd2 && job.log2_height >= 3'd2;

    p.reference_width = p.isp_luma ? (8'd1 << job.log2_cu_width) + (8'd1 << job.log2_width) : 8'd2 << job.log2_width;
    p.reference_height = p.isp_luma ? (8'd1 << job.log2_cu_height) + (8'd1 << job.log2_height) : 8'd2 << job.log2_height;

    // DC sums beyond 8 samples a side take passes of their own
    beyond_eight = job.log2_width > 3'd3 || job.log2_height > 3'd3;
    if (p.dc && beyond_eight) begin
      p.dc_passes = 4'd1 << ((job.log2_width > job.log2_height ? job.log2_width : job.log2_height) - 3'd3);
    end else begin
      p.dc_passes = 4'd0;
    end
    p.corner_pass = p.planar && beyond_eight;
    return p;
  endfunction

  // second half of the job decode
  function automatic job_t decode(input angular_job_t job, input mapping_t mapping, input prepared_t prepared);
    job_t       j;
    logic       chroma;
    logic       isp_luma;
    logic       wide_horizontal;
    logic [4:0] distance;
    logic [4:0] threshold;
    logic       integer_slope;
    logic       angular;
    logic       vertical;
    logic [2:0] side;
    logic signed [4:0] scale;
    logic [7:0] reference_width;
    logic [7:0] reference_height;
    logic signed [16:0] scaled;
    logic signed [7:0] lead;
    logic [1:0] pdpc_group;

    chroma = prepared.chroma;
    isp_luma = prepared.isp_luma;
    angular = mapping.angular;
    vertical = mapping.vertical;
    wide_horizontal = mapping.wide_horizontal;
    j.angle = mapping.angle;
    j.negative = mapping.negative;
    j.log2_width = job.log2_width;
    j.log2_height = job.log2_height;
    j.log2_slice = job.log2_slice_width;
    j.line = prepared.line;
    j.kind = prepared.planar ? KIND_PLANAR : prepared.dc ? KIND_DC : vertical ? KIND_VERTICAL : KIND_HORIZONTAL;

    // interpolation filter
    distance = wide_horizontal ? j.angle + 5'd2 : j.angle;
    threshold = prepared.threshold;
    integer_slope = j.angle == 5'd16 || j.angle == 5'd22 || j.angle == 5'd26 || j.angle == 5'd28 || j.angle == 5'd30;
    if (chroma) begin
      j.filter = FILTER_LINEAR;
    end else if (!isp_luma && j.line == 2'd0 && angular && !integer_slope && distance > threshold) begin
      j.filter = FILTER_GAUSS;
    end else begin
      j.filter = FILTER_CUBIC;
    end

    // PDPC
    j.pdpc = PDPC_NONE;
    j.scale = prepared.scale;
    side = vertical ? job.log2_height : job.log2_width;
    scale = $signed({2'b0, side}) - inverse_log2(j.angle);
    if (prepared.pdpc_sizes) begin
      if (!angular) begin
        j.pdpc = PDPC_PLANAR_DC;
      end else if (j.angle == 5'd0) begin
        j.pdpc = vertical ? PDPC_MODE50 : PDPC_MODE18;
      end else if (!j.negative && scale >= 0) begin
        j.pdpc = vertical ? PDPC_VERTICAL : PDPC_HORIZONTAL;
        j.scale = scale > 5'sd2 ? 2'd2 : 2'(scale);
      end
    end

    j.pattern = prepared.pattern;

    // main reference end, refW or refH plus the line, in window coordinates; no clamp for planar and DC
    reference_width = prepared.reference_width;
    reference_height = prepared.reference_height;
    j.limit = (angular ? {1'b0, vertical ? reference_width : reference_height} : 9'd255) + {7'd0, j.line} + 9'(LEAD);

    // projected main reference of negative angles
    j.log2_side = vertical ? job.log2_height : job.log2_width;
    j.extension_groups = (j.negative && angular) ? extension_rows(j.angle, j.log2_side, j.line) : 4'd0;
    j.direct = j.negative && angular && j.log2_side == 3'd2;
    j.direct_entry = direct_entries(j.angle);
    if (j.log2_side <= 3'd3 || j.angle >= 5'd13) begin
      j.extension_group = 2'd3;
    end else if (j.angle >= 5'd7) begin
      j.extension_group = 2'd2;
    end else if (j.angle >= 5'd4) begin
      j.extension_group = 2'd1;
    end else begin
      j.extension_group = 2'd0;
    end

    // lanes per pass, as log2: tap spread of wide horizontal angles, then PDPC side spread. A pass
    // takes no more lanes than keep their side samples in the 11-sample side window, so
    // (511 + (lanes - 1) invAngle) >> 9 plus the lanes' spread across the step must stay below 11.
    j.lane_group = 2'd3;
    if (j.kind == KIND_HORIZONTAL && !j.negative) begin
      case (j.pattern)
        PATTERN_ROW: j.lane_group = j.angle <= 5'd16 ? 2'd3 : j.angle <= 5'd23 ? 2'd2 : j.angle <= 5'd27 ? 2'd1 : 2'd0;
        PATTERN_FOUR: j.lane_group = j.angle <= 5'd22 ? 2'd3 : j.angle <= 5'd23 ? 2'd2 : j.angle <= 5'd27 ? 2'd1 : 2'd0;
        PATTERN_PAIR: j.lane_group = j.angle <= 5'd26 ? 2'd3 : j.angle <= 5'd27 ? 2'd2 : 2'd0;
        default: ;
      endcase
    end
    pdpc_group = 2'd3;
    if (j.kind == KIND_VERTICAL) begin
      case (j.pattern)
        PATTERN_ROW: pdpc_group = j.angle <= 5'd3 ? 2'd0 : j.angle <= 5'd6 ? 2'd1 : j.angle <= 5'd12 ? 2'd2 : 2'd3;
        PATTERN_FOUR: pdpc_group = j.angle <= 5'd3 ? 2'd0 : j.angle <= 5'd6 ? 2'd1 : j.angle <= 5'd7 ? 2'd2 : 2'd3;
        PATTERN_PAIR: pdpc_group = j.angle <= 5'd3 ? 2'd0 : j.angle <= 5'd4 ? 2'd2 : 2'd3;
        default: ;
      endcase
    end else begin
      case (j.pattern)
        PATTERN_FOUR: pdpc_group = j.angle <= 5'd4 ? 2'd2 : 2'd3;
        PATTERN_PAIR: pdpc_group = j.angle <= 5'd3 ? 2'd1 : j.angle <= 5'd7 ? 2'd2 : 2'd3;
        PATTERN_SINGLE: pdpc_group = j.angle <= 5'd3 ? 2'd0 : j.angle <= 5'd6 ? 2'd1 : j.angle <= 5'd12 ? 2'd2 : 2'd3;
        default: ;
      endcase
    end

    j.dc_passes = prepared.dc_passes;
    j.corner_pass = prepared.corner_pass;

    // extent of a beat's lanes along the main reference, for negative angles
    case (j.pattern)
      PATTERN_ROW: j.spread = vertical ? 3'd0 : 3'd7;
      PATTERN_FOUR: j.spread = vertical ? 3'd1 : 3'd3;
      PATTERN_PAIR: j.spread = vertical ? 3'd3 : 3'd1;
      default: j.spread = vertical ? 3'd7 : 3'd0;
    endcase
    if (!j.negative) begin
      j.spread = 3'd0;
    end

    // step position (y + 1 + r) a or (x + 1 + r) a at the first row or column, its integer part
    // already moved by r - spread and the window lead
    j.angle_value = '0;
    for (int index = 0; index < 31; index++) begin
      if (j.angle == 5'(index)) begin
        j.angle_value = j.negative ? -$signed({1'b0, angle_magnitude(5'(index))}) : $signed({1'b0, angle_magnitude(5'(index))});
      end
    end
    scaled = 17'(j.angle_value) <<< prepared.line_shift;
    j.inverse = inverse_angle(j.angle);
    j.pdpc_lane_group = pdpc_group < j.lane_group ? pdpc_group : j.lane_group;
    lead = 8'(LEAD) + $signed({6'd0, j.line}) - $signed({5'd0, j.spread});
    j.step_start = {scaled[16:5] + 12'(lead), scaled[4:0]};
    j.weight_start = {6'd0, j.inverse} + 21'd256;
    j.reach_start = reach(j.weight_start, 7'd1 << j.log2_side);

    // multiples of the angle and of invAngle for the lanes of a pass, as tables of the angle index
    j.angle_multiples = '0;
    j.inverse_multiples = '0;
    for (int index = 0; index < 31; index++) begin
      if (j.angle == 5'(index)) begin
        for (int m = 0; m < 8; m++) begin
          j.angle_multiples[m] = j.negative ? 14'(-int'(angle_magnitude(5'(index))) * m) : 14'(int'(angle_magnitude(5'(index))) * m);
          j.inverse_multiples[m] = 17'(int'(inverse_angle(5'(index))) * m);
        end
      end
    end
    return j;
  endfunction

  // pass word handed from P0 to P1
  typedef struct packed {
    logic [1:0]  phase;
    logic [1:0]  kind;
    logic [1:0]  filter;
    logic [2:0]  pdpc;
    logic [1:0]  scale;
    logic [1:0]  pattern;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [7:0]  lanes;
    logic [7:0][4:0] fraction;
    logic [7:0][2:0] tap;
    logic [7:0][3:0] side;
    logic [2:0]  extension_row;
    logic [10:0] from_side;
    logic [10:0][1:0] side_index;
    logic [10:0] to_last;
    logic [10:0] last_select;
    logic [5:0]  x;
    logic [5:0]  y;
    logic        beat_done;
    logic        last;
    logic        job_end;
    logic        sum_first;
    logic        sum_top;
    logic        sum_left;
    logic        corners;
    logic        corners_in_beat;
    logic        first_beat;
  } pass_t;

  // what the later stages keep of a pass
  typedef struct packed {
    logic [1:0]  phase;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [7:0]  lanes;
    logic [2:0]  extension_row;
    logic        beat_done;
    logic        last;
    logic        sum_first;
    logic        corners;
  } stage_t;

  // ---------------------------------------------------------------------------------------
  // P0: issue

  job_t         job;
  logic         take;
  logic         en;
  logic         busy;

  logic [1:0]   phase;
  logic [2:0]   group;
  logic [2:0]   first_lane;
  logic [3:0]   dc_pass;
  logic [1:0]   slice;
  logic [5:0]   row;
  logic [5:0]   column;
  logic signed [16:0] step_beat;
  logic signed [16:0] step_pass;
  logic [20:0]  weight_beat;
  logic [20:0]  weight_pass;
  logic [1:0]   lane_group;
  logic [7:0]   reach_base;
  logic [6:0]   reach_room;

  // While the unit is idle, and with the last pass of a job, the issue registers load the decoded
  // job on the bus; it is taken the cycle after, so every pass issues from registers and a job
  // that is offered in time follows the previous one without a gap. The decode takes two cycles
  // on a copy of the bus, so the job counts as loaded only if the bus has not changed over the
  // last two cycles. The job bus then drives just the copy and a compare. The second half reads
  // the copy a cycle after the first half did, which is the same job whenever it counts.
  logic         loaded_valid;
  job_t         job_bus;
  angular_job_t job_raw;
  mapping_t     mapping;
  (* fsm_encoding = "none" *)
  prepared_t    prepared;
  logic         bus_steady;
  logic         raw_steady;

  always_ff @(posedge clk) begin
    job_raw <= angular_job;
    mapping <= map_angle(job_raw);
    prepared <= prepare(job_raw);
    raw_steady <= bus_steady;
  end

  assign bus_steady = angular_job == job_raw;
  assign job_bus = decode(job_raw, mapping, prepared);

  assign angular_job_ready = en && !busy && loaded_valid;
  assign take = angular_job_valid && angular_job_ready;

  // position accumulators at the start of a beat
  logic signed [10:0] angle_value;
  logic [14:0]        inverse;
  logic signed [16:0] step_start;
  logic [20:0]        weight_start;
  logic [3:0]         vertical_copy;
  logic [1:0]         pdpc_project;
  logic [2:0][1:0]    pattern_copy;

  always_comb begin
    angle_value = job.angle_value;
    inverse = job.inverse;
    step_start = job.step_start;
    weight_start = job.weight_start;
  end

  // lanes per pass of a beat, as log2: PDPC beats may need smaller groups than the taps
  function automatic logic [1:0] beat_group(input logic [2:0] pdpc, input logic [1:0] scale, input logic [1:0] extension,
                                            input logic [1:0] pdpc_group, input logic [1:0] tap_group, input logic [1:0] next_phase,
                                            input logic [5:0] x, input logic [5:0] y);
    logic pdpc_beat;
    pdpc_beat = (pdpc == PDPC_VERTICAL && x < (6'd3 << scale)) || (pdpc == PDPC_HORIZONTAL && y < (6'd3 << scale));
    return next_phase == PHASE_EXTEND ? extension : pdpc_beat ? pdpc_group : tap_group;
  endfunction

  // first phase of a job
  function automatic logic [1:0] first_phase(input logic extend, input logic dc_passes, input logic corner_pass);
    return extend ? PHASE_EXTEND : dc_passes ? PHASE_DC : corner_pass ? PHASE_CORNERS : PHASE_BEAT;
  endfunction

  // pass of the current state
  pass_t        pass;
  logic         project;
  logic         building;
  logic [7:0][4:0] lane_fraction;
  logic [7:0][2:0] lane_tap;
  logic [7:0][3:0] lane_side;
  logic [6:0]   width;
  logic [6:0]   height;
  logic [6:0]   side_size;
  logic [5:0]   x_base;
  logic [5:0]   lane_place;
  logic [2:0]   lane_x;
  logic [2:0]   lane_y;
  logic [3:0]   lanes_per_pass;
  logic [6:0]   main_along;
  logic [6:0]   side_along;
  logic signed [11:0] main_start;
  logic signed [11:0] main_reach;
  logic signed [11:0] lead_gap;
  logic [10:0][11:0] before_lead;
  logic [10:0][11:0] past_end;
  logic [10:0]  from_side;
  logic [10:0][1:0] side_index;
  logic [10:0]  to_last;
  logic [10:0]  last_select;
  logic [1:0]   extended_low;
  logic [7:0]   main_base;
  logic [7:0]   side_base;
  logic [8:0]   base_limit;
  logic [6:0]   base_along;
  logic signed [11:0] base_step;
  logic signed [11:0] base_start;
  logic signed [11:0] base_reach;
  logic [8:0]   side_start;
  logic         last_beat;
  logic         pass_done;

  always_comb begin
    width = 7'd1 << job.log2_width;
    height = 7'd1 << job.log2_height;
    side_size = 7'd1 << job.log2_side;
    lane_x = lane_place[5:3];
    lane_y = lane_place[2:0];
    lanes_per_pass = 4'd1 << lane_group;

    pass = '0;
    pass.phase = phase;
    pass.kind = job.kind;
    pass.filter = job.filter;
    pass.pdpc = job.pdpc;
    pass.scale = job.scale;
    pass.pattern = pattern_copy[2];
    pass.log2_width = job.log2_width;
    pass.log2_height = job.log2_height;
    pass.x = x_base;
    pass.y = row;
    pass.fraction = lane_fraction;
    pass.tap = lane_tap;
    pass.side = lane_side;
    pass.corners_in_beat = !job.corner_pass;
    pass.first_beat = phase == PHASE_BEAT && row == 6'd0 && column == 6'd0 && slice == 2'd0 && first_lane == 3'd0;

    // main window start in window coordinates: along position plus the integer part of the step;
    // its distance to the reference end and to the start of the array proper
    main_start = $signed({5'd0, main_along}) + $signed(step_pass[16:5]);
    main_reach = $signed({3'b0, job.limit}) - $signed({5'd0, main_along}) - $signed(step_pass[16:5]);
    lead_gap = $signed(12'(LEAD)) - $signed({5'd0, main_along}) - $signed(step_pass[16:5]);
    extended_low = lead_gap >= 12'sd11 ? 2'd3 : lead_gap[1:0];

    // Window positions before the array read the projected side samples, those past the
    // reference end repeat its last sample. Both are decided here, so P1 only selects. Each
    // compare is the sign of one three-input sum rather than a compare after the sum.
    for (int j = 0; j < 11; j++) begin
      before_lead[j] = $signed({5'd0, main_along}) + $signed(step_pass[16:5]) - $signed(12'(LEAD - j));
      past_end[j] = $signed(12'(j) - 12'(job.limit)) + $signed({5'd0, main_along}) + $signed(step_pass[16:5]);
      from_side[j] = job.direct && $signed(before_lead[j]) < 0;
      side_index[j] = job.direct_entry[2'(extended_low - 2'd1 - 2'(j))];
      to_last[j] = j > 0 && $signed(past_end[j]) > 0 && !($signed(before_lead[j]) < 0);
      last_select[j] = main_reach == $signed(12'(j));
    end
    last_select[0] = main_reach <= 12'sd0;
    last_select[10] = main_reach >= 12'sd10;
    side_start = {2'd0, side_along} + 9'd1 + {7'd0, job.line} + 9'(LEAD);
    base_start = $signed({5'd0, base_along}) + base_step;
    base_reach = $signed({3'b0, base_limit}) - $signed({5'd0, base_along}) - base_step;
    main_base = 8'd0;
    side_base = 8'd0;

    case (phase)
      PHASE_EXTEND: begin
        pass.lanes = 8'(((9'd1 << lanes_per_pass) - 9'd1) << first_lane);
        pass.extension_row = group;
        side_base = reach_base + 8'(LEAD);
      end
      PHASE_DC: begin
        main_base = {dc_pass, 3'd0} + {6'd0, job.line} + 8'(LEAD);
        side_base = {dc_pass, 3'd0} + 8'd1 + {6'd0, job.line} + 8'(LEAD);
        pass.sum_first = dc_pass == 4'd0;
        pass.sum_top = job.log2_width >= job.log2_height;
        pass.sum_left = job.log2_height >= job.log2_width;
      end
      PHASE_CORNERS: begin
        main_base = 8'(width) + {6'd0, job.line} + 8'(LEAD);
        side_base = 8'(height) + 8'd1 + {6'd0, job.line} + 8'(LEAD);
        pass.corners = 1'b1;
      end
      default: begin
        pass.lanes = 8'(((9'd1 << lanes_per_pass) - 9'd1) << first_lane);
        main_base = base_reach < 0 ? 8'(base_limit) : base_start < 0 ? 8'd0 : 8'(base_start);
        side_base = job.direct ? 8'd1 + 8'(LEAD) : 8'(side_start + (pdpc_project[0] ? weight_pass[20:9] : 12'd0));
        pass.from_side = from_side;
        pass.side_index = side_index;
        pass.to_last = to_last;
        pass.last_select = last_select;
        pass.sum_first = job.kind == KIND_DC && job.dc_passes == 4'd0 && row == 6'd0 && column == 6'd0 && slice == 2'd0;
        pass.sum_top = job.log2_width >= job.log2_height;
        pass.sum_left = job.log2_height >= job.log2_width;
      end
    endcase

    // end of beat, of job
    pass_done = {1'b0, first_lane} + lanes_per_pass >= 4'd8;
    case (pattern_copy[2])
      PATTERN_ROW: last_beat = {1'b0, column} + 7'd8 >= width && {1'b0, row} + 7'd1 >= height;
      PATTERN_FOUR: last_beat = {1'b0, row} + 7'd2 >= height;
      PATTERN_PAIR: last_beat = {1'b0, row} + 7'd4 >= height && slice == 2'd1;
      default: last_beat = {1'b0, row} + 7'd8 >= height && slice == 2'd3;
    endcase
    pass.beat_done = phase == PHASE_BEAT && pass_done;
    pass.last = last_beat;
    pass.job_end = phase == PHASE_BEAT && pass_done && last_beat;
  end

  // per-lane window offsets, interpolation fractions and side sample offsets of the pass
  logic [7:0][13:0] angle_multiples;
  logic [7:0][16:0] inverse_multiples;

  assign angle_multiples = job.angle_multiples;
  assign inverse_multiples = job.inverse_multiples;

  // Every lane reads one of the eight side steps of the pass, so they are formed once and the
  // lanes pick the four bits they need.
  logic [7:0][8:0] side_steps;
  logic [7:0][3:0] side_picks;

  always_comb begin
    building = phase == PHASE_EXTEND;
    project = building || pdpc_project[1];
    for (int step = 0; step < 8; step++) begin
      side_steps[step] = project ? 9'((18'(weight_pass[8:0]) + 18'(inverse_multiples[step])) >> 9) : 9'd0;
      if (building) begin
        side_picks[step] = side_steps[step] > {2'd0, reach_room} ? 4'(reach_room) : 4'(side_steps[step]);
      end else begin
        side_picks[step] = 4'(side_steps[step]);
      end
    end
  end

  always_comb begin
    logic [5:0]        own;
    logic [2:0]        delta_x;
    logic [2:0]        delta_y;
    logic [2:0]        delta_step;
    logic [2:0]        delta_along;
    logic [2:0]        delta_weight;
    logic signed [14:0] position;
    logic [2:0]        offset;

    for (int lane = 0; lane < 8; lane++) begin
      own = place(pattern_copy[1], 3'(lane));
      delta_x = own[5:3] - lane_x;
      delta_y = own[2:0] - lane_y;
      delta_step = vertical_copy[1] ? delta_y : delta_x;
      delta_along = vertical_copy[1] ? delta_x : delta_y;
      position = $signed({10'd0, step_pass[4:0]}) + $signed(angle_multiples[delta_step]);
      offset = 3'(position >>> 5) + delta_along + job.spread;
      lane_fraction[lane] = position[4:0];
      lane_tap[lane] = offset[2:0];
      delta_weight = building ? 3'(lane) - first_lane : delta_along;
      if (building) begin
        lane_side[lane] = side_picks[delta_weight];
      end else begin
        lane_side[lane] = {1'b0, vertical_copy[1] ? delta_y : delta_x} + side_picks[delta_weight];
      end
    end
  end

  // next state
  logic [1:0]   phase_next;
  logic [2:0]   group_next;
  logic [2:0]   first_lane_next;
  logic [3:0]   dc_pass_next;
  logic [1:0]   slice_next;
  logic [5:0]   row_next;
  logic [5:0]   column_next;
  logic signed [16:0] step_beat_next;
  logic signed [16:0] step_pass_next;
  logic [20:0]  weight_beat_next;
  logic [20:0]  weight_pass_next;
  logic         row_end;
  logic         slice_end;
  logic [5:0]   place_next;
  logic [2:0]   dy_step;
  logic [5:0]   x_base_next;
  logic [5:0]   lane_place_next;
  logic [6:0]   main_along_next;
  logic [6:0]   side_along_next;
  logic [1:0]   lane_group_next;

  // Every sum the accumulators can take is formed from registers alone, so that the pass
  // controls, which settle late, only select among them.
  logic [3:0][20:0] weight_pass_plus;
  logic [3:0][20:0] weight_beat_plus;
  logic [3:0][16:0] step_pass_plus;
  logic [3:0][16:0] step_beat_plus;
  logic [3:0][14:0] reach_plus;

  // The reach of a projection pass is registered with its weight. Projection passes follow
  // each other with the same lane group, so the next reach is that of the next weight.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      weight_pass_plus[k] = weight_pass + ({6'd0, inverse} << k);
      weight_beat_plus[k] = weight_beat + ({6'd0, inverse} << k);
      step_pass_plus[k] = step_pass + (17'(angle_value) <<< k);
      step_beat_plus[k] = step_beat + (17'(angle_value) <<< k);
      reach_plus[k] = reach(weight_pass_plus[k], side_size);
    end
  end

  always_comb begin
    phase_next = phase;
    group_next = group;
    first_lane_next = first_lane;
    dc_pass_next = dc_pass;
    slice_next = slice;
    row_next = row;
    column_next = column;
    step_beat_next = step_beat;
    step_pass_next = step_pass;
    weight_beat_next = weight_beat;
    weight_pass_next = weight_pass;
    row_end = 1'b0;
    slice_end = 1'b0;
    place_next = place(pattern_copy[0], first_lane + 3'(lanes_per_pass));
    dy_step = place_next[2:0] - lane_y;

    case (phase)
      PHASE_EXTEND: begin
        first_lane_next = first_lane + 3'(lanes_per_pass);
        weight_pass_next = weight_pass_plus[lane_group];
        if (pass_done) begin
          group_next = group + 3'd1;
          if ({1'b0, group} + 4'd1 >= job.extension_groups) begin
            phase_next = job.dc_passes != 4'd0 ? PHASE_DC : job.corner_pass ? PHASE_CORNERS : PHASE_BEAT;
            weight_pass_next = weight_start;
          end
        end
      end
      PHASE_DC: begin
        dc_pass_next = dc_pass + 4'd1;
        if (dc_pass + 4'd1 >= job.dc_passes) begin
          phase_next = PHASE_BEAT;
        end
      end
      PHASE_CORNERS: phase_next = PHASE_BEAT;
      default: begin
        first_lane_next = first_lane + 3'(lanes_per_pass);
        // pass to pass within a beat: x restarts or moves by the group, y moves by 0 to 2 rows
        if (vertical_copy[2]) begin
          step_pass_next = dy_step == 3'd0 ? step_pass : step_pass_plus[dy_step == 3'd2 ? 1 : 0];
          weight_pass_next = place_next[5:3] == 3'd0 ? weight_beat : weight_pass_plus[lane_group];
        end else begin
          step_pass_next = place_next[5:3] == 3'd0 ? step_beat : step_pass_plus[lane_group];
          weight_pass_next = dy_step == 3'd0 ? weight_pass : weight_pass_plus[dy_step == 3'd2 ? 1 : 0];
        end
        if (pass_done) begin
          first_lane_next = 3'd0;
          case (pattern_copy[0])
            PATTERN_ROW: begin
              row_end = {1'b0, column} + 7'd8 >= width;
              column_next = row_end ? 6'd0 : column + 6'd8;
              row_next = row_end ? row + 6'd1 : row;
            end
            PATTERN_FOUR: row_next = row + 6'd2;
            PATTERN_PAIR: begin
              slice_end = {1'b0, row} + 7'd4 >= height;
              row_next = slice_end ? 6'd0 : row + 6'd4;
              slice_next = slice_end ? slice + 2'd1 : slice;
            end
            default: begin
              slice_end = {1'b0, row} + 7'd8 >= height;
              row_next = slice_end ? 6'd0 : row + 6'd8;
              slice_next = slice_end ? slice + 2'd1 : slice;
            end
          endcase

          // beat to beat: the step accumulator follows y for vertical and x for horizontal
          // modes, the weight accumulator the other coordinate
          if (vertical_copy[2]) begin
            case (pattern_copy[0])
              PATTERN_ROW: begin
                step_beat_next = row_end ? step_beat_plus[0] : step_beat;
                weight_beat_next = row_end ? weight_start : weight_beat_plus[3];
              end
              PATTERN_FOUR: step_beat_next = step_beat_plus[1];
              PATTERN_PAIR: begin
                step_beat_next = slice_end ? step_start : step_beat_plus[2];
                weight_beat_next = slice_end ? weight_beat_plus[1] : weight_beat;
              end
              default: begin
                step_beat_next = slice_end ? step_start : step_beat_plus[3];
                weight_beat_next = slice_end ? weight_beat_plus[0] : weight_beat;
              end
            endcase
          end else begin
            case (pattern_copy[0])
              PATTERN_ROW: begin
                step_beat_next = row_end ? step_start : step_beat_plus[3];
                weight_beat_next = row_end ? weight_beat_plus[0] : weight_beat;
              end
              PATTERN_FOUR: weight_beat_next = weight_beat_plus[1];
              PATTERN_PAIR: begin
                step_beat_next = slice_end ? step_beat_plus[1] : step_beat;
                weight_beat_next = slice_end ? weight_start : weight_beat_plus[2];
              end
              default: begin
                step_beat_next = slice_end ? step_beat_plus[0] : step_beat;
                weight_beat_next = slice_end ? weight_start : weight_beat_plus[3];
              end
            endcase
          end
          step_pass_next = step_beat_next;
          weight_pass_next = weight_beat_next;
        end
      end
    endcase
    case (pattern_copy[0])
      PATTERN_ROW: x_base_next = column_next;
      PATTERN_FOUR: x_base_next = 6'd0;
      default: x_base_next = {4'd0, slice_next} << job.log2_slice;
    endcase
    lane_place_next = place(pattern_copy[0], first_lane_next);
    main_along_next = {1'b0, vertical_copy[0] ? x_base_next : row_next}
                    + {4'd0, vertical_copy[0] ? lane_place_next[5:3] : lane_place_next[2:0]};
    side_along_next = {1'b0, vertical_copy[0] ? row_next : x_base_next}
                    + {4'd0, vertical_copy[0] ? lane_place_next[2:0] : lane_place_next[5:3]};
    lane_group_next = beat_group(job.pdpc, job.scale, job.extension_group, job.pdpc_lane_group, job.lane_group,
                                 phase_next, x_base_next, row_next);
  end

  // Issue registers: the idle unit follows the job on the bus, a busy one its passes. A ready
  // unit advances its registers whether or not the job is taken, and reloads them in the next
  // cycle if it was not, so the late valid from the builder reaches only a few flops.
  logic issue;
  logic advance;
  logic settle;
  logic extension_done;
  logic reload;
  logic follow;

  assign advance = en && (busy || loaded_valid) && !settle;
  assign issue = advance && (busy || angular_job_valid);
  assign extension_done = phase == PHASE_EXTEND && pass_done && {1'b0, group} + 4'd1 >= job.extension_groups;
  assign follow = !busy && !angular_job_ready;
  assign reload = advance && pass.job_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      loaded_valid <= 1'b0;
      settle <= 1'b0;
    end else begin
      if (en) begin
        settle <= issue && extension_done;
      end
      if (issue) begin
        busy <= !pass.job_end;
      end
      if (follow || reload) begin
        loaded_valid <= angular_job_valid && bus_steady && raw_steady && !take;
      end else if (angular_job_ready && !take) begin
        loaded_valid <= 1'b0;
      end
    end
  end

  logic job_clk;
  logic issue_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (follow || reload),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (follow || advance),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= job_bus;
  end

  // the direction of the job once for each group of issue logic that reads it
  for (genvar index = 0; index < 4; index++) begin : g_vertical
    logic copy;

    (* keep *)
    always_ff @(posedge job_clk) begin
      copy <= job_bus.kind != KIND_HORIZONTAL;
    end

    assign vertical_copy[index] = copy;
  end

  // the beat pattern once each for the next state, the lane offsets and the pass word
  for (genvar index = 0; index < 3; index++) begin : g_pattern
    (* fsm_encoding = "none" *)
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge job_clk) begin
      copy <= job_bus.pattern;
    end

    assign pattern_copy[index] = copy;
  end

  // whether the job's PDPC projects onto the side, for the side base and for the side steps
  for (genvar index = 0; index < 2; index++) begin : g_project
    logic copy;

    (* keep *)
    always_ff @(posedge job_clk) begin
      copy <= job_bus.pdpc == PDPC_VERTICAL || job_bus.pdpc == PDPC_HORIZONTAL;
    end

    assign pdpc_project[index] = copy;
  end

  // The main window base is summed from copies of its operands that drive nothing else, so the
  // sum does not wait for the fanout of the limit, the along position and the step. The copies
  // are held inverted, so that synthesis does not merge them with the originals.
  logic [8:0]  limit_inverse;
  logic [6:0]  along_inverse;
  logic [11:0] step_inverse;

  always_ff @(posedge job_clk) begin
    limit_inverse <= ~job_bus.limit;
  end

  always_ff @(posedge issue_clk) begin
    if (follow || reload) begin
      along_inverse <= '1;
      step_inverse <= ~job_bus.step_start[16:5];
    end else begin
      along_inverse <= ~main_along_next;
      step_inverse <= ~step_pass_next[16:5];
    end
  end

  assign base_limit = ~limit_inverse;
  assign base_along = ~along_inverse;
  assign base_step = $signed(~step_inverse);

  always_ff @(posedge issue_clk) begin
    if (follow || reload) begin
      phase <= first_phase(job_bus.negative && !job_bus.direct, job_bus.dc_passes != 4'd0, job_bus.corner_pass);
      group <= 3'd0;
      first_lane <= 3'd0;
      dc_pass <= 4'd0;
      slice <= 2'd0;
      row <= 6'd0;
      column <= 6'd0;
      x_base <= 6'd0;
      lane_place <= 6'd0;
      main_along <= 7'd0;
      side_along <= 7'd0;
      step_beat <= job_bus.step_start;
      step_pass <= job_bus.step_start;
      weight_beat <= job_bus.weight_start;
      weight_pass <= job_bus.weight_start;
      {reach_base, reach_room} <= job_bus.reach_start;
      lane_group <= beat_group(job_bus.pdpc, job_bus.scale, job_bus.extension_group, job_bus.pdpc_lane_group, job_bus.lane_group,
                               first_phase(job_bus.negative && !job_bus.direct, job_bus.dc_passes != 4'd0, job_bus.corner_pass), 6'd0, 6'd0);
    end else begin
      phase <= phase_next;
      group <= group_next;
      first_lane <= first_lane_next;
      dc_pass <= dc_pass_next;
      slice <= slice_next;
      row <= row_next;
      column <= column_next;
      x_base <= x_base_next;
      lane_place <= lane_place_next;
      main_along <= main_along_next;
      side_along <= side_along_next;
      step_beat <= step_beat_next;
      step_pass <= step_pass_next;
      weight_beat <= weight_beat_next;
      weight_pass <= weight_pass_next;
      {reach_base, reach_room} <= reach_plus[lane_group];
      lane_group <= lane_group_next;
    end
  end

  // ---------------------------------------------------------------------------------------
  // P1: windows

  pass_t p1;
  logic  p1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else if (en) begin
      p1_valid <= issue;
    end
  end

  // every pipeline stage advances together
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    p1 <= pass;
  end

  // The builder may change the reference once the job's last pass has read it in P1; the next
  // job is taken no earlier than that same cycle, so P1 never mixes two jobs' references.
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_release <= 1'b0;
    end else begin
      ref_release <= en && p1_valid && p1.job_end;
    end
  end

  logic [LEAD+REF_LENGTH-1:0][9:0] top_lead;
  logic [LEAD+REF_LENGTH-1:0][9:0] left_lead;
  logic [10:0][9:0] top_window;
  logic [10:0][9:0] left_window;
  logic [10:0][9:0] side_window;
  logic [EXTENSION_LEAD+63:0][9:0] extension_reversed;
  logic [63:0][9:0] extension;
  logic [10:0][9:0] main_window;
  logic [10:0]      p1_vertical;

  assign top_lead = {ref_top, extension_reversed};
  assign left_lead = {ref_left, extension_reversed};

  // window bases by array, registered inside the windows
  ipred_angular_window #(.ENTRIES(LEAD + REF_LENGTH), .OUTPUTS(11), .BASE_BITS(8)) u_top_window (
    .clk       (pipe_clk),
    .base_next (vertical_copy[3] ? main_base : side_base),
    .samples   (top_lead),
    .window    (top_window)
  );

  ipred_angular_window #(.ENTRIES(LEAD + REF_LENGTH), .OUTPUTS(11), .BASE_BITS(8)) u_left_window (
    .clk       (pipe_clk),
    .base_next (vertical_copy[3] ? side_base : main_base),
    .samples   (left_lead),
    .window    (left_window)
  );

  // one copy of the main and side swap per window sample, as for the window bases
  for (genvar j = 0; j < 11; j++) begin : g_swap
    logic copy;

    (* keep *)
    always_ff @(posedge pipe_clk) begin
      copy <= vertical_copy[3];
    end

    assign p1_vertical[j] = copy;
  end

  // projected entries E[k] = main[-k] sit reversed below the window start
  always_comb begin
    extension_reversed = '0;
    for (int k = 1; k <= 64; k++) begin
      extension_reversed[EXTENSION_LEAD + 64 - k] = extension[k - 1];
    end
  end

  // Each main window sample is one AND-OR over both windows: its own place in the main array, the
  // last sample of the reference, or a side sample for direct negative angles. The picks come
  // from P1 registers and settle long before the windows, so no swap or select follows the shift.
  logic [10:0][10:0] pick_main;
  logic [10:0][3:0]  pick_side;
  logic [10:0][10:0] pick_top;
  logic [10:0][10:0] pick_left;

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      side_window[j] = p1_vertical[j] ? left_window[j] : top_window[j];
    end

    // a sample past the reference end repeats the last one, which is always below it
    for (int j = 0; j < 11; j++) begin
      for (int k = 0; k < 11; k++) begin
        if (k < j) begin
          pick_main[j][k] = !p1.from_side[j] && p1.to_last[j] && p1.last_select[k];
        end else if (k == j) begin
          pick_main[j][k] = !p1.from_side[j] && !p1.to_last[j];
        end else begin
          pick_main[j][k] = 1'b0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        pick_side[j][k] = p1.from_side[j] && p1.side_index[j] == 2'(k);
      end
    end

    for (int j = 0; j < 11; j++) begin
      for (int k = 0; k < 11; k++) begin
        pick_top[j][k] = p1_vertical[j] ? pick_main[j][k] : k < 4 && pick_side[j][k % 4];
        pick_left[j][k] = p1_vertical[j] ? k < 4 && pick_side[j][k % 4] : pick_main[j][k];
      end
    end

    for (int j = 0; j < 11; j++) begin
      main_window[j] = '0;
      for (int k = 0; k < 11; k++) begin
        main_window[j] = main_window[j] | (top_window[k] & {10{pick_top[j][k]}}) | (left_window[k] & {10{pick_left[j][k]}});
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // lanes

  logic [7:0][9:0] side_sample;
  logic [7:0][9:0] sample;

  stage_t p2;
  logic [1:0] p3_phase;
  logic [7:0] p3_lanes;
  logic       p3_beat_done;
  logic       p3_last;
  logic [1:0] p4_phase;
  logic [7:0] p4_lanes;
  logic       p4_beat_done;
  logic       p4_last;
  logic  p2_valid;
  logic  p3_valid;
  logic  p4_valid;
  logic [10:0][9:0] p2_main;
  logic [10:0][9:0] p2_side;
  logic [9:0]       p2_corner;
  logic [9:0]       bottom_left;
  logic [9:0]       top_right;
  logic [9:0]       bottom_left_q;
  logic [9:0]       top_right_q;
  logic [9:0]       dc_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ipred_angular_lane #(.LANE(lane)) u_lane (
      .clk                 (pipe_clk),
      .p1_kind             (p1.kind),
      .p1_filter           (p1.filter),
      .p1_pdpc             (p1.pdpc),
      .p1_scale            (p1.scale),
      .p1_pattern          (p1.pattern),
      .p1_log2_width       (p1.log2_width),
      .p1_log2_height      (p1.log2_height),
      .p1_fraction         (p1.fraction[lane]),
      .p1_tap              (p1.tap[lane]),
      .p1_side             (p1.side[lane]),
      .p1_x                (p1.x),
      .p1_y                (p1.y),
      .side_sample         (side_sample[lane]),
      .p2_main_window      (p2_main),
      .p2_side_window      (p2_side),
      .bottom_left         (bottom_left),
      .top_right           (top_right),
      .corner              (p2_corner),
      .dc_value            (dc_value),
      .sample              (sample[lane])
    );
  end

  // Projection passes write up to eight entries in P2, from the side samples the lanes pick,
  // each entry behind its own clock gate. P0 leaves an empty slot after the last projection
  // pass, so the first beat reads the last entries in P1 only after they are written.
  for (genvar entry = 0; entry < 64; entry++) begin : g_extension
    logic       write;
    logic       entry_clk;
    logic [9:0] value;

    assign write = en && p2_valid && p2.phase == PHASE_EXTEND && p2.lanes[entry % 8] && p2.extension_row == 3'(entry / 8);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= side_sample[entry % 8];
    end

    assign extension[entry] = value;
  end

  // ---------------------------------------------------------------------------------------
  // P2: DC sums and planar corners

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else if (en) begin
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    p2.phase <= p1.phase;
    p2.log2_width <= p1.log2_width;
    p2.log2_height <= p1.log2_height;
    p2.lanes <= p1.lanes;
    p2.extension_row <= p1.extension_row;
    p2.beat_done <= p1.beat_done;
    p2.last <= p1.last;
    p2.sum_first <= p1.sum_first;
    p2.corners <= p1.corners;
    p3_phase <= p2.phase;
    p3_lanes <= p2.lanes;
    p3_beat_done <= p2.beat_done;
    p3_last <= p2.last;
    p4_phase <= p3_phase;
    p4_lanes <= p3_lanes;
    p4_beat_done <= p3_beat_done;
    p4_last <= p3_last;
    p2_main <= main_window;
    p2_side <= side_window;
    p2_corner <= ref_top[0];
  end

  logic [14:0] dc_sum;
  logic [14:0] p3_dc_sum;
  logic [16:0] dc_total;
  logic [16:0] dc_next;
  logic        dc_adds;
  logic        dc_first;
  logic        p3_dc_adds;
  logic        p3_dc_first;

  // sixteen masked terms in one sum, the masks from P1
  logic [15:0]       p2_dc_mask;
  logic [15:0][13:0] dc_term;
  logic [3:0]        dc_log2;
  logic [3:0]        p3_dc_log2;

  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 8; j++) begin
      p2_dc_mask[j] <= p1.sum_top && (j < 4 || p1.log2_width != 3'd2);
      p2_dc_mask[j + 8] <= p1.sum_left && (j < 4 || p1.log2_height != 3'd2);
    end
  end

  // The sum reads its own copies of the windows, not the registers that reach the lanes. The
  // main copy is taken ahead of the main window picks, which never change a DC block's samples,
  // and the side copy is held inverted so that synthesis keeps it apart from p2_side.
  logic [7:0][9:0] dc_main;
  logic [7:0][9:0] dc_side_inverse;

  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 8; j++) begin
      dc_main[j] <= p1_vertical[j + 1] ? top_window[j + 1] : left_window[j + 1];
      dc_side_inverse[j] <= ~side_window[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      dc_term[j] = p2_dc_mask[j] ? {4'd0, dc_main[j]} : 14'd0;
      dc_term[j + 8] = p2_dc_mask[j + 8] ? {4'd0, ~dc_side_inverse[j]} : 14'd0;
    end
    dc_adds = p2.phase == PHASE_DC || p2.sum_first;
    dc_first = (p2.phase == PHASE_DC && p2.sum_first) || p2.phase == PHASE_BEAT;
    if (p2.log2_width == p2.log2_height) begin
      dc_log2 = {1'b0, p2.log2_width} + 4'd1;
    end else begin
      dc_log2 = {1'b0, p2.log2_width > p2.log2_height ? p2.log2_width : p2.log2_height};
    end

    // The first sum of a block carries the rounding offset, so the total needs only the shift.
    dc_sum = dc_first ? 15'(15'd1 << (dc_log2 - 4'd1)) : 15'd0;
    for (int j = 0; j < 16; j++) begin
      dc_sum = dc_sum + {1'b0, dc_term[j]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    p3_dc_sum <= dc_sum;
    p3_dc_adds <= dc_adds;
    p3_dc_first <= dc_first;
    p3_dc_log2 <= dc_log2;
  end

  assign dc_next = p3_dc_first ? {2'd0, p3_dc_sum} : dc_total + {2'd0, p3_dc_sum};

  logic dc_clk;

  clock_gate u_dc_gate (
    .clk         (clk),
    .enable      (en && p3_valid && p3_dc_adds),
    .test_enable (test_enable),
    .gated_clk   (dc_clk)
  );

  // The value of a finished sum is kept beside the total, so a later beat only selects it.
  logic [9:0] dc_held;

  always_ff @(posedge dc_clk) begin
    dc_total <= dc_next;
    dc_held <= 10'(dc_next >> p3_dc_log2);
  end

  // TR = top[W + 1 + r] and BL = left[H + 1 + r]: from the corner pass, or from the first beat's windows
  logic       corners_now;
  logic       right_near;
  logic [3:0] below_pick;

  always_ff @(posedge pipe_clk) begin
    corners_now <= p1.kind == KIND_PLANAR && p1.first_beat && p1.corners_in_beat;
    right_near <= p1.log2_width == 3'd2;
    below_pick <= 4'd1 << p1.log2_height;
  end

  // a block with its corners in the first beat is at most 8 samples tall
  always_comb begin
    top_right = corners_now ? (right_near ? p2_main[5] : p2_main[9]) : top_right_q;
    bottom_left = bottom_left_q;
    if (corners_now) begin
      bottom_left = (p2_side[1] & {10{below_pick[0]}}) | (p2_side[2] & {10{below_pick[1]}})
                  | (p2_side[4] & {10{below_pick[2]}}) | (p2_side[8] & {10{below_pick[3]}});
    end
  end

  logic corner_clk;

  clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (en && p2_valid && (p2.corners || corners_now)),
    .test_enable (test_enable),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    top_right_q <= p2.corners ? p2_main[1] : top_right;
    bottom_left_q <= p2.corners ? p2_side[0] : bottom_left;
  end

  // ---------------------------------------------------------------------------------------
  // P3: DC value

  // A beat that adds is the first of a block, so its sum is the whole total. The sums of DC
  // passes are never predicted from.
  always_comb begin
    dc_value = p3_dc_adds ? 10'({2'd0, p3_dc_sum} >> p3_dc_log2) : dc_held;
  end

  // ---------------------------------------------------------------------------------------
  // P4: beat assembly over passes and the output skid

  logic [7:0][9:0] partial;
  logic [7:0][9:0] merged;
  logic            push;
  logic            out_ready;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged[lane] = p4_lanes[lane] ? sample[lane] : partial[lane];
    end
    push = en && p4_valid && p4_beat_done;
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (en && p4_valid && p4_phase == PHASE_BEAT && !p4_beat_done),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= merged;
  end

  // Output queue of two beats. Ready from reconstruction moves only the read pointer and the
  // count, never a clock gate enable or the data, because it arrives late in the cycle.
  logic [1:0][80:0] out_entry;
  logic             out_write;
  logic             out_read;
  logic [1:0]       out_count;
  logic             out_full;
  logic             pop;
  logic [1:0]       out_count_next;

  assign pop = angular_pred_valid && angular_pred_ready;
  assign out_count_next = out_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= 2'd0;
      out_full <= 1'b0;
      angular_pred_valid <= 1'b0;
    end else begin
      out_write <= out_write ^ push;
      out_read <= out_read ^ pop;
      out_count <= out_count_next;
      out_full <= out_count_next == 2'd2;
      angular_pred_valid <= out_count_next != 2'd0;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_out_entry
    logic        entry_clk;
    logic [80:0] beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && out_write == 1'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {p4_last, merged};
    end

    assign out_entry[index] = beat;
  end

  assign {angular_pred_last, angular_pred_samples} = out_entry[out_read];
  assign out_ready = !out_full;
  assign en = out_ready;

endmodule
