// One line of a reference build, walked in units of up to four samples. Units
// are issued in order into a four-entry queue, their reads come back three
// cycles later, and the head unit is written once its samples are known: read
// data, the running fill value (the last sample written before it), or a value
// from the other line. A sample that the write-back bypass still owes is looked
// up in the builder's watches; a fill that copies such a sample is handed to
// the builder as a deferred run instead, which the builder writes when the
// sample arrives. With smoothing, each unit is held until the first sample of
// the next one is known.
module ipred_refbuild_chain (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_enable,
  input  logic            clear,
  input  logic            run,

  // next unit
  input  logic            issue_valid,
  input  logic [1:0]      issue_kind,
  input  logic [7:0]      issue_first,
  input  logic [2:0]      issue_count,
  input  logic [1:0]      issue_source,
  input  logic            issue_smooth,
  input  logic            issue_read,
  input  logic            issue_corner,
  input  logic [7:0]      issue_payload,
  input  logic            issue_grant,
  output logic            issue_go,
  output logic            issue_room,

  // read data, three cycles after the issue, and the payload of the read due in the next cycle
  output logic [7:0]      next_payload,
  input  logic [3:0][9:0] arrive_data,

  // corner samples of unit 0
  input  logic            corner_ready,
  input  logic [3:0][9:0] corner_data,

  // fill values from outside the line
  input  logic            left1_valid,
  input  logic [9:0]      left1_value,
  input  logic            lead_valid,
  input  logic [9:0]      lead_value,

  // a sample of this line that the bypass owes, watched by the builder
  output logic [7:0]      watch_entry,
  input  logic            watch_known,
  input  logic [9:0]      watch_value,

  // smoothing: the sample before the first unit (or the unit's own first one), the last entry of the line
  input  logic            smooth,
  input  logic            before_valid,
  input  logic [9:0]      before_value,
  input  logic            before_self,
  input  logic [7:0]      last_entry,

  // writes
  output logic            write_valid,
  output logic [7:0]      write_first,
  output logic [3:0]      write_count,
  output logic [3:0][9:0] write_samples,
  input  logic            write_go,
  input  logic            finish_go,

  // a fill whose value the bypass still owes, deferred to the builder
  output logic            defer_request,
  output logic            defer_chained,
  output logic [7:0]      defer_first,
  output logic [7:0]      defer_last,
  output logic [1:0]      defer_source,
  output logic [7:0]      defer_entry,
  input  logic            defer_ok,
  input  logic            run_known,
  input  logic [9:0]      run_value,

  // the head unit, when its samples are known
  output logic            processed,
  output logic [7:0]      processed_first,
  output logic [9:0]      processed_value,

  output logic            idle,
  output logic            finishing
);

  // unit kinds
  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_PENDING = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  // fill sources
  localparam logic [1:0] SOURCE_RUNNING = 2'd0;
  localparam logic [1:0] SOURCE_LEFT1 = 2'd1;
  localparam logic [1:0] SOURCE_LEAD = 2'd2;

  typedef struct packed {
    logic [1:0]      kind;
    logic [7:0]      first;
    logic [2:0]      count;
    logic [1:0]      source;
    logic            smooth;
    logic            corner;
    logic            arrived;
    logic [7:0]      last;
    logic            after_pending;
    logic [7:0]      pending_last;
    logic [7:0]      payload;
    logic [3:0][9:0] data;
  } unit_t;

  // an entry's samples count only once it has arrived, so they are not cleared when it is queued
  logic [3:0][3:0][9:0] samples;

  // queue
  unit_t [3:0] queue;
  logic  [3:0] arrived;
  logic  [1:0] head;
  logic  [1:0] tail;
  logic  [2:0] count;
  logic  [2:0] in_flight;
  logic  [2:0][1:0] arrival_slot;
  logic  [2:0]      arrival_valid;

  assign issue_room = count != 3'd4;
  assign issue_go = run && issue_valid && issue_room && (!issue_read || issue_grant);

  // The payload of an arriving read is shown a cycle ahead, so that the
  // builder registers its sample selects: the entry stays in the queue until
  // its data has arrived.
  assign next_payload = queue[arrival_slot[1]].payload;

  // running fill value: the last sample before the unit
  logic       running_valid;
  logic       running_deferred;
  logic [7:0] running_entry;
  logic [9:0] running_value;

  // A pending unit takes no queue entry: the bypass writes its samples, and the
  // unit after it starts from the pending unit's last entry as running value,
  // set when that unit becomes the head.
  logic       carry_valid;
  logic [7:0] carry_last;
  logic       enqueue;

  assign enqueue = issue_go && issue_kind != KIND_PENDING;

  // head unit, and whether it is done in this cycle
  unit_t           unit;
  logic            take;
  logic            deferred;
  logic            unit_ready;
  logic            fill_known;
  logic [9:0]      fill_value;
  logic [3:0][9:0] unit_values;
  logic [7:0]      unit_last;

  // read data and the corner are taken straight into the head unit as they arrive
  unit_t           stored;
  logic            arrive_head;
  logic            corner_head;

  // The head entry is kept in a register of its own, so that the head
  // unit's fields come without the queue's select. It follows the head as it
  // moves on, and while the queue is empty it takes the unit on offer, which
  // counts only once the unit is queued; so the late grant does not reach it.
  unit_t head_entry;
  unit_t issued;

  assign issued = '{kind: issue_kind, first: issue_first, count: issue_count, source: issue_source,
                    smooth: issue_smooth, corner: issue_corner, arrived: 1'b0,
                    last: issue_first + 8'(issue_count) - 8'd1, after_pending: carry_valid,
                    pending_last: carry_last, payload: issue_payload, data: '0};

  always_ff @(posedge clk) begin
    if (take ? count == 3'd1 : count == 3'd0) begin
      head_entry <= issued;
    end else if (take) begin
      head_entry <= queue[head + 2'd1];
    end
  end

  assert property (@(posedge clk) disable iff (rst || clear)
                   count != 3'd0 |-> {head_entry.kind, head_entry.first, head_entry.count, head_entry.source,
                                      head_entry.smooth, head_entry.corner, head_entry.last,
                                      head_entry.after_pending, head_entry.pending_last, head_entry.payload}
                                     == {queue[head].kind, queue[head].first, queue[head].count,
                                         queue[head].source, queue[head].smooth, queue[head].corner,
                                         queue[head].last, queue[head].after_pending,
                                         queue[head].pending_last, queue[head].payload});

  // The head entry's arrival flag and an arrival due at the head are kept
  // in registers of their own as well, so that the chain's finish and the
  // head unit's readiness do not wait for the head's select.
  logic            head_arrived;
  logic            head_due;
  logic [1:0]      head_next;
  logic [3:0]      arrived_next;

  always_comb begin
    head_next = (rst || clear) ? 2'd0 : head + 2'(take);
    arrived_next = arrived;
    if (!rst && !clear) begin
      if (enqueue) begin
        arrived_next[tail] = !issue_read && !issue_corner;
      end
      if (arrival_valid[2]) begin
        arrived_next[arrival_slot[2]] = 1'b1;
      end
      if (count != 3'd0 && corner_head) begin
        arrived_next[head] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_arrived <= arrived_next[head_next];
    head_due <= !rst && !clear && arrival_valid[1] && arrival_slot[1] == head_next;
  end

  assert property (@(posedge clk) disable iff (rst || clear)
                   count != 3'd0 |-> head_arrived == arrived[head]
                                     && head_due == (arrival_valid[2] && arrival_slot[2] == head));

  always_comb begin
    stored = head_entry;
    stored.arrived = head_arrived;
    stored.data = '0;
    for (int slot = 0; slot < 4; slot++) begin
      stored.data |= {40{head == 2'(slot)}} & samples[slot];
    end
  end
  assign arrive_head = head_due;
  assign corner_head = corner_ready && stored.corner && !stored.arrived;

  always_comb begin
    unit = stored;
    unit.arrived = stored.arrived || arrive_head || corner_head;
    unit.data = ({40{arrive_head}} & arrive_data) | ({40{!arrive_head && corner_head}} & corner_data)
                | ({40{!arrive_head && !corner_head}} & stored.data);
  end
  assign unit_last = unit.last;

  assign watch_entry = running_entry;

  always_comb begin
    fill_known = 1'b0;
    fill_value = running_value;
    case (unit.source)
      SOURCE_LEFT1: begin
        fill_known = left1_valid;
        fill_value = left1_value;
      end
      SOURCE_LEAD: begin
        fill_known = lead_valid;
        fill_value = lead_value;
      end
      default: begin
        if (running_valid) begin
          fill_known = 1'b1;
        end else if (running_deferred) begin
          fill_known = run_known;
          fill_value = run_value;
        end else if (watch_known) begin
          fill_known = 1'b1;
          fill_value = watch_value;
        end
      end
    endcase
    for (int t = 0; t < 4; t++) begin
      unit_values[t] = (unit.kind == KIND_FILL) ? fill_value : unit.data[t];
    end
    unit_ready = count != 3'd0 && ((unit.kind == KIND_FILL && fill_known) || (unit.kind == KIND_FETCH && unit.arrived));
  end

  // each entry's unit and its samples on gated clocks of their own
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic            take_unit;
    logic            unit_clock;
    unit_t           entry;
    logic            arrive;
    logic            corner;
    logic            samples_clock;
    logic [3:0][9:0] value;

    assign take_unit = !rst && !clear && enqueue && tail == 2'(slot);

    clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (take_unit),
      .test_enable (test_enable),
      .gated_clk   (unit_clock)
    );

    always_ff @(posedge unit_clock) begin
      entry <= issued;
    end

    assign queue[slot] = entry;

    assign arrive = !rst && !clear && arrival_valid[2] && arrival_slot[2] == 2'(slot);
    assign corner = !rst && !clear && count != 3'd0 && corner_head && head == 2'(slot);

    clock_gate u_samples_gate (
      .clk         (clk),
      .enable      (arrive || corner),
      .test_enable (test_enable),
      .gated_clk   (samples_clock)
    );

    always_ff @(posedge samples_clock) begin
      value <= corner ? corner_data : arrive_data;
    end

    assign samples[slot] = value;
  end

  // smoothing: one unit held until the next unit's first sample is known
  logic            held_valid;
  logic [7:0]      held_first;
  logic [2:0]      held_count;
  logic [3:0][9:0] held_values;
  logic [9:0]      held_before;
  logic            unit_smoothed;
  logic            flush;

  assign unit_smoothed = smooth && unit.smooth;

  // the held unit is flushed at the end of the line, with its last sample unfiltered
  assign flush = smooth && held_valid && count == 3'd0 && !issue_valid && in_flight == 3'd0;

  // A smoothed unit is filtered and written in the cycle after it leaves the
  // held place, from registers of its own, so that the next unit's first
  // sample, which may arrive from the stores in that cycle, goes only into a
  // register.
  logic            filter_valid;
  logic [7:0]      filter_first;
  logic [2:0]      filter_count;
  logic [3:0][9:0] filter_values;
  logic [9:0]      filter_before;
  logic [9:0]      filter_after;
  logic [3:0][9:0] filtered;
  logic            filter_load;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [11:0] total;
      logic [9:0]  previous;
      logic [9:0]  following;
      previous = (t == 0) ? filter_before : filter_values[t - 1];
      following = (3'(t) + 3'd1 < filter_count) ? filter_values[t + 1] : filter_after;
      total = {2'd0, previous} + {1'b0, filter_values[t], 1'b0} + {2'd0, following} + 12'd2;
      filtered[t] = total[11:2];
      if (filter_first + 8'(t) == last_entry) begin
        filtered[t] = filter_values[t];
      end
    end
  end

  // a fill after a deferred run extends it; one after a pending unit, or from the
  // other line, may start one
  assign defer_request = run && !smooth && count != 3'd0 && unit.kind == KIND_FILL && !fill_known;
  assign defer_chained = unit.source == SOURCE_RUNNING && running_deferred;
  assign defer_first = unit.first;
  assign defer_last = unit_last;
  assign defer_source = unit.source;
  assign defer_entry = running_entry;

  // the write of this cycle, and whether the head unit is done
  assign deferred = defer_request && defer_ok;

  always_comb begin
    write_valid = 1'b0;
    write_first = unit.first;
    write_count = {1'b0, unit.count};
    write_samples = unit_values;
    take = 1'b0;
    filter_load = 1'b0;
    if (run && filter_valid) begin
      write_valid = 1'b1;
      write_first = filter_first;
      write_count = {1'b0, filter_count};
      write_samples = filtered;
    end
    if (run && flush) begin
      filter_load = write_go;
    end else if (run && unit_ready) begin
      if (unit_smoothed) begin
        if (held_valid) begin
          filter_load = write_go;
          take = write_go;
        end else begin
          take = before_valid || before_self;
        end
      end else if (!filter_valid) begin
        write_valid = 1'b1;
        take = write_go;
      end
    end else if (deferred) begin
      // a deferred fill is never ready, so the write does not wait for the decision
      take = 1'b1;
    end
  end

  // the held unit moves to the filter registers, with the sample after it
  always_ff @(posedge clk) begin
    if (filter_load) begin
      filter_first <= held_first;
      filter_count <= held_count;
      filter_values <= held_values;
      filter_before <= held_before;
      filter_after <= flush ? held_values[held_count - 3'd1] : unit_values[0];
    end
  end

  assign processed = run && unit_ready;
  assign processed_first = unit.first;
  assign processed_value = unit_values[0];
  assign idle = count == 3'd0 && in_flight == 3'd0 && !held_valid && !filter_valid;

  // The last unit leaves now with a write of its own, so the chain is idle
  // from the next cycle. Only a unit whose samples have arrived or whose
  // fill value is held counts, and whether a unit is on offer is taken from
  // the issue's valid, so that neither the watches nor the store grant reach
  // this flag. The write's go is taken from finish_go, a copy of write_go
  // with no other load.
  logic last_known;

  always_comb begin
    case (unit.source)
      SOURCE_LEFT1: last_known = left1_valid;
      SOURCE_LEAD: last_known = lead_valid;
      default: last_known = running_valid;
    endcase
    last_known = (unit.kind == KIND_FETCH && unit.arrived) || (unit.kind == KIND_FILL && last_known);
  end

  assign finishing = run && finish_go && last_known && count == 3'd1 && !issue_valid && !unit_smoothed && !held_valid
                     && !filter_valid && in_flight == 3'(arrival_valid[2]);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      in_flight <= '0;
      arrival_valid <= '0;
      held_valid <= 1'b0;
      filter_valid <= 1'b0;
      running_valid <= 1'b0;
      running_deferred <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      logic [2:0] next_count;
      next_count = count;

      // issue
      if (issue_go && !enqueue) begin
        carry_valid <= 1'b1;
        carry_last <= issue_first + 8'(issue_count) - 8'd1;
      end
      arrived <= arrived_next;
      if (enqueue) begin
        tail <= tail + 2'd1;
        next_count = next_count + 3'd1;
        carry_valid <= 1'b0;
      end
      arrival_valid <= {arrival_valid[1:0], issue_go && issue_read};
      arrival_slot <= {arrival_slot[1:0], tail};
      in_flight <= in_flight + 3'(issue_go && issue_read) - 3'(arrival_valid[2]);

      // head unit done
      if (take) begin
        head <= head + 2'd1;
        next_count = next_count - 3'd1;
        if (unit.kind == KIND_FILL && unit.payload[0]) begin
          // a backfill before the lead leaves the running value alone
        end else if (deferred) begin
          running_valid <= 1'b0;
          running_deferred <= 1'b1;
        end else begin
          running_valid <= 1'b1;
          running_deferred <= 1'b0;
          running_value <= unit_values[unit.count - 3'd1];
        end
        if (unit_smoothed) begin
          held_valid <= 1'b1;
          held_first <= unit.first;
          held_count <= unit.count;
          held_values <= unit_values;
          if (held_valid) begin
            held_before <= held_values[held_count - 3'd1];
          end else begin
            held_before <= before_self ? unit_values[0] : before_value;
          end
        end
      end else if (!running_valid && !running_deferred && watch_known) begin
        running_valid <= 1'b1;
        running_value <= watch_value;
      end

      // the unit that becomes the head after a pending unit starts from its last entry
      if (take ? (count >= 3'd2 ? queue[head + 2'd1].after_pending : enqueue && carry_valid)
               : count == 3'd0 && enqueue && carry_valid) begin
        running_valid <= 1'b0;
        running_deferred <= 1'b0;
        running_entry <= (take && count >= 3'd2) ? queue[head + 2'd1].pending_last : carry_last;
      end
      if (flush && write_go) begin
        held_valid <= 1'b0;
      end
      filter_valid <= filter_load;
      count <= next_count;
    end
  end

endmodule
