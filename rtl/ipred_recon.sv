// Reconstruction: prediction plus residual, clipped, with LMCS. TUs are taken
// in tu_info order into a short queue that two trackers walk: the residual
// tracker saturates and, for chroma, scales the residuals of coded TUs ahead
// of time into a two-beat FIFO, and the sum tracker adds each prediction beat
// to its residual and writes the mapped-domain result back one cycle after
// both are present. The write-back register is also the output register,
// and luma leaves in the mapped domain. A beat summed while the stores have
// no room stays in that register until they have.
module ipred_recon
  import ipred_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  // LMCS configuration
  input  logic                 lmcs_enable,
  input  logic [3:0]           lmcs_min_bin,
  input  logic [3:0]           lmcs_max_bin,
  input  logic [16:0][10:0]    lmcs_pivot,
  input  logic [15:0][13:0]    lmcs_scale,
  input  logic [15:0][15:0]    lmcs_chroma_scale,

  // TU order
  input  logic                 tu_info_valid,
  output logic                 tu_info_ready,
  input  tu_info_t             tu_info,

  // predictions
  input  logic                 angular_pred_valid,
  output logic                 angular_pred_ready,
  input  logic [7:0][9:0]      angular_pred_samples,
  input  logic                 cclm_pred_valid,
  output logic                 cclm_pred_ready,
  input  logic [7:0][9:0]      cclm_pred_samples,
  input  logic                 xpred_valid,
  output logic                 xpred_ready,
  input  logic [7:0][9:0]      xpred_samples,

  // residuals
  input  logic                 residual_valid,
  output logic                 residual_ready,
  input  logic [7:0][15:0]     residual_samples,

  // write-back to the stores, with a valid for each of its consumers
  output logic                 writeback_valid,
  output logic [3:0]           writeback_build_valid,
  output logic                 writeback_store_valid,
  output logic                 writeback_store_start,
  output logic                 writeback_cclm_valid,
  output writeback_t           writeback,
  output writeback_t           writeback_store,
  output logic [1:0][1:0]      writeback_store_nh,
  output logic [1:0][1:0]      writeback_store_nv,
  output writeback_t           writeback_cclm,
  input  logic                 writeback_ready,

  // output beats
  output logic                 recon_valid,
  input  logic                 recon_ready,
  output logic [95:0]          recon_data,

  // the output buffer's port
  input  logic                 port_valid,
  input  logic                 port_ready,

  // status
  output logic                 tu_done,
  output logic                 picture_done,
  output logic                 picture_sent,
  output logic                 picture_leaving
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic       picture_end;
    logic [1:0] cidx;
    logic [6:0] x;
    logic [6:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [1:0] unit;
    source_t    source;
    logic       coded;
    logic       mapped;
    logic       chroma_scale;
    logic [15:0] below_bins;
  } queue_entry_t;

  // Bins of CODING to search, and the bin of a value above them all, which is
  // the bin after the last and 15 at most
  logic [15:0] search_bins;
  logic [15:0] above_bins;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      search_bins[i] = i >= int'(lmcs_min_bin) && i <= int'(lmcs_max_bin);
      if (lmcs_max_bin < lmcs_min_bin) begin
        above_bins[i] = i == int'(lmcs_min_bin);
      end else begin
        above_bins[i] = i == ((lmcs_max_bin == 4'd15) ? 15 : int'(lmcs_max_bin) + 1);
      end
    end
  end

  // LMCS bin of a mapped luma value, one-hot, as the first searched bin whose
  // upper pivot lies above the value. The compares are made as the TU is
  // queued and the bin is picked from them later.
  function automatic logic [15:0] compare_pivots(input logic [9:0] value);
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below[i] = search_bins[i] && {1'b0, value} < lmcs_pivot[i + 1];
    end
    return below;
  endfunction

  function automatic logic [15:0] inverse_bin(input logic [15:0] below);
    logic [15:0] first;
    logic        seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first[i] = below[i] && !seen;
      seen = seen || below[i];
    end
    return seen ? first : above_bins;
  endfunction

  // table entries picked by a one-hot bin
  function automatic logic [10:0] pick_pivot(input logic [15:0] bin);
    logic [10:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value = value | (lmcs_pivot[i] & {11{bin[i]}});
    end
    return value;
  endfunction

  function automatic logic [13:0] pick_scale(input logic [15:0] bin);
    logic [13:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value = value | (lmcs_scale[i] & {14{bin[i]}});
    end
    return value;
  endfunction

  function automatic logic [15:0] pick_16(input logic [15:0][15:0] entries, input logic [15:0] bin);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value = value | (entries[i] & {16{bin[i]}});
    end
    return value;
  endfunction

  // number of 8-sample beats of a block, less one
  function automatic logic [8:0] last_beat(input logic [2:0] log2_width, input logic [2:0] log2_height);
    return 9'(((13'd1 << (4'(log2_width) + 4'(log2_height))) - 13'd1) >> 3);
  endfunction

  // TU queue
  queue_entry_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0]                     queue_write;
  logic [2:0]                     queue_residual;
  logic [2:0]                     queue_sum;
  logic                           queue_push;
  queue_entry_t                   queue_input;

  // residual tracker and saturation stage
  logic [1:0]         residual_index;
  queue_entry_t       residual_entry;
  queue_entry_t       residual_entry_next;
  logic               residual_entry_load;
  logic               residual_step;
  logic               residual_pending;
  logic [8:0]         residual_count;
  logic               residual_take;
  logic               residual_last;
  logic               residual_settled;
  logic               saturated_clk;
  logic               saturated_valid;
  logic               saturated_push;
  logic [7:0]         saturated_sign;
  logic [7:0][5:0][2:0] saturated_digit;
  logic [15:0]        chroma_factor;
  logic [15:0]        residual_factor;
  logic [3:0][15:0]   saturated_var_scale;
  logic [3:0][17:0]   saturated_var_scale3;

  // scaled residual FIFO
  logic [1:0]         scaled_count;
  logic               scaled_write;
  logic               scaled_read;
  logic [3:0]         scaled_read_pointer;
  logic [1:0][7:0]    scaled_sign;
  logic [1:0][7:0][10:0] scaled_magnitude;
  logic [7:0][10:0]   scaled_result;

  // sum tracker and forward mapping stage
  logic [1:0]         sum_index;
  queue_entry_t       sum_entry;
  queue_entry_t       sum_entry_next;
  queue_entry_t       sum_step_entry;
  logic               sum_entry_load;
  logic [1:0][4:0]    lane_select;
  logic               sum_pending;
  logic [8:0]         sum_count;
  logic               sum_last;
  logic               sum_mapped;
  logic               sum_open;
  logic               sum_issue;
  logic               sum_step;
  logic               marker_issue;
  logic               prediction_valid;
  logic [7:0][9:0]    prediction;
  logic [7:0]         residual_sign;
  logic [7:0][10:0]   residual_magnitude;
  logic [11:0]        position;
  logic [6:0]         column;
  logic [6:0]         row;
  logic               copy_clk;
  logic               copy_valid;
  logic [7:0][13:0]   copy_scale;
  logic [7:0][10:0]   copy_pivot;
  logic [7:0][5:0]    copy_low;
  logic [8:0]         mapped_taken;
  logic               mapped_done;
  logic               mapped_move;
  logic               mapped_clk;
  logic               mapped_valid;
  logic               mapped_take;
  logic               mapped_pop;
  logic [7:0][9:0]    mapped_samples;
  logic               advance;

  // write-back and output stage
  logic               writeback_clk;
  logic               wb_held;
  logic               writeback_next;
  logic [1:0]         store_cidx;
  logic [6:0]         store_x;
  logic [6:0]         store_y;
  logic [2:0]         store_log2_width;
  logic [2:0]         store_log2_height;
  logic               store_last;
  logic               store_first;
  logic [1:0][1:0]    finish_nh;
  logic [1:0][1:0]    finish_nv;
  logic [1:0][1:0]    store_nh;
  logic [1:0][1:0]    store_nv;
  logic [2:0]         cclm_log2_width;
  logic [2:0]         cclm_log2_height;
  logic               wb_valid;
  logic               wb_marker;

  // picture count at the port
  logic               port_taken;
  logic [1:0]         port_beats;
  logic [1:0]         end_beats;

  // TU queue
  assign tu_info_ready = (queue_write - queue_residual != 3'(QUEUE_DEPTH))
                         && (queue_write - queue_sum != 3'(QUEUE_DEPTH));
  assign queue_push = tu_info_valid && tu_info_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
    end else if (queue_push) begin
      queue_write <= queue_write + 3'd1;
    end
  end

  assign queue_input = '{
    picture_end: tu_info.picture_end,
    cidx: tu_info.cidx,
    x: tu_info.x,
    y: tu_info.y,
    log2_width: tu_info.log2_width,
    log2_height: tu_info.log2_height,
    unit: tu_info.unit,
    source: tu_info.source,
    coded: tu_info.coded,
    mapped: lmcs_enable && tu_info.cidx == 2'd0 && tu_info.unit == UNIT_EXTERNAL && tu_info.source == SOURCE_INTER,
    chroma_scale: tu_info.chroma_scale,
    below_bins: compare_pivots(tu_info.luma_average)
  };

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write[1:0] == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= queue_input;
    end
  end

  // residual tracker, which skips uncoded TUs
  assign residual_index = queue_residual[1:0];
  assign residual_pending = queue_residual != queue_write;
  assign residual_last = residual_count == last_beat(residual_entry.log2_width, residual_entry.log2_height);
  assign saturated_push = saturated_valid && scaled_count != 2'd2;
  assign residual_ready = residual_pending && residual_entry.coded && !residual_entry.picture_end
                          && (!saturated_valid || saturated_push)
                          && (residual_settled || !residual_entry.chroma_scale);
  assign residual_take = residual_valid && residual_ready;
  assign residual_step = (residual_pending && (!residual_entry.coded || residual_entry.picture_end))
                         || (residual_take && residual_last);

  // the tracker's entry in a register of its own, loaded as the sum tracker's below
  always_comb begin
    logic [1:0] next_index;
    next_index = residual_index + 2'd1;
    residual_entry_load = residual_step || (queue_push && queue_write[1:0] == residual_index);
    if (residual_step && !(queue_push && queue_write[1:0] == next_index)) begin
      residual_entry_next = queue[next_index];
    end else begin
      residual_entry_next = queue_input;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_entry_load) begin
      residual_entry <= residual_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_settled <= 1'b0;
    end else begin
      residual_settled <= !residual_entry_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_residual <= '0;
      residual_count <= '0;
    end else if (residual_pending && (!residual_entry.coded || residual_entry.picture_end)) begin
      queue_residual <= queue_residual + 3'd1;
    end else if (residual_take) begin
      residual_count <= residual_last ? '0 : residual_count + 9'd1;
      if (residual_last) begin
        queue_residual <= queue_residual + 3'd1;
      end
    end
  end

  // saturation to the 11-bit signed range, kept as sign and magnitude
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_valid <= 1'b0;
    end else if (residual_take) begin
      saturated_valid <= 1'b1;
    end else if (saturated_push) begin
      saturated_valid <= 1'b0;
    end
  end

  clock_gate u_saturated_gate (
    .clk         (clk),
    .enable      (residual_take),
    .test_enable (test_enable),
    .gated_clk   (saturated_clk)
  );

  // The magnitude is kept as one-hot base-4 digits, so that each partial
  // product of the chroma scaling is a plain and-or of the multiples.
  always_ff @(posedge saturated_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [10:0] magnitude;
      if (!residual_samples[lane][15]) begin
        magnitude = (residual_samples[lane][14:10] != '0) ? 11'd1023 : {1'b0, residual_samples[lane][9:0]};
      end else begin
        magnitude = (residual_samples[lane][14:10] != '1) ? 11'd1024 : -residual_samples[lane][10:0];
      end
      saturated_sign[lane] <= residual_samples[lane][15];
      for (int digit = 0; digit < 6; digit++) begin
        logic [1:0] pair;
        pair = 2'(magnitude >> (2 * digit));
        saturated_digit[lane][digit] <= {pair == 2'd3, pair == 2'd2, pair == 2'd1};
      end
    end
  end

  // Chroma factor, from the bin of the TU's luma average. Residuals that are
  // not scaled take the factor 2048, which gives back the magnitude. The bin
  // and its table entry are too long to follow the entry's load in the same
  // cycle, so the entry is registered and a scaled TU takes its first
  // residual a cycle after its entry is loaded.
  always_ff @(posedge clk) begin
    chroma_factor <= pick_16(lmcs_chroma_scale, inverse_bin(residual_entry.below_bins));
  end

  assign residual_factor = residual_entry.chroma_scale ? chroma_factor : 16'd2048;

  // one copy per lane pair, kept apart in synthesis, to keep the multiples' fanout local
  for (genvar pair = 0; pair < 4; pair++) begin : g_factor
    (* keep *)
    always_ff @(posedge saturated_clk) begin
      saturated_var_scale[pair] <= residual_factor;
      saturated_var_scale3[pair] <= 18'(residual_factor) + {1'b0, residual_factor, 1'b0};
    end
  end

  // Chroma scaling. Each lane sums six partial products, one per pair of
  // magnitude bits, picked from the shared multiples. A magnitude of 1024
  // already clips any prediction, so the scaled magnitude saturates there and
  // the FIFO stays 11 bits wide.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [26:0] product;
      product = 27'd1024;
      for (int digit = 0; digit < 6; digit++) begin
        logic [2:0]  one_hot;
        logic [17:0] multiple;
        one_hot = saturated_digit[lane][digit];
        multiple = ({18{one_hot[0]}} & 18'(saturated_var_scale[lane / 2]))
                   | ({18{one_hot[1]}} & {1'b0, saturated_var_scale[lane / 2], 1'b0})
                   | ({18{one_hot[2]}} & saturated_var_scale3[lane / 2]);
        product = product + (27'(multiple) << (2 * digit));
      end
      if (product[26:11] > 16'd1024) begin
        scaled_result[lane] = 11'd1024;
      end else begin
        scaled_result[lane] = product[21:11];
      end
    end
  end

  // scaled residual FIFO
  assign scaled_read = sum_issue && sum_entry.coded;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_count <= '0;
      scaled_write <= 1'b0;
    end else begin
      scaled_count <= scaled_count + 2'(saturated_push) - 2'(scaled_read);
      scaled_write <= scaled_write ^ saturated_push;
    end
  end

  // one read pointer per lane pair, kept apart in synthesis, to keep the read select local
  for (genvar pair = 0; pair < 4; pair++) begin : g_read_pointer
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        scaled_read_pointer[pair] <= 1'b0;
      end else begin
        scaled_read_pointer[pair] <= scaled_read_pointer[pair] ^ scaled_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_scaled
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (saturated_push && scaled_write == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      scaled_sign[entry] <= saturated_sign;
      scaled_magnitude[entry] <= scaled_result;
    end
  end

  // sum tracker
  assign sum_index = queue_sum[1:0];
  assign sum_pending = queue_sum != queue_write;
  assign sum_last = sum_count == last_beat(sum_entry.log2_width, sum_entry.log2_height);
  assign sum_mapped = sum_entry.mapped;
  assign advance = !wb_valid || wb_marker || recon_ready;
  assign sum_open = sum_pending && !sum_entry.picture_end && advance && !wb_held
                    && (!sum_entry.coded || scaled_count != 2'd0);
  assign marker_issue = sum_pending && sum_entry.picture_end && advance && !wb_held && !picture_leaving;
  assign sum_step = marker_issue || (sum_issue && sum_last);

  // The sum tracker's entry is kept in a register of its own, so that the
  // prediction select and the write-back enable start from flops. It takes the
  // entry after it when the tracker steps, or the entry pushed into its slot.
  // The step follows the predictors' valids, which arrive late, so the entry
  // after it is picked before the step only chooses between the two.
  always_comb begin
    logic [1:0] next_index;
    next_index = sum_index + 2'd1;
    if (queue_push && queue_write[1:0] == next_index) begin
      sum_step_entry = queue_input;
    end else begin
      sum_step_entry = queue[next_index];
    end
    sum_entry_load = sum_step || (queue_push && queue_write[1:0] == sum_index);
    sum_entry_next = sum_step ? sum_step_entry : queue_input;
  end

  always_ff @(posedge clk) begin
    if (sum_entry_load) begin
      sum_entry <= sum_entry_next;
    end
  end

  // One-hot prediction select and coded flag of the entry, one copy per four
  // lanes and kept apart from the entry in synthesis, so that the wide data
  // selects do not load the handshake logic.
  function automatic logic [4:0] lane_code(input queue_entry_t entry);
    logic external;
    external = entry.unit != UNIT_ANGULAR && entry.unit != UNIT_CCLM;
    return {entry.unit == UNIT_ANGULAR, entry.unit == UNIT_CCLM, external && !entry.mapped, external && entry.mapped,
            entry.coded};
  endfunction

  for (genvar half = 0; half < 2; half++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (sum_entry_load) begin
        lane_select[half] <= sum_step ? lane_code(sum_step_entry) : lane_code(queue_input);
      end
    end
  end

  always_comb begin
    case (sum_entry.unit)
      UNIT_ANGULAR: prediction_valid = angular_pred_valid;
      UNIT_CCLM: prediction_valid = cclm_pred_valid;
      default: prediction_valid = sum_mapped ? mapped_valid : xpred_valid;
    endcase
    for (int lane = 0; lane < 8; lane++) begin
      logic [4:0] select;
      select = lane_select[lane / 4];
      prediction[lane] = ({10{select[4]}} & angular_pred_samples[lane]) | ({10{select[3]}} & cclm_pred_samples[lane])
                         | ({10{select[2]}} & xpred_samples[lane]) | ({10{select[1]}} & mapped_samples[lane]);
    end
  end

  assign sum_issue = sum_open && prediction_valid;
  assign angular_pred_ready = sum_open && sum_entry.unit == UNIT_ANGULAR;
  assign cclm_pred_ready = sum_open && sum_entry.unit == UNIT_CCLM;

  // Inter luma is mapped two stages ahead of the sum: the table entries picked
  // by each sample's bin, then the mapped beat. The beats of the current TU are
  // counted as they are taken, so that both stages are empty whenever the TU
  // changes. The first stage costs a cycle at the start of each mapped TU.
  // LMCS codewords sum to 1023 at most, so the mapped value needs no clip.
  assign mapped_pop = sum_open && sum_mapped && mapped_valid;
  assign mapped_move = copy_valid && (!mapped_valid || mapped_pop);
  assign mapped_take = sum_pending && !sum_entry.picture_end && sum_mapped && !mapped_done
                       && (!copy_valid || mapped_move);
  assign xpred_ready = (sum_open && sum_entry.unit == UNIT_EXTERNAL && !sum_mapped) || mapped_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
      mapped_valid <= 1'b0;
      mapped_taken <= '0;
      mapped_done <= 1'b0;
    end else begin
      if (mapped_take && xpred_valid) begin
        copy_valid <= 1'b1;
      end else if (mapped_move) begin
        copy_valid <= 1'b0;
      end
      if (mapped_move) begin
        mapped_valid <= 1'b1;
      end else if (mapped_pop) begin
        mapped_valid <= 1'b0;
      end
      if (sum_step) begin
        mapped_taken <= '0;
        mapped_done <= 1'b0;
      end else if (mapped_take && xpred_valid) begin
        mapped_taken <= mapped_taken + 9'd1;
        mapped_done <= mapped_taken == last_beat(sum_entry.log2_width, sum_entry.log2_height);
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (mapped_take && xpred_valid),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  // the first stage picks each sample's scale and pivot by its bin
  always_ff @(posedge copy_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] bin;
      bin = 16'd1 << xpred_samples[lane][9:6];
      copy_scale[lane] <= pick_scale(bin);
      copy_pivot[lane] <= pick_pivot(bin);
      copy_low[lane] <= xpred_samples[lane][5:0];
    end
  end

  clock_gate u_mapped_gate (
    .clk         (clk),
    .enable      (mapped_move),
    .test_enable (test_enable),
    .gated_clk   (mapped_clk)
  );

  // The product of the scale and the six low bits is summed two bits at a
  // time, against the scale, twice it and three times it.
  always_ff @(posedge mapped_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [13:0] scale;
      logic [15:0] scale3;
      logic [22:0] total;
      scale = copy_scale[lane];
      scale3 = 16'(scale) + {1'b0, scale, 1'b0};
      total = 23'({copy_pivot[lane], 11'd1024});
      for (int digit = 0; digit < 3; digit++) begin
        logic [15:0] multiple;
        case (copy_low[lane][2 * digit +: 2])
          2'd1: multiple = 16'(scale);
          2'd2: multiple = {1'b0, scale, 1'b0};
          2'd3: multiple = scale3;
          default: multiple = '0;
        endcase
        total = total + (23'(multiple) << (2 * digit));
      end
      mapped_samples[lane] <= 10'(total >> 11);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_sum <= '0;
      sum_count <= '0;
    end else if (marker_issue) begin
      queue_sum <= queue_sum + 3'd1;
    end else if (sum_issue) begin
      sum_count <= sum_last ? '0 : sum_count + 9'd1;
      if (sum_last) begin
        queue_sum <= queue_sum + 3'd1;
      end
    end
  end

  // position of the beat's first sample in the TU
  assign position = {sum_count, 3'd0};
  assign row = 7'(position >> sum_entry.log2_width);
  assign column = 7'(position) & 7'((8'd1 << sum_entry.log2_width) - 8'd1);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic coded;
      coded = lane_select[lane / 4][0];
      residual_sign[lane] = coded && scaled_sign[scaled_read_pointer[lane / 2]][lane];
      residual_magnitude[lane] = {11{coded}} & scaled_magnitude[scaled_read_pointer[lane / 2]][lane];
    end
  end

  // Sum and write-back. The stores' ready only decides whether the summed beat
  // goes out now or is held, so that it never reaches the prediction readies
  // or the register enables. A held beat goes out in the cycle after ready,
  // as it would have been summed then.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_held <= 1'b0;
    end else begin
      if (advance) begin
        wb_valid <= sum_issue || marker_issue;
      end
      wb_held <= (sum_issue || wb_held) && !writeback_ready;
    end
    if (advance) begin
      wb_marker <= marker_issue;
    end
  end

  // The write-back valid reaches hundreds of enables and selects across the
  // block, so each consumer gets its own copy, kept apart in synthesis: the
  // builder's control, its build array (one copy for its control and one for
  // each part of the beat it selects against replayed beats), its stores, and
  // the CCLM unit.
  always_comb begin
    writeback_next = (sum_issue || wb_held) && writeback_ready;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_next;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_build_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        writeback_build_valid[part] <= 1'b0;
      end else begin
        writeback_build_valid[part] <= writeback_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_store_valid <= 1'b0;
    end else begin
      writeback_store_valid <= writeback_next;
    end
  end

  // The stores' valid of a TU's first beat, apart from the valid, for the
  // builder's early job offer and the stores' capture events
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_store_start <= 1'b0;
    end else begin
      writeback_store_start <= writeback_next && (wb_held ? store_first : sum_count == '0);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_cclm_valid <= 1'b0;
    end else begin
      writeback_cclm_valid <= writeback_next;
    end
  end

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (sum_issue),
    .test_enable (test_enable),
    .gated_clk   (writeback_clk)
  );

  // kept, so that synthesis does not fold the stores' copy below into it
  (* keep *)
  always_ff @(posedge writeback_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [12:0] total;
      total = {3'd0, prediction[lane]} + ({13{residual_sign[lane]}} ^ {2'd0, residual_magnitude[lane]})
              + 13'(residual_sign[lane]);
      if (total[12]) begin
        writeback.samples[lane] <= '0;
      end else if (total[11:10] != '0) begin
        writeback.samples[lane] <= 10'd1023;
      end else begin
        writeback.samples[lane] <= total[9:0];
      end
    end
    writeback.cidx <= sum_entry.cidx;
    writeback.x <= sum_entry.x + column;
    writeback.y <= sum_entry.y + row;
    writeback.log2_width <= sum_entry.log2_width;
    writeback.log2_height <= sum_entry.log2_height;
    writeback.last <= sum_last;
  end

  // Neighbour store words that the beat finishes, for each macro and half of
  // the beat. They are decided here, a cycle before the stores see the beat,
  // because the stores' ready and their queue slot selects depend on them.
  // Columns are multiples of 8, so the beat's low x bits are the TU's.
  always_comb begin
    logic       luma;
    logic       wide;
    logic       four_wide;
    logic       one_wide;
    logic [2:0] low_y;
    logic [1:0] residue;
    logic [6:0] rows_left;
    logic       bottom_rows;
    logic       row_end;
    logic       last_rows;
    logic       group_end;
    logic [1:0] nh;
    logic [1:0] nv;
    logic [1:0] nh_bank;
    logic [1:0] nv_bank;
    luma = sum_entry.cidx == 2'd0;
    wide = sum_entry.log2_width > 3'd2;
    four_wide = sum_entry.log2_width == 3'd2;
    one_wide = sum_entry.log2_width == 3'd0;
    low_y = sum_entry.y[2:0] + row[2:0];
    residue = low_y[1:0];
    rows_left = 7'(8'd1 << sum_entry.log2_height) - row;
    bottom_rows = sum_entry.log2_height < 3'd2 || rows_left <= 7'd4;
    row_end = wide && column == 7'((8'd1 << sum_entry.log2_width) - 8'd8);
    last_rows = rows_left == (four_wide ? 7'd2 : 7'd1);
    group_end = sum_entry.x[1:0] + 2'(3'd1 << sum_entry.log2_width) == 2'd0;
    nh = '0;
    nv = '0;
    if (luma && wide) begin
      // the last row of the bottom unit finishes two NH units, at the right edge an NV unit
      nh = {2{bottom_rows && residue == 2'd3}};
      nv[1] = row_end && residue == 2'd3;
    end else if (luma && four_wide) begin
      // 4-wide beats are two rows
      nh[0] = residue[1] && bottom_rows;
      nv[0] = residue[1];
    end else if (luma && one_wide) begin
      // narrow subpartitions: the last one of a group finishes NV units, and on the bottom row group the NH unit
      nv = {2{group_end}};
      nh[1] = group_end && rows_left == 7'd8;
    end else if (luma) begin
      nv[low_y[2]] = group_end;
      nh[low_y[2]] = group_end && rows_left == 7'd4;
    end else begin
      // chroma: the last row goes to NH, the last column to NV
      nh = {wide && last_rows, last_rows};
      nv[wide] = four_wide ? residue[1] : (row_end && residue == 2'd3);
    end
    // NH units alternate between the macros by column group, NV units by row group
    nh_bank = {sum_entry.x[2] ^ wide, sum_entry.x[2]};
    nv_bank = {low_y[2] ^ one_wide, low_y[2]};
    for (int bank = 0; bank < 2; bank++) begin
      for (int half = 0; half < 2; half++) begin
        finish_nh[bank][half] = nh[half] && nh_bank[half] == bank[0];
        finish_nv[bank][half] = nv[half] && nv_bank[half] == bank[0];
      end
    end
  end

  // The stores decode the beat's position for their queues, so they get a
  // copy of it of their own, kept apart in synthesis. The samples are shared.
  (* keep *)
  always_ff @(posedge writeback_clk) begin
    store_cidx <= sum_entry.cidx;
    store_x <= sum_entry.x + column;
    store_y <= sum_entry.y + row;
    store_log2_width <= sum_entry.log2_width;
    store_log2_height <= sum_entry.log2_height;
    store_last <= sum_last;
    store_first <= sum_count == '0;
    store_nh <= finish_nh;
    store_nv <= finish_nv;
  end

  // The CCLM unit reads the beat's size also between beats, so its copy
  // changes only as a beat leaves and never shows a held beat early.
  always_ff @(posedge clk) begin
    if (writeback_next) begin
      cclm_log2_width <= wb_held ? writeback.log2_width : sum_entry.log2_width;
      cclm_log2_height <= wb_held ? writeback.log2_height : sum_entry.log2_height;
    end
  end

  assign writeback_cclm = '{
    cidx: writeback.cidx,
    x: writeback.x,
    y: writeback.y,
    log2_width: cclm_log2_width,
    log2_height: cclm_log2_height,
    last: writeback.last,
    samples: writeback.samples
  };

  assign writeback_store = '{
    cidx: store_cidx,
    x: store_x,
    y: store_y,
    log2_width: store_log2_width,
    log2_height: store_log2_height,
    last: store_last,
    samples: writeback.samples
  };

  assign writeback_store_nh = store_nh;
  assign writeback_store_nv = store_nv;

  assign recon_valid = wb_valid && !wb_marker;
  assign recon_data = {writeback.cidx, writeback.y, writeback.x, writeback.samples};
  assign tu_done = wb_valid && !wb_marker && writeback.last && recon_ready;
  assign picture_done = wb_valid && wb_marker;

  // Picture count at the port. The end marker passes the write-back register while up to two
  // beats of its picture may still wait in the output buffer, so the count waits until they have
  // left. An end marker is held in the sum stage until the picture before it has been counted.
  // That holds back only an empty picture, since the output buffer holds two beats and every
  // other picture has more.
  assign port_taken = port_valid && port_ready;

  // beats left after this edge, as none enters while the marker is in the write-back register
  assign port_beats = {1'b0, port_valid} + {1'b0, !recon_ready} - {1'b0, port_taken};

  always_ff @(posedge clk) begin
    if (rst) begin
      end_beats <= '0;
      picture_sent <= 1'b0;
      picture_leaving <= 1'b0;
    end else begin
      if (picture_done) begin
        end_beats <= port_beats;
      end else if (port_taken && end_beats != 2'd0) begin
        end_beats <= end_beats - 2'd1;
      end
      picture_sent <= picture_done ? port_beats == 2'd0 : port_taken && end_beats == 2'd1;
      if (marker_issue) begin
        picture_leaving <= 1'b1;
      end else if (picture_sent) begin
        picture_leaving <= 1'b0;
      end
    end
  end

endmodule
