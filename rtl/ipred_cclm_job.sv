// CCLM jobs in three overlapped parts: the front takes a job once its luma and neighbours are in
// the store, reads the selected neighbours and releases the references; the model pipeline derives
// a, b and k; the back reads the downsampled block and predicts it in beats of eight, all eight
// samples a cycle. A beat passes the beat register, the lane products, the lane sums and a
// two-entry output queue, each holding it until the next has room, and reads run at most five
// beats ahead of the output. Up to two models wait between front and back, and neighbour reads
// take the store before beat reads.
module ipred_cclm_job
  import ipred_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  // job and its chroma neighbours
  input  logic                        cclm_job_valid,
  output logic                        cclm_job_ready,
  input  cclm_job_t                   cclm_job,
  input  logic [REF_LENGTH-1:0][9:0]  ref_top,
  input  logic [REF_LENGTH-1:0][9:0]  ref_left,
  output logic                        ref_release,

  // store
  input  logic                        region_ready,
  input  logic                        store_idle,
  input  logic [15:0][4:0]            frontier,
  output logic                        read_request,
  output logic [5:0]                  read_address,
  input  logic                        read_grant,
  input  logic [255:0]                sram_read_data,

  // prediction
  output logic                        cclm_pred_valid,
  input  logic                        cclm_pred_ready,
  output logic [7:0][9:0]             cclm_pred_samples,
  output logic                        cclm_pred_last
);

  localparam int IN_FLIGHT = 5;

  if (LANES != 8) begin : g_lanes_check
    $error("ipred_cclm_job is written for 8 lanes");
  end

  typedef enum logic [2:0] {
    IDLE,
    BOUNDS,
    SIZES,
    WAIT,
    PICK
  } state_t;

  // block of a job in the region, chroma samples
  typedef struct packed {
    logic [4:0] x;
    logic [4:0] y;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
  } block_t;

  state_t  state;
  block_t  block;
  logic    ctu_top;
  logic    right_region;

  // The offered job is taken into registers as it comes, and its pick pattern is worked out in
  // the bounds cycle, so that no arithmetic follows the reference builder's select.
  logic       offer_clk;
  logic       lm;
  logic       lm_top;
  logic       lm_left;
  logic       top_available;
  logic       left_available;
  logic [6:0] top_right;
  logic [6:0] left_below;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (state == IDLE),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    block <= '{x: cclm_job.x[4:0], y: cclm_job.y[4:0], log2_width: cclm_job.log2_width,
               log2_height: cclm_job.log2_height};
    ctu_top <= cclm_job.ctu_top_edge;
    right_region <= cclm_job.x[5];
    lm <= cclm_job.mode == MODE_LM;
    lm_top <= cclm_job.mode == MODE_LM_T;
    lm_left <= cclm_job.mode == MODE_LM_L;
    top_available <= cclm_job.top_available;
    left_available <= cclm_job.left_available;
    top_right <= cclm_job.top_right_available;
    left_below <= cclm_job.left_below_available;
  end

  // numSampT, numSampL and the four-sample case, registered in the bounds cycle
  logic       next_four;
  logic [6:0] next_top_count;
  logic [6:0] next_left_count;
  logic       four;
  logic [6:0] top_count;
  logic [6:0] left_count;
  logic       bounds_clk;

  always_comb begin
    logic [6:0] width;
    logic [6:0] height;
    logic [6:0] right;
    logic [6:0] below;
    width = 7'd1 << block.log2_width;
    height = 7'd1 << block.log2_height;
    right = top_right < height ? top_right : height;
    below = left_below < width ? left_below : width;
    next_four = !(lm && top_available && left_available);
    next_top_count = '0;
    next_left_count = '0;
    if (top_available && lm)
      next_top_count = width;
    else if (top_available && lm_top)
      next_top_count = width + right;
    if (left_available && lm)
      next_left_count = height;
    else if (left_available && lm_left)
      next_left_count = height + below;
  end

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (state == BOUNDS),
    .test_enable (test_enable),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    four <= next_four;
    top_count <= next_top_count;
    left_count <= next_left_count;
  end

  // startPos, pickStep and cnt per side (0 top, 1 left), and the three terms of the furthest pick
  logic [1:0][5:0] next_start;
  logic [1:0][5:0] next_step;
  logic [1:0][2:0] next_picks;
  logic [1:0][5:0] next_twice;
  logic [1:0][5:0] start;
  logic [1:0][5:0] step;
  logic [1:0][2:0] picks;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      logic [6:0] count;
      logic [6:0] first;
      logic [6:0] stride;
      count = side == 0 ? top_count : left_count;
      first = count >> (four ? 3 : 2);
      stride = count >> (four ? 2 : 1);
      if (stride == '0)
        stride = 7'd1;
      next_start[side] = 6'(first);
      next_step[side] = 6'(stride);
      next_picks[side] = count == '0 ? 3'd0 : (four ? 3'd4 : 3'd2);
      next_twice[side] = four ? 6'(stride) << 1 : 6'd0;
    end
  end

  // Readiness: the frontier of a quad row counts its finished 2x2 quads from the left; the
  // block's last quad, the furthest top pick's and the lowest left pick's must be finished. The
  // sizes cycle works out the quad rows, one-hot, and the quads that must be finished in them.
  // The furthest pick adds up in carry-save form with the block's position, 6 bits wide like the
  // store's coordinates.
  logic [2:0]  total;
  logic [15:0] bottom_row;
  logic [15:0] above_row;
  logic [15:0] down_row;
  logic [4:0]  bottom_quads;
  logic [4:0]  above_quads;
  logic [4:0]  down_quads;
  logic        top_inside;
  logic        left_inside;
  logic        ready;
  logic [1:0]  pending;
  logic        sizes_clk;

  assign total = picks[0] + picks[1];

  function automatic logic [5:0] add_four(logic [5:0] first, logic [5:0] second, logic [5:0] third, logic [5:0] fourth);
    logic [5:0] sum;
    logic [5:0] carry;
    logic [5:0] sum2;
    logic [5:0] carry2;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    sum2 = sum ^ carry ^ fourth;
    carry2 = ((sum & carry) | (sum & fourth) | (carry & fourth)) << 1;
    return sum2 + carry2;
  endfunction

  clock_gate u_sizes_gate (
    .clk         (clk),
    .enable      (state == SIZES),
    .test_enable (test_enable),
    .gated_clk   (sizes_clk)
  );

  always_ff @(posedge sizes_clk) begin
    logic [5:0] top_reach;
    logic [5:0] left_reach;
    top_reach = add_four(6'(block.x) + 6'd2, next_start[0], next_step[0], next_twice[0]);
    left_reach = add_four(6'(block.y), next_start[1], next_step[1], next_twice[1]);
    start <= next_start;
    step <= next_step;
    picks <= next_picks;
    bottom_row <= 16'd1 << 4'((6'(block.y) + (6'd1 << block.log2_height) - 6'd1) >> 1);
    bottom_quads <= 5'((6'(block.x) + (6'd1 << block.log2_width)) >> 1);
    above_row <= 16'd1 << 4'((block.y - 5'd1) >> 1);
    above_quads <= 5'(top_reach >> 1);
    down_row <= 16'd1 << 4'(left_reach >> 1);
    down_quads <= 5'((block.x - 5'd1) >> 1) + 5'd1;
    top_inside <= next_picks[0] != '0 && block.y != '0;
    left_inside <= next_picks[1] != '0 && block.x != '0;
  end

  always_comb begin
    logic [4:0] bottom_count;
    logic [4:0] above_count;
    logic [4:0] down_count;
    {bottom_count, above_count, down_count} = '0;
    for (int index = 0; index < 16; index++) begin
      bottom_count = bottom_count | ({5{bottom_row[index]}} & frontier[index]);
      above_count = above_count | ({5{above_row[index]}} & frontier[index]);
      down_count = down_count | ({5{down_row[index]}} & frontier[index]);
    end
    ready = region_ready && store_idle && pending != 2'd2 && bottom_count >= bottom_quads
            && (!top_inside || above_count >= above_quads) && (!left_inside || down_count >= down_quads);
  end

  // pick walk, top picks first
  logic       side;
  logic [2:0] pick;
  logic [5:0] position;
  logic       pick_last;

  assign pick_last = pick + 3'd1 == total;

  // store word and slot of a pick: next to the block inside the region, or at the region's edge
  // its row above (tile rows 0, 1) or column left (tile rows 2, 3), slots 16 to 19. Below a
  // CTU's top edge the row above is the one kept from region 0 (slots 16 to 19 of tile row 7) or
  // region 1 (slots 20 to 23).
  logic [5:0] pick_address;
  logic [4:0] pick_slot;

  always_comb begin
    logic [5:0] column;
    logic [5:0] row;
    column = side ? 6'(block.x) - 6'd1 : 6'(block.x) + position;
    row = side ? 6'(block.y) + position : 6'(block.y) - 6'd1;
    if (!side && block.y == '0 && ctu_top) begin
      pick_address = {2'b00, column[5], column[4:2]};
      pick_slot = {3'd4, column[1:0]};
    end else if (!side && block.y == '0) begin
      pick_address = {3'd7, column[4:2]};
      pick_slot = {2'b10, column[5] ^ right_region, column[1:0]};
    end else if (side && block.x == '0) begin
      pick_address = {2'b01, row[5], row[4:2]};
      pick_slot = {3'd4, row[1:0]};
    end else begin
      pick_address = {row[4:2], column[4:2]};
      pick_slot = {1'b0, row[1:0], column[1:0]};
    end
  end

  // chroma of a pick: entry position + 1 of the reference
  logic [9:0] pick_chroma;

  always_comb begin
    pick_chroma = '0;
    for (int index = 0; index < 64; index++) begin
      if ({side, position} == 7'(index))
        pick_chroma = ref_top[index + 1];
      if ({side, position} == 7'(64 + index))
        pick_chroma = ref_left[index + 1];
    end
  end

  // store reads: picks first, beats once their queue entry is free
  logic       pick_read;
  logic       beat_read;
  logic       beat_wants;
  logic [5:0] beat_address;

  assign pick_read = state == PICK;
  assign beat_read = beat_wants && !pick_read;
  assign read_request = pick_read || beat_wants;
  assign read_address = pick_read ? pick_address : beat_address;

  // front control
  logic model_queued;

  assign model_queued = (state == WAIT && ready && total == '0) || (pick_read && read_grant && pick_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (cclm_job_valid)
            state <= BOUNDS;
        BOUNDS:
          state <= SIZES;
        SIZES:
          state <= WAIT;
        WAIT:
          if (ready)
            state <= total == '0 ? IDLE : PICK;
        default:
          if (read_grant && pick_last)
            state <= IDLE;
      endcase
    end
    if (state == WAIT) begin
      side <= picks[0] == '0;
      pick <= '0;
      position <= picks[0] == '0 ? start[1] : start[0];
    end else if (pick_read && read_grant) begin
      pick <= pick + 3'd1;
      if (!side && pick + 3'd1 == picks[0]) begin
        side <= 1'b1;
        position <= start[1];
      end else begin
        position <= position + step[side];
      end
    end
  end

  assign cclm_job_ready = state == IDLE;

  // selected neighbours: chroma at the grant, luma when the word lands a cycle later
  logic [3:0][9:0]  luma_picked;
  logic [3:0][9:0]  chroma_picked;
  logic             pick_landing;
  logic             pick_landing_last;
  logic [1:0]       landing_pick;
  logic [4:0]       landing_slot;
  logic [9:0]       landed_slot;
  logic [2:0]       model_count;
  logic             model_landed;
  logic             model_reading;

  always_comb begin
    landed_slot = '0;
    for (int slot = 0; slot < 24; slot++)
      if (landing_slot == 5'(slot))
        landed_slot = sram_read_data[10 * slot +: 10];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_landing <= 1'b0;
      model_landed <= 1'b0;
      model_reading <= 1'b0;
    end else begin
      pick_landing <= pick_read && read_grant;
      model_landed <= (pick_landing && pick_landing_last) || (state == WAIT && ready && total == '0);
      model_reading <= model_landed;
    end
    pick_landing_last <= pick_last;
    landing_pick <= pick[1:0];
    landing_slot <= pick_slot;
    if (state == WAIT)
      model_count <= total;
  end

  // Two picks stand for four: the first goes to entries 1 and 3, the second to 0 and 2.
  logic two_picks;

  assign two_picks = model_count == 3'd2;

  for (genvar entry = 0; entry < 4; entry++) begin : g_picked
    logic chroma_here;
    logic luma_here;
    logic chroma_clk;
    logic luma_clk;

    assign chroma_here = two_picks ? pick[0] != 1'(entry % 2) : pick[1:0] == 2'(entry);
    assign luma_here = two_picks ? landing_pick[0] != 1'(entry % 2) : landing_pick == 2'(entry);

    clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (pick_read && read_grant && chroma_here),
      .test_enable (test_enable),
      .gated_clk   (chroma_clk)
    );

    clock_gate u_luma_gate (
      .clk         (clk),
      .enable      (pick_landing && luma_here),
      .test_enable (test_enable),
      .gated_clk   (luma_clk)
    );

    always_ff @(posedge chroma_clk) begin
      chroma_picked[entry] <= pick_chroma;
    end

    always_ff @(posedge luma_clk) begin
      luma_picked[entry] <= landed_slot;
    end
  end

  // the references and the region's edge values are read once the last pick is granted
  always_ff @(posedge clk) begin
    if (rst)
      ref_release <= 1'b0;
    else
      ref_release <= model_queued;
  end

  // model
  logic               model_done;
  logic signed [4:0]  model_a;
  logic [3:0]         model_k;
  logic [9:0]         model_base;
  logic signed [15:0] model_product;

  ipred_cclm_param u_param (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .start       (model_landed),
    .present     (model_count != '0),
    .luma        (luma_picked),
    .chroma      (chroma_picked),
    .done        (model_done),
    .a              (model_a),
    .k              (model_k),
    .base           (model_base),
    .offset_product (model_product)
  );

  // The model starts the cycle after the last pick lands and reads the picks in its first two
  // cycles. The next job's first pick cannot be granted before the second of them.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!((model_landed || model_reading) && (pick_landing || (pick_read && read_grant))))
        else $error("ipred_cclm_job: picks overwritten while the model reads them");
  end

  // models between front and back: the block is queued with its last pick, the model fills in
  typedef struct packed {
    block_t             block;
    logic signed [4:0]  a;
    logic [3:0]         k;
    logic [9:0]         base;
    logic signed [15:0] product;
  } model_t;

  model_t [1:0]  models;
  logic [1:0]    model_ready;
  logic          model_in;
  logic          model_fill;
  logic          model_out;
  logic          take;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      model_in <= 1'b0;
      model_fill <= 1'b0;
      model_out <= 1'b0;
      model_ready <= '0;
    end else begin
      pending <= pending + 2'(model_queued) - 2'(take);
      if (model_queued)
        model_in <= !model_in;
      if (model_done) begin
        model_fill <= !model_fill;
        model_ready[model_fill] <= 1'b1;
      end
      if (take) begin
        model_out <= !model_out;
        model_ready[model_out] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_model
    logic block_clk;
    logic line_clk;

    clock_gate u_block_gate (
      .clk         (clk),
      .enable      (model_queued && model_in == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (block_clk)
    );

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (model_done && model_fill == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge block_clk) begin
      models[entry].block <= block;
    end

    always_ff @(posedge line_clk) begin
      models[entry].a <= model_a;
      models[entry].k <= model_k;
      models[entry].base <= model_base;
      models[entry].product <= model_product;
    end
  end

  // back: beat walk, a 4-wide block two rows a beat, a wider block eight columns a beat
  logic                  predicting;
  model_t                current;
  logic                  narrow;
  logic [5:0]            width;
  logic [5:0]            height;
  logic [5:0]            row;
  logic [2:0]            group;
  logic                  half;
  logic                  beat_final;
  logic [2:0]            credits;
  logic [4:0]            beat_row;
  logic [2:0]            beat_tile;
  logic                  beat_granted;
  logic                  pop;

  // A model that the back waits for is taken as it is done, straight from the model pipeline.
  logic model_bypass;

  assign model_bypass = !model_ready[model_out] && model_done && model_fill == model_out;
  assign take = !predicting && (model_ready[model_out] || model_bypass);
  assign narrow = current.block.log2_width == 3'd2;
  assign width = 6'd1 << current.block.log2_width;
  assign height = 6'd1 << current.block.log2_height;
  assign beat_final = (narrow ? row + 6'd2 : row + 6'd1) == height && {group + 3'd1, 3'b000} >= width;
  assign beat_row = current.block.y + 5'(row);
  assign beat_tile = current.block.x[4:2] + {group[1:0], half};
  assign beat_address = {beat_row[4:2], beat_tile};
  assign beat_wants = predicting && (half || credits != '0);
  assign beat_granted = beat_read && read_grant;

  // The output handshake comes late from the reconstruction, so it only selects between the two
  // counts worked out ahead of it.
  logic [2:0] credits_kept;
  logic [2:0] credits_returned;

  assign credits_kept = credits - 3'(beat_granted && !half);
  assign credits_returned = credits_kept + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      predicting <= 1'b0;
      credits <= 3'(IN_FLIGHT);
    end else begin
      if (take)
        predicting <= 1'b1;
      else if (beat_granted && (narrow || half) && beat_final)
        predicting <= 1'b0;
      credits <= pop ? credits_returned : credits_kept;
    end
    if (take) begin
      row <= '0;
      group <= '0;
      half <= 1'b0;
    end else if (beat_granted) begin
      if (!narrow && !half) begin
        half <= 1'b1;
      end else begin
        half <= 1'b0;
        if (narrow) begin
          row <= row + 6'd2;
        end else if ({group + 3'd1, 3'b000} >= width) begin
          group <= '0;
          row <= row + 6'd1;
        end else begin
          group <= group + 3'd1;
        end
      end
    end
  end

  logic current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  model_t current_model;

  always_comb begin
    current_model = models[model_out];
    if (model_bypass) begin
      current_model.a = model_a;
      current_model.k = model_k;
      current_model.base = model_base;
      current_model.product = model_product;
    end
  end

  (* keep *)
  always_ff @(posedge current_clk) begin
    current <= current_model;
  end

  // The offset b is the base less the product shifted by k, worked out the cycle after the take
  // with a copy of the shift of its own. The block's first beat is complete a cycle later at the
  // earliest.
  logic               offset_load;
  logic               offset_clk;
  logic [3:0]         offset_shift;
  logic signed [15:0] offset;

  always_ff @(posedge clk) begin
    if (rst)
      offset_load <= 1'b0;
    else
      offset_load <= take;
  end

  (* keep *)
  always_ff @(posedge current_clk) begin
    offset_shift <= current_model.k;
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_load),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset <= $signed({6'd0, current.base}) - (current.product >>> offset_shift);
  end

  // beat words land one cycle after the grant; a beat is complete with its last word
  logic                  beat_landing;
  logic                  landing_narrow;
  logic                  landing_half;
  logic [1:0]            landing_row;
  logic                  landing_final;
  logic [7:0][9:0]       beat;
  logic                  beat_valid;
  logic                  beat_last;
  logic signed [15:0]    beat_b;
  logic [3:0]            beat_k;

  always_ff @(posedge clk) begin
    if (rst)
      beat_landing <= 1'b0;
    else
      beat_landing <= beat_granted;
    landing_narrow <= narrow;
    landing_half <= half;
    landing_row <= beat_row[1:0];
    landing_final <= beat_final;
  end

  // the tile row of a wide beat's half, or the two rows of a narrow beat
  logic [3:0][9:0] first_row;
  logic [3:0][9:0] second_row;
  logic            low_clk;
  logic            high_clk;
  logic            beat_complete;

  always_comb begin
    first_row = sram_read_data[39:0];
    for (int index = 1; index < 4; index++)
      if (landing_row == 2'(index))
        first_row = sram_read_data[40 * index +: 40];
    second_row = landing_row[1] ? sram_read_data[159:120] : sram_read_data[79:40];
  end

  assign beat_complete = beat_landing && (landing_narrow || landing_half);

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (beat_landing && !landing_half),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (beat_complete),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    beat[3:0] <= first_row;
  end

  always_ff @(posedge high_clk) begin
    beat[7:4] <= landing_narrow ? second_row : first_row;
    beat_last <= landing_final;
    beat_b <= offset;
    beat_k <= current.k;
  end


  // Booth digits of the slope, a = d0 + 4 d1 + 16 d2, each as negate, once and twice
  logic [2:0] digit_negative;
  logic [2:0] digit_one;
  logic [2:0] digit_two;

  always_comb begin
    logic [5:0] bits;
    bits = {current.a, 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      logic [2:0] triple;
      triple = digit == 2 ? {bits[5], bits[5], bits[4]} : bits[2 * digit +: 3];
      digit_negative[digit] = triple[2] && triple[1:0] != 2'b11;
      digit_one[digit] = triple[1] ^ triple[0];
      digit_two[digit] = triple == 3'b100 || triple == 3'b011;
    end
  end

  // Every lane keeps its own copy of the digits, so that no register drives more than one
  // lane's partial products.
  logic [7:0][2:0] beat_negative;
  logic [7:0][2:0] beat_one;
  logic [7:0][2:0] beat_two;

  for (genvar lane = 0; lane < 8; lane++) begin : g_digits
    (* keep *)
    always_ff @(posedge high_clk) begin
      beat_negative[lane] <= digit_negative;
      beat_one[lane] <= digit_one;
      beat_two[lane] <= digit_two;
    end
  end

  // moves between the beat register, the lane products, the lane sums and the output queue
  logic        lane_valid;
  logic        lane_move;
  logic        sum_valid;
  logic        sum_move;
  logic        beat_move;
  logic [1:0]  queued;
  logic        head;
  logic        tail;

  assign sum_move = sum_valid && !queued[tail];
  assign lane_move = lane_valid && (!sum_valid || sum_move);
  assign beat_move = beat_valid && (!lane_valid || lane_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      lane_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      if (beat_complete)
        beat_valid <= 1'b1;
      else if (beat_move)
        beat_valid <= 1'b0;
      if (beat_move)
        lane_valid <= 1'b1;
      else if (lane_move)
        lane_valid <= 1'b0;
      if (lane_move)
        sum_valid <= 1'b1;
      else if (sum_move)
        sum_valid <= 1'b0;
    end
  end

  // lane products
  logic                        lane_last;
  logic [7:0][14:0]            lane_product;
  logic [1:0][15:0]            lane_b;
  logic [7:0][3:0]             lane_k;
  logic                        lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (beat_move),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_last <= beat_last;
    for (int lane = 0; lane < 8; lane++) begin
      logic [14:0] rows [3];
      logic [14:0] correction;
      correction = '0;
      for (int digit = 0; digit < 3; digit++) begin
        logic [14:0] magnitude;
        magnitude = beat_one[lane][digit] ? 15'(beat[lane]) : (beat_two[lane][digit] ? 15'(beat[lane]) << 1 : 15'd0);
        rows[digit] = (beat_negative[lane][digit] ? ~magnitude : magnitude) << (2 * digit);
        correction[2 * digit] = beat_negative[lane][digit];
      end
      lane_product[lane] <= rows[0] + rows[1] + rows[2] + correction;
    end
  end

  // The shift of every lane and the offset of every four lanes come from copies of their own.
  for (genvar lane = 0; lane < 8; lane++) begin : g_shift
    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_k[lane] <= beat_k;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_offset
    (* keep *)
    always_ff @(posedge lane_clk) begin
      lane_b[half] <= beat_b;
    end
  end

  // Lane sums: the shifted product plus the offset, added in a low part of ten bits and a high
  // part. The high part only decides the clip, for a carry out of the low part and without.
  logic                   sum_last;
  logic [7:0][9:0]        sum_low;
  logic [7:0]             sum_carry;
  logic [7:0][1:0]        sum_zero;
  logic [7:0][1:0]        sum_full;
  logic                   sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (lane_move),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_last <= lane_last;
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [14:0] shifted;
      logic signed [6:0]  high;
      shifted = signed'(lane_product[lane]) >>> lane_k[lane];
      {sum_carry[lane], sum_low[lane]} <= 11'(shifted[9:0]) + 11'(lane_b[lane / 4][9:0]);
      high = {{2{shifted[14]}}, shifted[14:10]} + {lane_b[lane / 4][15], lane_b[lane / 4][15:10]};
      sum_zero[lane] <= {high < -7'sd1, high < 7'sd0};
      sum_full[lane] <= {high >= 7'sd0, high > 7'sd0};
    end
  end

  // output queue of clipped beats
  logic [1:0]             queued_last;
  logic [1:0][7:0][9:0]   queued_samples;
  logic [7:0][9:0]        clipped;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (sum_zero[lane][sum_carry[lane]])
        clipped[lane] = 10'd0;
      else if (sum_full[lane][sum_carry[lane]])
        clipped[lane] = 10'd1023;
      else
        clipped[lane] = sum_low[lane];
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_move && tail == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queued_samples[entry] <= clipped;
      queued_last[entry] <= sum_last;
    end
  end

  // The output valid is a register of its own, and every lane selects its head entry with its
  // own copy of the head pointer, so that the reconstruction's select logic sees neither the
  // queue pointers nor the fanout of one head register.
  logic       head_valid;
  logic [7:0] lane_head;

  always_ff @(posedge clk) begin
    logic [1:0] next_queued;
    logic       next_head;
    next_queued = queued;
    next_head = head;
    if (sum_move)
      next_queued[tail] = 1'b1;
    if (pop) begin
      next_queued[head] = 1'b0;
      next_head = !head;
    end
    if (rst) begin
      queued <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      queued <= next_queued;
      head <= next_head;
      head_valid <= next_queued[next_head];
      if (sum_move)
        tail <= !tail;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_head
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        lane_head[lane] <= 1'b0;
      else if (pop)
        lane_head[lane] <= !lane_head[lane];
    end

    assign cclm_pred_samples[lane] = queued_samples[lane_head[lane]][lane];
  end

  assign cclm_pred_valid = head_valid;
  assign cclm_pred_last = queued_last[head];
  assign pop = head_valid && cclm_pred_ready;

  // a word lands only when the beat register is free or moving on
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_landing && !landing_half && beat_valid && !beat_move))
        else $error("ipred_cclm_job: beat overwritten");
      assert (head_valid == queued[head])
        else $error("ipred_cclm_job: output valid lost its entry");
      assert (!(offset_load && beat_complete))
        else $error("ipred_cclm_job: beat completed before its offset");
    end
  end

endmodule
