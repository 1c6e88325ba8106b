// Copy of a finished CTU's bottom row from the neighbour stores into the line
// buffer. Each line-buffer word is read, merged with the CTU's samples (row 3
// of the NH luma units, the last row of the NH chroma words) in slots of four
// columns and written back, so that the parts of the word that belong to other
// CTUs keep their values. Before the last word is written, its old samples at
// the CTU's last column (the next CTU's above-left corner: luma, Cb, Cr, and
// the luma sample left of it for the CCLM region luma) are latched.
module ipred_refbuild_copy (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // the finished CTU, held from start to the end of busy
  input  logic                start,
  input  logic [12:0]         origin_x,
  input  logic [7:0]          ctu_size,
  output logic                busy,

  // neighbour store reads
  output logic [1:0]          store_request,
  output logic [1:0][5:0]     store_address,
  input  logic [1:0]          store_grant,
  input  logic [1:0][255:0]   store_data,

  // line buffer
  output logic                line_request,
  output logic                line_write,
  output logic [8:0]          line_word,
  output logic [239:0]        line_write_data,
  input  logic                line_grant,
  input  logic                line_valid,
  input  logic [239:0]        line_data,

  // corner of the next CTU
  output logic [3:0][9:0]     corner
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PLACE,
    STATE_READ,
    STATE_UNITS,
    STATE_WAIT,
    STATE_WRITE
  } state_t;

  state_t               state;
  logic                 chroma;
  logic [5:0]           group;
  logic [5:0]           group_end;
  logic [5:0]           word_first;
  logic [2:0]           slot_first;
  logic [5:0][3:0][9:0] merged;
  logic [2:0]           wait_count;

  // word and offset of a column: luma words hold 24 columns, chroma words 12 of Cb then 12 of Cr
  function automatic logic [13:0] position(input logic [12:0] column, input logic is_chroma);
    logic [20:0] product;
    logic [7:0]  quotient;
    logic [12:0] base;
    if (!is_chroma) begin
      product = 21'(column >> 3) * 21'd683;
      quotient = product[18:11];
      base = 13'({quotient, 3'b000}) * 13'd3;
      return {1'b0, quotient, 5'(column - base)};
    end
    product = 21'(column >> 2) * 21'd683;
    quotient = product[18:11];
    base = 13'({quotient, 2'b00}) * 13'd3;
    return {1'b1, quotient, 5'(column - base)};
  endfunction

  logic [12:0] plane_origin;
  logic [7:0]  plane_size;
  logic [5:0]  plane_groups;
  logic [13:0] first_position;
  logic        last_word;

  assign plane_origin = chroma ? origin_x >> 1 : origin_x;
  assign plane_size = chroma ? ctu_size >> 1 : ctu_size;
  assign plane_groups = 6'(plane_size >> 2);

  // A plane starts at the position of its origin, and every later word at its
  // first column. The position is registered a cycle ahead of the word's read.
  always_ff @(posedge clk) begin
    if (state == STATE_PLACE) begin
      first_position <= group == '0 ? position(plane_origin, chroma)
                                   : {first_position[13], first_position[12:5] + 8'd1, 5'd0};
    end
  end

  // the groups of the current word: group .. group_end - 1, registered while the word is read
  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      logic [4:0] room;
      logic [5:0] fit;
      room = (chroma ? 5'd12 : 5'd24) - first_position[4:0];
      fit = 6'(room >> 2);
      group_end <= (group + fit > plane_groups) ? plane_groups : group + fit;
    end
  end

  // Whether the word is the plane's last, registered once its groups are
  // known: the word's read returns three cycles after its grant.
  always_ff @(posedge clk) begin
    last_word <= group_end == plane_groups;
  end

  // unit reads, one per cycle; chroma groups read Cb then Cr
  logic [6:0] read_index;
  logic [5:0] read_group;
  logic       read_cr;
  logic       granted;

  assign read_group = word_first + (chroma ? 6'(read_index >> 1) : 6'(read_index));
  assign read_cr = chroma && read_index[0];

  always_comb begin
    store_request = '0;
    store_address = '0;
    if (state == STATE_UNITS) begin
      store_request[read_group[0]] = 1'b1;
      store_address[read_group[0]] = chroma ? {2'b10, read_cr, read_group[3:1]} : {2'b00, read_group[4:1]};
    end
    granted = state == STATE_UNITS && store_grant[read_group[0]];
  end

  // arrivals, three cycles after the grant: the slot of each unit
  logic [2:0]      flight_valid;
  logic [2:0][2:0] flight_slot;
  logic [2:0]      flight_bank;
  logic [2:0]      line_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      line_flight <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], granted};
      line_flight <= {line_flight[1:0], state == STATE_READ && line_grant};
    end
    flight_slot <= {flight_slot[1:0], slot_first + 3'(read_group - word_first) + (read_cr ? 3'd3 : 3'd0)};
    flight_bank <= {flight_bank[1:0], read_group[0]};
  end

  // Merge: the word read first, then the units in their slots. CTU origins are
  // multiples of 32 columns, so a CTU's columns begin on a slot in every word.
  logic [5:0][3:0][9:0] line_slots;
  logic [2:0]           end_slot;
  logic [3:0][9:0]      end_samples;
  logic [3:0][9:0]      end_cr_samples;
  logic [255:0]         unit_word;

  assign line_slots = line_data;
  always_ff @(posedge clk) begin
    end_slot <= slot_first + 3'(group_end - word_first) - 3'd1;
  end

  assign end_samples = line_slots[end_slot];
  assign end_cr_samples = line_slots[end_slot + 3'd3];
  assign unit_word = store_data[flight_bank[2]];

  logic line_arrive;

  assign line_arrive = line_valid && line_flight[2];

  // each slot on its own gated clock: the word's samples, or a unit's
  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    logic            unit_here;
    logic            slot_clock;
    logic [3:0][9:0] samples;

    assign unit_here = flight_valid[2] && flight_slot[2] == 3'(slot);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_arrive || unit_here),
      .test_enable (test_enable),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (unit_here) begin
        samples <= chroma ? unit_word[39:0] : unit_word[129:90];
      end else begin
        samples <= line_slots[slot];
      end
    end

    assign merged[slot] = samples;
  end

  always_ff @(posedge clk) begin
    if (line_arrive) begin
      if (last_word && chroma) begin
        corner[1] <= end_samples[3];
        corner[2] <= end_cr_samples[3];
      end else if (last_word) begin
        corner[0] <= end_samples[3];
        corner[3] <= end_samples[2];
      end
    end
  end

  // The merged word stays until the next word's read returns, longer than the
  // two cycles in which the line buffer takes it.
  always_comb begin
    line_request = 1'b0;
    line_write = 1'b0;
    line_word = first_position[13:5];
    line_write_data = merged;
    if (state == STATE_READ) begin
      line_request = 1'b1;
    end else if (state == STATE_WRITE) begin
      line_request = 1'b1;
      line_write = 1'b1;
    end
  end

  // walk over the words, luma then chroma
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PLACE;
            chroma <= 1'b0;
            group <= '0;
          end
        end
        STATE_PLACE: state <= STATE_READ;
        STATE_READ: begin
          if (line_grant) begin
            state <= STATE_UNITS;
            word_first <= group;
            slot_first <= 3'(first_position[4:2]);
            read_index <= '0;
          end
        end
        STATE_UNITS: begin
          if (granted) begin
            if (read_group + 6'd1 == group_end && (!chroma || read_index[0])) begin
              state <= STATE_WAIT;
              wait_count <= 3'd3;
            end else begin
              read_index <= read_index + 7'd1;
            end
          end
        end
        STATE_WAIT: begin
          if (wait_count == 3'd0) begin
            state <= STATE_WRITE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          if (line_grant) begin
            if (last_word) begin
              if (chroma) begin
                state <= STATE_IDLE;
              end else begin
                chroma <= 1'b1;
                group <= '0;
                state <= STATE_PLACE;
              end
            end else begin
              group <= group_end;
              state <= STATE_PLACE;
            end
          end
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

endmodule
