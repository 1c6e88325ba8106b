// Self-checking top-level bench of ipred, playing the model's cases
module ipred_tb;

  // array sizes, enough for the largest case
  localparam int DESC_DEPTH = 65536;
  localparam int RESID_DEPTH = 32768;
  localparam int BEAT_DEPTH = 65536;
  localparam int AHB_DEPTH = 8192;
  localparam int UNLIMITED = 32'h7fff_ffff;

  // watchdogs, in core_clk cycles
  localparam int IDLE_LIMIT = 20000;
  localparam int RUN_SLACK = 20000;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h004;
  localparam logic [11:0] ADDRESS_PICTURE_SIZE = 12'h008;
  localparam logic [11:0] ADDRESS_CODING = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_TU_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_ACTIVE_SIZE = 12'h018;
  localparam logic [11:0] ADDRESS_LMCS_PIVOT = 12'h100;
  localparam logic [11:0] ADDRESS_LMCS_SCALE = 12'h180;
  localparam logic [11:0] ADDRESS_LMCS_CHROMA_SCALE = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h4950_0100;
  localparam logic [31:0] SIZE_MASK = 32'h1FFF_1FFF;

  // descriptor kinds and TU sources
  localparam logic [3:0] KIND_PICTURE = 4'd1;
  localparam logic [3:0] KIND_CTU = 4'd2;
  localparam logic [3:0] KIND_TU = 4'd3;
  localparam logic [3:0] KIND_END = 4'd4;
  localparam logic [1:0] SOURCE_INTRA = 2'd0;
  localparam logic [1:0] SOURCE_MIP = 2'd1;
  localparam logic [1:0] SOURCE_BLOCK_COPY = 2'd3;

  // last_read.hex words that name no TU
  localparam logic [31:0] NO_READ = 32'hFFFF_FFFF;
  localparam logic [31:0] NOT_LOADED = 32'hFFFF_FFFE;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n;
  real period_ns = 0.943;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // streams
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         resid_valid;
  logic         resid_ready;
  logic [255:0] resid_data;
  logic         xpred_valid;
  logic         xpred_ready;
  logic [95:0]  xpred_beat;
  logic         recon_valid;
  logic         recon_ready;
  logic [95:0]  recon_data;
  logic         bound_valid;
  logic         bound_ready;
  logic [79:0]  bound_data;

  // AHB
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // test inputs
  logic [8:0]   scan_out;

  // player limits
  int ahb_limit = 0;
  int hold_limit = UNLIMITED;
  int desc_limit;
  int xpred_release = 0;
  int xpred_early_release = 0;
  int xpred_limit;
  int desc_sent;
  int resid_sent;
  int xpred_sent;
  longint desc_first_cycle;
  longint resid_first_cycle;
  longint xpred_first_cycle;

  assign desc_limit = ahb_limit < hold_limit ? ahb_limit : hold_limit;

  ipred dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .resid_valid   (resid_valid),
    .resid_ready   (resid_ready),
    .resid_data    (resid_data),
    .xpred_valid   (xpred_valid),
    .xpred_ready   (xpred_ready),
    .xpred_data    (xpred_beat[79:0]),
    .recon_valid   (recon_valid),
    .recon_ready   (recon_ready),
    .recon_data    (recon_data),
    .bound_valid   (bound_valid),
    .bound_ready   (bound_ready),
    .bound_data    (bound_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'h0),
    .scan_out      (scan_out)
  );

  ahb_master ahb (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  stream_source #(.WIDTH(64), .DEPTH(DESC_DEPTH)) desc_source (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .limit       (desc_limit),
    .valid       (desc_valid),
    .ready       (desc_ready),
    .data        (desc_data),
    .sent        (desc_sent),
    .first_cycle (desc_first_cycle)
  );

  stream_source #(.WIDTH(256), .DEPTH(RESID_DEPTH)) resid_source (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .limit       (UNLIMITED),
    .valid       (resid_valid),
    .ready       (resid_ready),
    .data        (resid_data),
    .sent        (resid_sent),
    .first_cycle (resid_first_cycle)
  );

  stream_source #(.WIDTH(96), .DEPTH(BEAT_DEPTH)) xpred_source (
    .clk         (core_clk),
    .cycle       (core_cycle),
    .limit       (xpred_limit),
    .valid       (xpred_valid),
    .ready       (xpred_ready),
    .data        (xpred_beat),
    .sent        (xpred_sent),
    .first_cycle (xpred_first_cycle)
  );

  stream_sink #(.WIDTH(96), .DEPTH(BEAT_DEPTH), .TAGGED(1'b1), .NAME("recon")) recon_sink (
    .clk   (core_clk),
    .cycle (core_cycle),
    .valid (recon_valid),
    .ready (recon_ready),
    .data  (recon_data)
  );

  stream_sink #(.WIDTH(80), .DEPTH(BEAT_DEPTH), .TAGGED(1'b0), .NAME("bound")) bound_sink (
    .clk   (core_clk),
    .cycle (core_cycle),
    .valid (bound_valid),
    .ready (bound_ready),
    .data  (bound_data)
  );

  // core clock from +period_ns, split to the picosecond so that the period is exact
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) core_clk = 1'b1;
      #((period_ps - high_ps) * 1ps) core_clk = 1'b0;
    end
  end

  // fabric clock, started at an odd offset
  initial begin
    #370ps;
    forever begin
      fabric_clk = 1'b1;
      #1250ps fabric_clk = 1'b0;
      #1250ps;
    end
  end

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle_limit = 200000;
  bit play_active = 1'b0;
  int play_generation = 0;
  bit core_window = 1'b0;
  bit core_window_level = 1'b0;

  // status expected since the last core reset
  int expected_pictures = 0;
  int expected_tus = 0;
  logic [31:0] expected_active_size = 32'h0;

  // loaded case
  string case_name = "";
  logic [31:0] counts [8];
  logic [63:0] ahb_list [AHB_DEPTH];
  int tu_first_beat [DESC_DEPTH];
  logic [31:0] last_read [DESC_DEPTH];
  int case_tus = 0;
  int case_mip_blocks = 0;
  int first_picture_beats = 0;
  int second_picture_index = UNLIMITED;
  logic [31:0] case_active_size = 32'h0;

  // fabric register contents as written
  logic [31:0] register_model [1024];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s", message);
    end
  endfunction

  // The verdict goes out from the final block, so that it is the last line whatever else
  // runs in the time step of $finish.
  bit finishing = 1'b0;

  function automatic int total_errors();
    return errors + ahb.errors + recon_sink.mismatches + recon_sink.extras + bound_sink.mismatches
           + bound_sink.extras;
  endfunction

  task automatic finish_run();
    if (!finishing) begin
      finishing = 1'b1;
      $display("run %s: %0d errors, %0d recon and %0d bound mismatches, %0d core cycles", test_name,
               total_errors(), recon_sink.mismatches, bound_sink.mismatches, core_cycle);
      $finish;
    end
  endtask

  final begin
    if (finishing && total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

  task automatic abort(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic string progress_text();
    return $sformatf("desc %0d/%0d resid %0d/%0d xpred %0d/%0d recon %0d/%0d bound %0d/%0d",
                     desc_sent, desc_source.count, resid_sent, resid_source.count,
                     xpred_sent, xpred_source.count, recon_sink.received, recon_sink.count,
                     bound_sink.received, bound_sink.count);
  endfunction

  // cycle count and watchdogs; with hang_recovery set, a play that stops moving is ended and the
  // run goes on after a core reset
  int idle_cycles = 0;
  bit hang_recovery = 1'b0;
  bit hung = 1'b0;

  always @(posedge core_clk) begin
    automatic bit moved;
    moved = (desc_valid && desc_ready) || (resid_valid && resid_ready) || (xpred_valid && xpred_ready)
            || (recon_valid && recon_ready) || (bound_valid && bound_ready);
    core_cycle <= core_cycle + 1;
    idle_cycles <= moved || hung ? 0 : idle_cycles + 1;
    if (core_cycle > cycle_limit) begin
      abort($sformatf("watchdog: %s ran past cycle %0d (%s)", test_name, cycle_limit, progress_text()));
    end
    if (play_active && idle_cycles > IDLE_LIMIT && !hung) begin
      if (hang_recovery) begin
        fail($sformatf("watchdog: no transfer for %0d cycles in %s (%s)", IDLE_LIMIT, case_name, progress_text()));
        hung <= 1'b1;
      end else begin
        abort($sformatf("watchdog: no transfer for %0d cycles in %s (%s)", IDLE_LIMIT, case_name,
                        progress_text()));
      end
    end
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // MIP stand-in, as slow as the integration notes allow. A prediction beat is released on the
  // edge on which the last boundary beat it waits for transfers, so the player offers it from the
  // next edge and it transfers on the second edge after that boundary beat.
  int xpred_generation = 0;

  // With copy_after_recon set, the block-copy stand-in sends a TU's predictions only once every
  // recon beat before the TU has left, released in the same way on the edge of the last one.
  bit copy_after_recon = 1'b0;
  int xpred_recon_before [BEAT_DEPTH];

  function automatic bit xpred_allowed(input int index, input int boundary_beats, input int recon_beats);
    return int'(xpred_source.beats[index][95:80]) <= boundary_beats
           && (!copy_after_recon || xpred_recon_before[index] <= recon_beats);
  endfunction

  always @(posedge core_clk) begin
    automatic int next = xpred_release;
    automatic int boundary_beats = bound_sink.received + int'(bound_valid && bound_ready);
    automatic int recon_beats = recon_sink.received + int'(recon_valid && recon_ready);
    if (xpred_generation != play_generation) begin
      xpred_generation <= play_generation;
      xpred_release <= 0;
    end else begin
      while (next < xpred_source.count && next < BEAT_DEPTH && xpred_allowed(next, boundary_beats, recon_beats)) begin
        next++;
      end
      xpred_release <= next;
    end
  end

  // With mip_early set, the stand-in answers about half of the blocks a cycle sooner than the
  // integration notes require, picked by a hash of the block's first beat. It then looks at the
  // boundary port halfway through the cycle and releases the block's beats if its last boundary
  // beat transfers on the coming edge, so the first of them transfers one edge after that beat.
  bit mip_early = 1'b0;

  function automatic int mip_latency(input int index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E37_79B1;
    return (mip_early && hash[31]) ? 1 : 2;
  endfunction

  assign xpred_limit = mip_early && xpred_early_release > xpred_release ? xpred_early_release : xpred_release;

  always @(negedge core_clk) begin
    automatic int next = xpred_release;
    automatic int boundary_beats = bound_sink.received + int'(bound_valid && bound_ready);
    automatic int recon_beats = recon_sink.received + int'(recon_valid && recon_ready);
    if (mip_early && xpred_generation == play_generation) begin
      while (next < xpred_source.count && next < BEAT_DEPTH && xpred_allowed(next, boundary_beats, recon_beats)
             && (boundary_needed(next) <= boundary_needed(next - 1) || mip_latency(next) == 1)) begin
        next++;
      end
    end
    xpred_early_release <= next;
  end

  // MIP stand-in latency
  int mip_generation = 0;
  int mip_beat = UNLIMITED;
  int mip_checked = 0;
  int mip_prompt = 0;
  int mip_queued = 0;
  bit mip_reported = 1'b0;
  longint xpred_last_transfer = -1;

  function automatic int boundary_needed(input int index);
    if (index < 0) begin
      return 0;
    end
    return int'(xpred_source.beats[index][95:80]);
  endfunction

  // the first prediction beat of the next MIP block from beat index on
  function automatic int next_mip_beat(input int index);
    for (int i = index; i < xpred_source.count && i < BEAT_DEPTH; i++) begin
      if (boundary_needed(i) > boundary_needed(i - 1)) begin
        return i;
      end
    end
    return UNLIMITED;
  endfunction

  // edge of the last boundary beat of the block, or -1 while it has not transferred
  function automatic longint mip_boundary_edge(input int index);
    int needed;
    needed = boundary_needed(index);
    if (bound_sink.received < needed) begin
      return -1;
    end
    return bound_sink.beat_cycle[needed - 1];
  endfunction

  // The first prediction beat of a MIP block whose last boundary beat transferred on edge t must
  // be offered from edge t + 2 on (t + 1 when the stand-in answers early), or from the edge after
  // the beat ahead of it left if that is later, and never before. Only a random gap of the player
  // may hold it back longer.
  function automatic string mip_latency_error(input int index);
    longint boundary_edge;
    longint due;
    boundary_edge = mip_boundary_edge(index);
    if (boundary_edge < 0) begin
      return xpred_valid ? "offered before its last boundary beat" : "";
    end
    due = boundary_edge + mip_latency(index);
    if (xpred_last_transfer + 1 > due) begin
      due = xpred_last_transfer + 1;
    end
    if (xpred_valid && core_cycle < due) begin
      return $sformatf("offered on edge %0d, due on edge %0d", core_cycle, due);
    end
    if (!xpred_valid && core_cycle >= due && !xpred_source.in_gap) begin
      return $sformatf("not offered on edge %0d, due on edge %0d", core_cycle, due);
    end
    return "";
  endfunction

  always @(posedge core_clk) begin
    if (mip_generation != play_generation) begin
      mip_generation <= play_generation;
      mip_beat <= next_mip_beat(0);
      mip_checked <= 0;
      mip_prompt <= 0;
      mip_queued <= 0;
      mip_reported <= 1'b0;
      xpred_last_transfer <= -1;
    end else if (!xpred_source.hold_first && !xpred_source.forced) begin
      if (xpred_sent == mip_beat) begin
        automatic string problem = mip_latency_error(mip_beat);
        automatic longint boundary_edge = mip_boundary_edge(mip_beat);
        if (problem != "" && !mip_reported) begin
          fail($sformatf("case %s: MIP stand-in: prediction beat %0d after boundary beat %0d %s", case_name,
                         mip_beat, boundary_needed(mip_beat) - 1, problem));
          mip_reported <= 1'b1;
        end
        if (xpred_valid && xpred_ready) begin
          if (boundary_edge >= 0 && xpred_last_transfer + 1 > boundary_edge + mip_latency(mip_beat)) begin
            mip_queued <= mip_queued + 1;
          end else if (boundary_edge >= 0 && core_cycle == boundary_edge + mip_latency(mip_beat)) begin
            mip_prompt <= mip_prompt + 1;
          end
          mip_beat <= next_mip_beat(mip_beat + 1);
          mip_checked <= mip_checked + 1;
          mip_reported <= 1'b0;
        end
      end
      if (xpred_valid && xpred_ready) begin
        xpred_last_transfer <= core_cycle;
      end
    end
  end

  // No transfer on any stream from core reset until two edges after its release. The level
  // check stops before the second edge, on which the block may raise its readies.
  function automatic bit core_streams_quiet();
    return desc_ready === 1'b0 && resid_ready === 1'b0 && xpred_ready === 1'b0
           && recon_valid === 1'b0 && bound_valid === 1'b0;
  endfunction

  function automatic string core_streams_text();
    return $sformatf("desc_ready %b resid_ready %b xpred_ready %b recon_valid %b bound_valid %b",
                     desc_ready, resid_ready, xpred_ready, recon_valid, bound_valid);
  endfunction

  always @(posedge core_clk) begin
    if (core_window && !core_streams_quiet()) begin
      fail($sformatf("stream active around core reset at %0t: %s", $realtime, core_streams_text()));
    end
  end

  always @(desc_ready or resid_ready or xpred_ready or recon_valid or bound_valid) begin
    if (core_window_level && !core_streams_quiet()) begin
      fail($sformatf("stream output rose during core reset at %0t: %s", $realtime, core_streams_text()));
    end
  end

  // descriptor fields
  function automatic logic [3:0] kind_of(input logic [63:0] descriptor);
    return descriptor[63:60];
  endfunction

  function automatic int tu_width(input logic [63:0] descriptor);
    return 1 << descriptor[47:45];
  endfunction

  function automatic int tu_height(input logic [63:0] descriptor);
    return 1 << descriptor[44:42];
  endfunction

  function automatic logic [1:0] tu_source(input logic [63:0] descriptor);
    return descriptor[41:40];
  endfunction

  // an ISP TU is reconstructed as 2 subpartitions when 4x8 or 8x4, else as 4
  function automatic int tu_parts(input logic [63:0] descriptor);
    if (descriptor[30:29] == 2'd0) begin
      return 1;
    end
    if (tu_width(descriptor) * tu_height(descriptor) == 32) begin
      return 2;
    end
    return 4;
  endfunction

  function automatic bit is_luma_4x4(input logic [63:0] descriptor, input logic [1:0] source);
    return kind_of(descriptor) == KIND_TU && descriptor[59:58] == 2'd0 && descriptor[47:45] == 3'd2
           && descriptor[44:42] == 3'd2 && tu_source(descriptor) == source;
  endfunction

  // residual beats of a TU, counting coded subpartitions of an ISP TU
  function automatic int tu_residual_beats(input logic [63:0] descriptor);
    int samples;
    int parts;
    int coded;
    samples = tu_width(descriptor) * tu_height(descriptor);
    if (descriptor[30:29] != 2'd0 && descriptor[59:58] == 2'd0 && tu_source(descriptor) == SOURCE_INTRA) begin
      parts = samples == 32 ? 2 : 4;
      coded = 0;
      for (int i = 0; i < parts; i++) begin
        coded += int'(descriptor[25 + i]);
      end
      return coded * samples / parts / 16;
    end
    return descriptor[25] ? samples / 16 : 0;
  endfunction

  // register map
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address == ADDRESS_PICTURE_SIZE) return SIZE_MASK;
    if (address == ADDRESS_CODING) return 32'h00FF_0333;
    if (address >= ADDRESS_LMCS_PIVOT && address <= ADDRESS_LMCS_PIVOT + 12'd64 && address[1:0] == 2'd0) return 32'h0000_07FF;
    if (address >= ADDRESS_LMCS_SCALE && address < ADDRESS_LMCS_SCALE + 12'd64 && address[1:0] == 2'd0) return 32'h0000_3FFF;
    if (address >= ADDRESS_LMCS_CHROMA_SCALE && address < ADDRESS_LMCS_CHROMA_SCALE + 12'd64 && address[1:0] == 2'd0) return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  // COMMIT is left out, it clears itself
  localparam int RW_REGISTERS = 2 + 17 + 16 * 2;

  function automatic logic [11:0] rw_address(input int index);
    if (index == 0) return ADDRESS_PICTURE_SIZE;
    if (index == 1) return ADDRESS_CODING;
    if (index < 19) return ADDRESS_LMCS_PIVOT + 12'(4 * (index - 2));
    if (index < 35) return ADDRESS_LMCS_SCALE + 12'(4 * (index - 19));
    return ADDRESS_LMCS_CHROMA_SCALE + 12'(4 * (index - 35));
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    ahb.write(address, data);
    register_model[address[11:2]] = data & register_mask(address);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb.read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic check_rw_registers(input string what);
    int index [RW_REGISTERS];
    for (int i = 0; i < RW_REGISTERS; i++) begin
      index[i] = ahb.push_read(rw_address(i));
    end
    ahb.wait_for(index[RW_REGISTERS - 1]);
    for (int i = 0; i < RW_REGISTERS; i++) begin
      automatic logic [11:0] address = rw_address(i);
      automatic logic [31:0] value = ahb.read_result(index[i]);
      if (value !== register_model[address[11:2]]) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value,
                       register_model[address[11:2]]));
      end
    end
  endtask

  // back-to-back writes of the RW registers whose fabric value differs from the wanted one
  task automatic restore_registers(input logic [31:0] wanted [1024]);
    int last;
    last = -1;
    for (int i = 0; i < RW_REGISTERS; i++) begin
      automatic logic [11:0] address = rw_address(i);
      if (register_model[address[11:2]] !== wanted[address[11:2]]) begin
        last = ahb.push_write(address, wanted[address[11:2]]);
        register_model[address[11:2]] = wanted[address[11:2]];
      end
    end
    if (last >= 0) begin
      ahb.wait_for(last);
    end
  endtask

  task automatic clear_registers();
    logic [31:0] zeros [1024];
    for (int i = 0; i < 1024; i++) begin
      zeros[i] = 32'h0;
    end
    restore_registers(zeros);
  endtask

  // case files and the facts the runs take from the descriptors
  task automatic load_case(input string name);
    string directory;
    string files [8];
    int handle;
    int sizes [8];
    int recon_beats;
    int bound_beats;
    int xpred_beats;
    int resid_beats;
    int pictures;
    int write_index;
    bit first_end_seen;
    logic [31:0] size;

    case_name = name;
    directory = {case_dir, "/", name};
    files = '{"counts", "ahb", "desc", "resid", "xpred", "recon", "bound", "last_read"};
    foreach (files[i]) begin
      handle = $fopen({directory, "/", files[i], ".hex"}, "r");
      if (handle == 0) begin
        abort($sformatf("case %s: cannot open %s/%s.hex", name, directory, files[i]));
        return;
      end
      $fclose(handle);
    end

    for (int i = 0; i < 8; i++) begin
      counts[i] = 32'hFFFF_FFFF;
    end
    $readmemh({directory, "/counts.hex"}, counts);
    foreach (counts[i]) begin
      if (counts[i] === 32'hFFFF_FFFF) begin
        abort($sformatf("case %s: counts.hex holds fewer than eight words", name));
        return;
      end
    end
    sizes = '{AHB_DEPTH, DESC_DEPTH, RESID_DEPTH, BEAT_DEPTH, BEAT_DEPTH, BEAT_DEPTH, BEAT_DEPTH * 8, UNLIMITED};
    for (int i = 0; i < 7; i++) begin
      if (counts[i] > sizes[i]) begin
        abort($sformatf("case %s: count %0d of counts.hex is %0d, the bench holds %0d", name, i,
                        counts[i], sizes[i]));
        return;
      end
    end
    if (counts[6] != 8 * counts[4]) begin
      abort($sformatf("case %s: %0d samples in %0d reconstruction beats", name, counts[6], counts[4]));
      return;
    end

    $readmemh({directory, "/ahb.hex"}, ahb_list);
    $readmemh({directory, "/desc.hex"}, desc_source.beats);
    $readmemh({directory, "/resid.hex"}, resid_source.beats);
    $readmemh({directory, "/xpred.hex"}, xpred_source.beats);
    $readmemh({directory, "/recon.hex"}, recon_sink.expected);
    $readmemh({directory, "/bound.hex"}, bound_sink.expected);
    for (int i = 0; i < int'(counts[1]); i++) begin
      last_read[i] = NOT_LOADED;
    end
    $readmemh({directory, "/last_read.hex"}, last_read);

    // beat totals from the descriptors against the counts
    recon_beats = 0;
    bound_beats = 0;
    xpred_beats = 0;
    resid_beats = 0;
    pictures = 0;
    case_tus = 0;
    case_mip_blocks = 0;
    first_picture_beats = 0;
    first_end_seen = 0;
    second_picture_index = UNLIMITED;
    write_index = 0;
    size = 32'h0;
    case_active_size = 32'h0;
    for (int i = 0; i < int'(counts[1]); i++) begin
      automatic logic [63:0] descriptor = desc_source.beats[i];
      tu_first_beat[i] = -1;
      while (write_index < int'(counts[0]) && int'(ahb_list[write_index][63:48]) <= i) begin
        if (ahb_list[write_index][47:32] == 16'(ADDRESS_PICTURE_SIZE)) begin
          size = ahb_list[write_index][31:0] & SIZE_MASK;
        end
        write_index++;
      end
      if (last_read[i] == NOT_LOADED || (last_read[i] != NO_READ && last_read[i] >= 32'(i))) begin
        abort($sformatf("case %s: last_read.hex gives 0x%08h for descriptor %0d", name, last_read[i], i));
        return;
      end
      case (kind_of(descriptor))
        KIND_PICTURE: begin
          pictures++;
          case_active_size = size;
          if (pictures == 2) begin
            second_picture_index = i;
          end
        end
        KIND_END: begin
          first_end_seen = 1;
        end
        KIND_TU: begin
          automatic int beats = tu_width(descriptor) * tu_height(descriptor) / 8;
          tu_first_beat[i] = recon_beats;
          case_tus += tu_parts(descriptor);
          recon_beats += beats;
          if (!first_end_seen) begin
            first_picture_beats += beats;
          end
          if (tu_source(descriptor) != SOURCE_INTRA) begin
            for (int b = 0; b < beats && xpred_beats + b < BEAT_DEPTH; b++) begin
              xpred_recon_before[xpred_beats + b] = tu_source(descriptor) == SOURCE_BLOCK_COPY ? tu_first_beat[i] : 0;
            end
            xpred_beats += beats;
          end
          if (tu_source(descriptor) == SOURCE_MIP) begin
            bound_beats += (tu_width(descriptor) + tu_height(descriptor) + 7) / 8;
            case_mip_blocks++;
          end
          resid_beats += tu_residual_beats(descriptor);
        end
        default: begin
        end
      endcase
    end
    for (int i = 1; i < int'(counts[0]); i++) begin
      if (ahb_list[i][63:48] < ahb_list[i - 1][63:48]) begin
        abort($sformatf("case %s: AHB write %0d goes before an earlier descriptor", name, i));
        return;
      end
    end
    if (recon_beats != int'(counts[4]) || bound_beats != int'(counts[5]) || xpred_beats != int'(counts[3])
        || resid_beats != int'(counts[2]) || pictures != int'(counts[7])) begin
      abort($sformatf("case %s: descriptors give %0d/%0d/%0d/%0d recon/bound/xpred/resid beats in %0d pictures, counts.hex %0d/%0d/%0d/%0d in %0d",
                      name, recon_beats, bound_beats, xpred_beats, resid_beats, pictures, counts[4],
                      counts[5], counts[3], counts[2], counts[7]));
      return;
    end
    $display("case %s: %0d descriptors, %0d TUs, %0d pictures, %0d recon beats", name, counts[1],
             case_tus, pictures, counts[4]);
  endtask

  localparam int TOGGLES = 12;
  localparam int LATE_WAIT = 400;
  localparam int COMMIT_POLLS = 5000;

  // the last PICTURE before descriptor stop, or -1
  function automatic int picture_before(input int stop);
    for (int i = stop - 1; i >= 0; i--) begin
      if (kind_of(desc_source.beats[i]) == KIND_PICTURE) begin
        return i;
      end
    end
    return -1;
  endfunction

  // recon beats of the TUs before descriptor stop
  function automatic int beats_before(input int stop);
    for (int i = stop; i < int'(counts[1]); i++) begin
      if (tu_first_beat[i] >= 0) begin
        return tu_first_beat[i];
      end
    end
    return int'(counts[4]);
  endfunction

  // A batch of the case's writes must be done before its descriptor is offered. We make it as
  // soon as the picture before has copied its configuration, which the core does before taking
  // the descriptor after PICTURE, so that the writes overlap that picture as software's would.
  function automatic int write_start(input int stop);
    automatic int picture = picture_before(stop);
    if (picture < 0) begin
      return 0;
    end
    return picture + 2 < stop ? picture + 2 : stop;
  endfunction

  task automatic wait_descriptors(input int generation, input int sent);
    while (desc_sent < sent && generation == play_generation) begin
      @(negedge core_clk);
    end
  endtask

  // COMMIT of the picture at descriptor picture must clear once the core has its copy
  task automatic wait_commit_clear(input int generation, input int picture);
    logic [31:0] value;
    for (int poll = 0; poll < COMMIT_POLLS; poll++) begin
      ahb.read(ADDRESS_COMMIT, value);
      if (value === 32'h0 || generation != play_generation) begin
        return;
      end
    end
    fail($sformatf("case %s: COMMIT still reads 0x%08h long after PICTURE %0d was taken", case_name, value, picture));
  endtask

  // The PICTURE goes before its configuration, which must stop the descriptor port behind it
  // and keep the picture's samples back until the commit.
  task automatic check_picture_waits(input int generation, input int picture);
    automatic int beats = beats_before(picture);
    wait_descriptors(generation, picture + 1);
    while (recon_sink.received < beats && generation == play_generation) begin
      @(negedge core_clk);
    end
    repeat (LATE_WAIT) @(negedge core_clk);
    if (generation != play_generation) begin
      return;
    end
    if (desc_valid !== 1'b1) begin
      fail($sformatf("case %s: no descriptor offered behind PICTURE %0d", case_name, picture));
    end
    if (desc_sent != picture + 1 || recon_sink.received != beats) begin
      fail($sformatf("case %s: PICTURE %0d without a commit let through %0d descriptors and %0d recon beats",
                     case_name, picture, desc_sent - picture - 1, recon_sink.received - beats));
    end
  endtask

  // Modes: toggles puts PICTURE_SIZE toggles in front of each picture, eager writes the next
  // picture's batch as soon as COMMIT reads 0, late sends each PICTURE before its batch.
  task automatic ahb_case_player(input int generation, input int first_write, input bit toggles,
                                 input bit eager = 1'b0, input bit late = 1'b0);
    int write_index;
    int next_picture;
    write_index = first_write;
    next_picture = 0;
    forever begin
      automatic int write_stop = write_index < int'(counts[0]) ? int'(ahb_list[write_index][63:48]) : UNLIMITED;
      automatic int picture_stop = UNLIMITED;
      automatic int stop;
      automatic int previous;
      automatic int last = -1;
      automatic logic [31:0] value;
      automatic logic [31:0] old_size = register_model[ADDRESS_PICTURE_SIZE[11:2]];
      if (toggles) begin
        for (int i = next_picture; i < int'(counts[1]); i++) begin
          if (kind_of(desc_source.beats[i]) == KIND_PICTURE) begin
            picture_stop = i;
            break;
          end
        end
      end
      stop = write_stop < picture_stop ? write_stop : picture_stop;
      if (generation != play_generation) begin
        return;
      end
      ahb_limit = stop;
      if (stop == UNLIMITED) begin
        return;
      end
      previous = picture_before(stop);

      if (late && kind_of(desc_source.beats[stop]) == KIND_PICTURE) begin
        automatic int next_stop = UNLIMITED;
        for (int i = write_index; i < int'(counts[0]); i++) begin
          if (int'(ahb_list[i][63:48]) > stop) begin
            next_stop = int'(ahb_list[i][63:48]);
            break;
          end
        end
        ahb_limit = next_stop;
        check_picture_waits(generation, stop);
      end else if (eager && previous >= 0) begin
        wait_descriptors(generation, previous + 1);
        wait_commit_clear(generation, previous);
      end else begin
        wait_descriptors(generation, write_start(stop));
        if (previous >= 0 && generation == play_generation) begin
          ahb.read(ADDRESS_COMMIT, value);
          if (value !== 32'h0) begin
            fail($sformatf("case %s: COMMIT reads 0x%08h after the core took the descriptor behind PICTURE %0d",
                           case_name, value, previous));
          end
        end
      end
      if (generation != play_generation) begin
        return;
      end
      while (write_index < int'(counts[0]) && int'(ahb_list[write_index][63:48]) == stop) begin
        automatic logic [11:0] address = ahb_list[write_index][43:32];
        last = ahb.push_write(address, ahb_list[write_index][31:0]);
        register_model[address[11:2]] = ahb_list[write_index][31:0] & register_mask(address);
        write_index++;
      end
      if (last >= 0) begin
        ahb.wait_for(last);
      end
      if (eager && previous >= 0) begin
        $display("batch for PICTURE %0d written with %0d beats of the picture before still to leave", stop,
                 beats_before(stop) - recon_sink.received);
      end

      // PICTURE_SIZE toggles on every fabric cycle right before the picture starts, old and new
      // value in turn, the new one last so that the picture still runs with it
      if (stop == picture_stop) begin
        automatic logic [31:0] new_size = register_model[ADDRESS_PICTURE_SIZE[11:2]];
        if (old_size == new_size) begin
          old_size = new_size ^ 32'h0AA8_0AA8;
        end
        wait_descriptors(generation, stop);
        for (int i = 0; i < TOGGLES; i++) begin
          last = ahb.push_write(ADDRESS_PICTURE_SIZE, i % 2 == 0 ? old_size : new_size);
        end
        ahb.wait_for(last);
        next_picture = stop + 1;
      end
    end
  endtask

  // play the loaded case from its start
  task automatic start_play(input bit random_traffic = 1'b0, input bit toggles = 1'b0, input bit eager = 1'b0,
                            input bit late = 1'b0, input int xpred_gaps = 0);
    automatic int gap_chance = random_traffic ? 20 : 0;
    automatic longint budget;
    clear_registers();
    @(negedge core_clk);
    play_generation++;
    ahb_limit = 0;
    desc_source.start(counts[1], seed * 3 + 1, gap_chance, 40);
    resid_source.start(counts[2], seed * 5 + 2, gap_chance, 40);
    if (random_traffic) begin
      xpred_source.start(counts[3], seed * 7 + 3, gap_chance, 40);
    end else begin
      xpred_source.start(counts[3], seed * 7 + 3, xpred_gaps, 4);
    end
    recon_sink.start(counts[4], random_traffic, seed * 11 + 4);
    bound_sink.start(counts[5], random_traffic, seed * 13 + 5);
    expected_pictures += counts[7];
    expected_tus += case_tus;
    if (counts[7] > 0) begin
      expected_active_size = case_active_size;
    end
    budget = 20 * longint'(counts[4] + counts[5]) + 4 * longint'(counts[1] + counts[2] + counts[3]);
    cycle_limit = core_cycle + RUN_SLACK + (random_traffic ? 8 * budget : budget);
    play_active = 1'b1;

    // players and checkers restart on the next edge, and nothing may read their counts before
    @(negedge core_clk);
    fork
      ahb_case_player(play_generation, 0, toggles, eager, late);
    join_none
  endtask

  // wait for every expected beat, then for stray ones
  task automatic wait_play_done();
    while ((recon_sink.received < recon_sink.count || bound_sink.received < bound_sink.count) && !hung) begin
      @(negedge core_clk);
    end
    if (hung) begin
      play_active = 1'b0;
      return;
    end
    repeat (100) @(negedge core_clk);
    play_active = 1'b0;
    if (desc_sent != desc_source.count || resid_sent != resid_source.count || xpred_sent != xpred_source.count) begin
      fail($sformatf("case %s: inputs left over after the last output: %s", case_name, progress_text()));
    end
    if (mip_checked != case_mip_blocks) begin
      fail($sformatf("case %s: MIP stand-in latency checked on %0d of %0d MIP blocks", case_name, mip_checked,
                     case_mip_blocks));
    end else if (case_mip_blocks > 0) begin
      $display("case %s: MIP latency checked on %0d blocks, %0d taken on the first edge allowed, %0d queued",
               case_name, mip_checked, mip_prompt, mip_queued);
    end
    if (recon_sink.mismatches + recon_sink.extras + bound_sink.mismatches + bound_sink.extras == 0) begin
      $display("case %s: %0d recon and %0d bound beats match", case_name, recon_sink.count, bound_sink.count);
    end
  endtask

  // STATUS, TU_COUNT and ACTIVE_SIZE once the status copy has caught up
  task automatic check_status();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      ahb.read(ADDRESS_STATUS, status);
      if (status === {16'(expected_pictures), 16'h0}) begin
        break;
      end
      polls++;
      if (polls == 100) begin
        fail($sformatf("STATUS reads 0x%08h, expected %0d pictures done and none in progress", status,
                       expected_pictures));
        break;
      end
      ahb.idle(8);
    end
    register_expect(ADDRESS_TU_COUNT, 32'(expected_tus), "TU_COUNT");
    register_expect(ADDRESS_ACTIVE_SIZE, expected_active_size, "ACTIVE_SIZE");
  endtask

  task automatic play_case(input string name, input bit random_traffic = 1'b0);
    load_case(name);
    start_play(random_traffic);
    wait_play_done();
    check_status();
  endtask

  // figures
  function automatic real samples_per_cycle();
    longint first;
    longint last;
    first = desc_first_cycle;
    last = recon_sink.beat_cycle[counts[4] - 1];
    if (counts[4] == 0 || first < 0 || last <= first) begin
      fail($sformatf("case %s: no span from the first descriptor to the last recon beat", case_name));
      return 0.0;
    end
    return real'(counts[6]) / real'(last - first);
  endfunction

  // A chain is a run of luma 4x4 TUs of one source with no other luma TU between them. Chroma TUs
  // and CTU descriptors may lie inside it, and a picture boundary ends it. A block of the chain
  // counts the cycles to its own first recon beat from that of the TU it reads last, or of the
  // block before it when that one is later, so that the step holds no other luma block's work.
  // Blocks that read no earlier TU are left out. So are blocks with chroma TUs between them and
  // the block before, because the plan budgets the chroma time on its own, and blocks after a CTU
  // boundary that do not read the block before.
  localparam int LOOP_BOUND = 8;
  localparam int STEP_BINS = 64;

  int loop_worst = 0;
  int loop_blocks = 0;
  longint loop_total = 0;

  task automatic measure_chains(input logic [1:0] source);
    int histogram [STEP_BINS + 1];
    int previous;
    bit ctu_between;
    bit chroma_between;
    int blocks;
    int adjacent;
    int over;
    int worst;
    int worst_index;
    longint total;
    string text;

    foreach (histogram[i]) begin
      histogram[i] = 0;
    end
    previous = -1;
    ctu_between = 1'b0;
    chroma_between = 1'b0;
    blocks = 0;
    adjacent = 0;
    over = 0;
    worst = -1;
    worst_index = -1;
    total = 0;
    for (int i = 0; i < int'(counts[1]); i++) begin
      automatic logic [63:0] descriptor = desc_source.beats[i];
      if (is_luma_4x4(descriptor, source)) begin
        automatic int producer = last_read[i] == NO_READ ? -1 : int'(last_read[i]);
        if (previous >= 0 && producer >= 0 && !chroma_between && (!ctu_between || producer == previous)) begin
          automatic int start = producer > previous ? producer : previous;
          automatic int cycles = int'(recon_sink.beat_cycle[tu_first_beat[i]]
                                      - recon_sink.beat_cycle[tu_first_beat[start]]);
          histogram[cycles < STEP_BINS ? cycles : STEP_BINS]++;
          blocks++;
          adjacent += int'(producer == previous);
          total += cycles;
          if (cycles > LOOP_BOUND) begin
            over++;
          end
          if (cycles > worst) begin
            worst = cycles;
            worst_index = i;
          end
        end
        previous = i;
        ctu_between = 1'b0;
        chroma_between = 1'b0;
      end else if (kind_of(descriptor) == KIND_CTU) begin
        ctu_between = 1'b1;
      end else if (kind_of(descriptor) == KIND_TU && descriptor[59:58] != 2'd0) begin
        chroma_between = 1'b1;
      end else if (kind_of(descriptor) == KIND_PICTURE || kind_of(descriptor) == KIND_END
                   || (kind_of(descriptor) == KIND_TU && descriptor[59:58] == 2'd0)) begin
        previous = -1;
      end
    end
    if (blocks == 0) begin
      fail($sformatf("case %s: no dependent luma 4x4 block of source %0d", case_name, source));
      return;
    end

    // cycles and blocks, from 64 on in the last bin
    text = "";
    foreach (histogram[i]) begin
      if (histogram[i] > 0 && i == STEP_BINS) begin
        text = {text, $sformatf(" %0d+:%0d", i, histogram[i])};
      end else if (histogram[i] > 0) begin
        text = {text, $sformatf(" %0d:%0d", i, histogram[i])};
      end
    end
    $display("case %s: %0d dependent 4x4 blocks (%0d read the block before), mean %0.2f cycles, worst %0d at descriptor %0d (x %0d y %0d), cycles:blocks%s",
             case_name, blocks, adjacent, real'(total) / real'(blocks), worst, worst_index,
             4 * int'(desc_source.beats[worst_index][57:53]), 4 * int'(desc_source.beats[worst_index][52:48]), text);
    if (over > 0) begin
      fail($sformatf("case %s: %0d of %0d dependent 4x4 blocks take more than %0d cycles, the worst %0d (descriptor %0d)",
                     case_name, over, blocks, LOOP_BOUND, worst, worst_index));
    end
    if (worst > loop_worst) begin
      loop_worst = worst;
    end
    loop_blocks += blocks;
    loop_total += total;
  endtask

  // runs
  task automatic bring_up();
    int index;
    #100ps core_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    index = ahb.push_reset(1'b1);
    ahb.wait_for(index);
    repeat (3) @(negedge core_clk);
    #(period_ns * 0.3ns) core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    @(negedge fabric_clk);
    ahb.checking = 1'b1;
    for (int i = 0; i < 1024; i++) begin
      register_model[i] = 32'h0;
    end
    expected_pictures = 0;
    expected_tus = 0;
    expected_active_size = 32'h0;
  endtask

  // the goal of the workload rate
  localparam real RATE_GOAL = 2.82;

  task automatic run_throughput(input string name, input string figure, input real goal = 0.0);
    real rate;
    play_case(name);
    rate = samples_per_cycle();
    $display("FIGURE %s %0.3f", figure, rate);
    if (rate < goal) begin
      fail($sformatf("case %s: %0.3f samples per cycle, below the goal of %0.2f", name, rate, goal));
    end
  endtask

  // Every chain of the bench is played here, intra and MIP with the stand-in at its slowest, so
  // that the loop figure is the worst over all of them.
  task automatic run_dependent();
    play_case("dependent");
    measure_chains(SOURCE_INTRA);
    play_case("dependent_area");
    measure_chains(SOURCE_INTRA);
    play_case("mip_single");
    measure_chains(SOURCE_MIP);
    play_case("mip");
    measure_chains(SOURCE_MIP);
    if (loop_blocks > 0) begin
      $display("FIGURE max_dependent_4x4_cycles %0d", loop_worst);
      $display("FIGURE mean_dependent_4x4_cycles %0.2f", real'(loop_total) / real'(loop_blocks));
    end
  endtask

  task automatic run_mip();
    play_case("mip");
    $display("FIGURE mip_samples_per_cycle %0.3f", samples_per_cycle());
    measure_chains(SOURCE_MIP);
    if (loop_blocks > 0) begin
      $display("FIGURE max_dependent_mip_4x4_cycles %0d", loop_worst);
    end

    // MIP answers a cycle early and with random gaps, after the figures
    load_case("mip_gaps");
    mip_early = 1'b1;
    start_play(.xpred_gaps(30));
    wait_play_done();
    mip_early = 1'b0;
    check_status();
  endtask

  // register map, access rules and the picture start race
  localparam int UNUSED_ADDRESSES = 14;
  localparam logic [11:0] UNUSED [UNUSED_ADDRESSES] = '{12'h01C, 12'h020, 12'h0FC, 12'h144, 12'h17C,
                                                        12'h1C0, 12'h1DC, 12'h1FC, 12'h240, 12'h2FC,
                                                        12'h400, 12'h800, 12'hC00, 12'hFFC};

  function automatic logic [31:0] address_pattern(input logic [11:0] address);
    return {address, 4'h5, address, 4'hA} ^ 32'h9E37_79B9;
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    int index;
    int first;
    logic [31:0] sizes [4];
    logic [31:0] active;
    int took_last;

    // reset values
    register_expect(ADDRESS_ID, ID_VALUE, "reset");
    register_expect(ADDRESS_COMMIT, 32'h0, "reset");
    register_expect(ADDRESS_STATUS, 32'h0, "reset");
    register_expect(ADDRESS_TU_COUNT, 32'h0, "reset");
    register_expect(ADDRESS_ACTIVE_SIZE, 32'h0, "reset");
    check_rw_registers("reset");

    // every RW register with three patterns, all written before any is read, the last one in
    // descending order so that an alias onto a lower address shows
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int i = 0; i < RW_REGISTERS; i++) begin
        automatic logic [11:0] address = rw_address(pattern == 2 ? RW_REGISTERS - 1 - i : i);
        automatic logic [31:0] data = pattern == 0 ? 32'hFFFF_FFFF : address_pattern(address);
        if (pattern == 2) begin
          data = ~data;
        end
        index = ahb.push_write(address, data);
        register_model[address[11:2]] = data & register_mask(address);
      end
      ahb.wait_for(index);
      check_rw_registers($sformatf("pattern %0d", pattern));
    end

    // read-only and unused addresses
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_TU_COUNT, 32'hFFFF_FFFF);
    register_write(ADDRESS_ACTIVE_SIZE, 32'hFFFF_FFFF);
    register_expect(ADDRESS_ID, ID_VALUE, "read-only write");
    register_expect(ADDRESS_STATUS, 32'h0, "read-only write");
    register_expect(ADDRESS_TU_COUNT, 32'h0, "read-only write");
    register_expect(ADDRESS_ACTIVE_SIZE, 32'h0, "read-only write");
    foreach (UNUSED[i]) begin
      register_write(UNUSED[i], 32'hFFFF_FFFF);
      register_expect(UNUSED[i], 32'h0, "unused address");
    end
    check_rw_registers("after read-only and unused writes");

    // COMMIT takes only a 1 in bit 0
    register_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
    register_expect(ADDRESS_COMMIT, 32'h0, "COMMIT written with bit 0 low");
    register_write(ADDRESS_COMMIT, 32'h0);
    register_expect(ADDRESS_COMMIT, 32'h0, "COMMIT written with 0");

    // a transfer for another slave and an idle cycle with HSEL high change nothing
    index = ahb.push(ahb.COMMAND_WRITE, ADDRESS_PICTURE_SIZE, 32'h0123_0456, 1'b0, 2'b10);
    index = ahb.push(ahb.COMMAND_WRITE, ADDRESS_CODING, 32'h0000_0011, 1'b1, 2'b00);
    ahb.wait_for(index);
    check_rw_registers("after unselected and idle transfers");

    // write then read of the same address in consecutive transfers
    for (int i = 0; i < 4; i++) begin
      automatic logic [11:0] address = i == 0 ? ADDRESS_PICTURE_SIZE : i == 1 ? ADDRESS_CODING
                                       : i == 2 ? ADDRESS_LMCS_PIVOT + 12'd64 : ADDRESS_LMCS_CHROMA_SCALE + 12'd60;
      automatic logic [31:0] data = address_pattern(address) ^ 32'(i * 32'h0101_0101);
      first = ahb.push_write(address, data);
      index = ahb.push_read(address);
      ahb.wait_for(index);
      register_model[address[11:2]] = data & register_mask(address);
      if (ahb.read_result(index) !== register_model[address[11:2]]) begin
        fail($sformatf("back-to-back: register 0x%03h reads 0x%08h after writing 0x%08h", address,
                       ahb.read_result(index), data));
      end
    end
    first = ahb.push_write(ADDRESS_CODING, 32'h0000_0102);
    index = ahb.push_read(ADDRESS_CODING);
    index = ahb.push_write(ADDRESS_CODING, 32'h0030_0201);
    index = ahb.push_read(ADDRESS_CODING);
    ahb.wait_for(index);
    if (ahb.read_result(first + 1) !== 32'h0000_0102 || ahb.read_result(index) !== 32'h0030_0201) begin
      fail($sformatf("back-to-back: CODING reads 0x%08h and 0x%08h", ahb.read_result(first + 1),
                     ahb.read_result(index)));
    end
    register_model[ADDRESS_CODING[11:2]] = 32'h0030_0201;
    clear_registers();
    check_rw_registers("cleared");

    // Empty pictures while PICTURE_SIZE toggles on every fabric cycle, the picture start moved
    // one step later each time. Each pair differs in every bit, so a torn copy cannot pass.
    sizes = '{32'h0AA8_1550, 32'h1550_0AA8, 32'h1000_0FF8, 32'h0FF8_1000};
    active = 32'h0;
    took_last = 0;
    desc_source.beats[0] = {KIND_PICTURE, 60'h0};
    desc_source.beats[1] = {KIND_END, 60'h0};
    counts[4] = 0;
    counts[5] = 0;
    recon_sink.start(0);
    bound_sink.start(0);
    cycle_limit = core_cycle + RUN_SLACK + 16 * 2000;
    for (int picture = 0; picture < 16; picture++) begin
      automatic logic [31:0] old_size = sizes[2 * (picture % 2)];
      automatic logic [31:0] new_size = sizes[2 * (picture % 2) + 1];
      automatic int polls = 0;
      register_write(ADDRESS_PICTURE_SIZE, old_size);
      register_write(ADDRESS_COMMIT, 32'h1);
      if (picture == 15) begin
        register_write(ADDRESS_COMMIT, 32'h1);
      end
      register_expect(ADDRESS_COMMIT, 32'h1, $sformatf("COMMIT before empty picture %0d", picture));
      @(negedge core_clk);
      ahb_limit = UNLIMITED;
      hold_limit = 0;
      desc_source.start(2);
      for (int i = 0; i < 40; i++) begin
        index = ahb.push_write(ADDRESS_PICTURE_SIZE, i % 2 == 0 ? new_size : old_size);
      end
      repeat (2 + 3 * picture) @(negedge core_clk);
      hold_limit = UNLIMITED;
      ahb.wait_for(index);
      register_model[ADDRESS_PICTURE_SIZE[11:2]] = old_size;
      expected_pictures++;
      forever begin
        logic [31:0] status;
        ahb.read(ADDRESS_STATUS, status);
        ahb.read(ADDRESS_ACTIVE_SIZE, value);
        if (value !== active && value !== old_size && value !== new_size) begin
          fail($sformatf("empty picture %0d: ACTIVE_SIZE reads 0x%08h, the copy was 0x%08h or 0x%08h",
                         picture, value, old_size, new_size));
        end
        if (status[31:16] == 16'(expected_pictures)) begin
          ahb.read(ADDRESS_ACTIVE_SIZE, value);
          if (value !== old_size && value !== new_size) begin
            fail($sformatf("empty picture %0d: ACTIVE_SIZE reads 0x%08h after the picture, not 0x%08h or 0x%08h",
                           picture, value, old_size, new_size));
          end
          active = value;
          if (value == old_size) begin
            took_last++;
          end
          register_expect(ADDRESS_COMMIT, 32'h0, $sformatf("COMMIT after empty picture %0d", picture));
          break;
        end
        polls++;
        if (polls == 100) begin
          fail($sformatf("empty picture %0d never completed: STATUS 0x%08h", picture, status));
          break;
        end
      end
    end
    $display("empty pictures: %0d of 16 copied the value written last", took_last);
    expected_active_size = active;
    register_expect(ADDRESS_ACTIVE_SIZE, active, "after the empty pictures");

    // The last empty picture had two commits and took one copy, so the next one waits at its
    // PICTURE, and then runs with the size written while it waited.
    desc_source.start(2);
    repeat (LATE_WAIT) @(negedge core_clk);
    ahb.read(ADDRESS_STATUS, value);
    if (desc_sent != 1 || value[31:16] != 16'(expected_pictures)) begin
      fail($sformatf("empty picture without a commit: %0d descriptors taken, STATUS 0x%08h", desc_sent, value));
    end
    register_expect(ADDRESS_ACTIVE_SIZE, active, "while a picture waits for its commit");
    register_write(ADDRESS_PICTURE_SIZE, 32'h0123_0456);
    register_write(ADDRESS_COMMIT, 32'h1);
    expected_pictures++;
    expected_active_size = register_model[ADDRESS_PICTURE_SIZE[11:2]];
    check_status();
    register_expect(ADDRESS_COMMIT, 32'h0, "COMMIT after the late commit");

    // the registers case with the toggles in front of each of its pictures and each batch
    // written as soon as COMMIT reads 0, then with each PICTURE sent before its batch
    load_case("registers");
    start_play(.toggles(1'b1), .eager(1'b1));
    wait_play_done();
    check_status();
    load_case("registers");
    start_play(.late(1'b1));
    wait_play_done();
    check_status();

    run_picture_count();

    // STATUS counts pictures in 16 bits, so empty pictures take the count past 256
    run_empty_pictures(EMPTY_TOTAL - expected_pictures);
    check_status();
  endtask

  // A STATUS read shows the core as it was at most this many fabric cycles before
  localparam int STATUS_AGE = 16;
  localparam int RECON_GAP = 300;

  // recon_ready high on two edges every RECON_GAP cycles
  task automatic recon_trickle(input int generation);
    while (recon_sink.received < recon_sink.count && generation == play_generation) begin
      repeat (RECON_GAP) @(negedge core_clk);
      recon_sink.stopped = 1'b0;
      repeat (2) @(negedge core_clk);
      recon_sink.stopped = 1'b1;
    end
  endtask

  // Two pictures of 12 beats leave two beats at a time while STATUS is read back to back. A
  // picture may be counted only once its last beat has transferred, and must be counted within
  // STATUS_AGE fabric cycles of it. STATUS[0] must read 1 while a picture that has sent beats
  // still holds some, and must clear with the count of the last picture.
  task automatic run_picture_count();
    int starts [2];
    int ends [2];
    longint first_seen [2];
    longint left_seen [2];
    longint counted_after [2];
    int base;
    int reads;
    int bad_reads;
    int settled_reads;

    load_case("picture_count");
    if (counts[7] != 2 || first_picture_beats != 12) begin
      abort("case picture_count: not two pictures with 12 beats in the first");
      return;
    end
    starts = '{0, first_picture_beats};
    ends = '{first_picture_beats, int'(counts[4])};
    first_seen = '{-1, -1};
    left_seen = '{-1, -1};
    counted_after = '{-1, -1};
    recon_sink.stopped = 1'b1;
    start_play();
    base = expected_pictures - int'(counts[7]);
    fork
      recon_trickle(play_generation);
    join_none

    reads = 0;
    bad_reads = 0;
    settled_reads = 0;
    while (settled_reads < 8) begin
      automatic longint pushed = fabric_cycle;
      automatic int left = 0;
      automatic int due = 0;
      automatic bit busy_due = 1'b0;
      automatic int done;
      automatic logic [31:0] value;
      automatic string problem = "";

      for (int p = 0; p < 2; p++) begin
        if (left_seen[p] >= 0 && pushed - left_seen[p] >= STATUS_AGE) begin
          due++;
        end
      end
      ahb.read(ADDRESS_STATUS, value);
      reads++;
      for (int p = 0; p < 2; p++) begin
        if (recon_sink.received > starts[p] && first_seen[p] < 0) begin
          first_seen[p] = fabric_cycle;
        end
        if (recon_sink.received >= ends[p]) begin
          left++;
          if (left_seen[p] < 0) begin
            left_seen[p] = fabric_cycle;
          end
        end else if (first_seen[p] >= 0 && pushed - first_seen[p] >= STATUS_AGE) begin
          busy_due = 1'b1;
        end
      end
      done = int'(value[31:16]) - base;
      for (int p = 0; p < 2; p++) begin
        if (done > p && counted_after[p] < 0) begin
          counted_after[p] = left_seen[p] >= 0 ? pushed - left_seen[p] : UNLIMITED;
        end
      end

      if (done > left) begin
        problem = $sformatf("pictures_done %0d with %0d of %0d beats out", done, recon_sink.received, ends[1]);
      end else if (done < due) begin
        problem = $sformatf("pictures_done %0d, but %0d had left %0d fabric cycles before", done, due, STATUS_AGE);
      end else if (busy_due && !value[0]) begin
        problem = $sformatf("no picture in progress with %0d of %0d beats out", recon_sink.received, ends[1]);
      end else if (done == 2 && value[0]) begin
        problem = "a picture in progress after the last one was counted";
      end
      if (problem != "") begin
        bad_reads++;
        if (bad_reads <= 4) begin
          fail($sformatf("picture count: STATUS reads 0x%08h at fabric cycle %0d: %s", value, pushed, problem));
        end
      end
      if (due == 2) begin
        settled_reads++;
      end
    end
    $display("picture count: %0d STATUS reads, %0d wrong", reads, bad_reads);
    for (int p = 0; p < 2; p++) begin
      if (counted_after[p] == UNLIMITED) begin
        $display("picture count: picture %0d read as done before its last beat", p);
      end else begin
        $display("picture count: picture %0d first read as done %0d fabric cycles after its last beat was seen", p,
                 counted_after[p]);
      end
    end
    if (bad_reads > 4) begin
      fail($sformatf("picture count: %0d more wrong STATUS reads", bad_reads - 4));
    end
    wait_play_done();
    recon_sink.stopped = 1'b0;
    check_status();
  endtask

  // Empty pictures back to back, each committed once COMMIT reads 0 again. The size is not
  // written in between, so every picture copies the same one.
  localparam int EMPTY_TOTAL = 264;

  task automatic run_empty_pictures(input int pictures);
    logic [31:0] value;
    int polls;
    register_write(ADDRESS_PICTURE_SIZE, 32'h0048_00A0);
    for (int i = 0; i < pictures; i++) begin
      desc_source.beats[2 * i] = {KIND_PICTURE, 60'h0};
      desc_source.beats[2 * i + 1] = {KIND_END, 60'h0};
    end
    counts[4] = 0;
    counts[5] = 0;
    recon_sink.start(0);
    bound_sink.start(0);
    cycle_limit = core_cycle + RUN_SLACK + 200 * longint'(pictures);
    @(negedge core_clk);
    ahb_limit = UNLIMITED;
    hold_limit = UNLIMITED;
    desc_source.start(2 * pictures);
    for (int picture = 0; picture < pictures; picture++) begin
      register_write(ADDRESS_COMMIT, 32'h1);
      polls = 0;
      forever begin
        ahb.read(ADDRESS_COMMIT, value);
        if (value === 32'h0) begin
          break;
        end
        polls++;
        if (polls == 100) begin
          abort($sformatf("empty picture %0d of %0d never took its commit", picture, pictures));
          return;
        end
      end
    end
    while (desc_sent < 2 * pictures) begin
      @(negedge core_clk);
    end
    expected_pictures += pictures;
    expected_active_size = register_model[ADDRESS_PICTURE_SIZE[11:2]];
  endtask

  // Core reset in mid-traffic with every valid high, replay of the case, then a fabric reset
  // in the middle of a picture. Both come once the second picture's batch has been committed,
  // and the second picture is held back so that the commit is still pending. The core reset
  // comes while both output streams are stalled with a beat waiting, so that it meets
  // recon_valid and bound_valid high.
  task automatic run_reset();
    logic [31:0] wanted [1024];
    int index;
    int first_later_write;
    logic [11:0] probe_address;
    logic [31:0] probe_data;

    load_case("small");
    if (first_picture_beats < 2 || second_picture_index == UNLIMITED) begin
      abort("case small: fewer than two pictures or fewer than two recon beats in the first");
      return;
    end
    if (counts[5] == 0) begin
      abort("case small: no boundary beats");
      return;
    end
    hold_limit = second_picture_index;
    bound_sink.stopped = 1'b1;
    start_play();

    // The first boundary beat stays on its port, so the first picture stops at its MIP TU.
    // Recon is stopped from then on and keeps the beats of the TUs in front of it.
    while (bound_valid !== 1'b1 || ahb_limit != UNLIMITED) begin
      @(negedge core_clk);
    end
    recon_sink.stopped = 1'b1;
    while (recon_valid !== 1'b1) begin
      @(negedge core_clk);
    end
    register_expect(ADDRESS_COMMIT, 32'h1, "before core reset, the second picture committed");

    // registers as the case wants them at its first descriptor
    foreach (wanted[i]) begin
      wanted[i] = 32'h0;
    end
    first_later_write = 0;
    while (first_later_write < int'(counts[0]) && ahb_list[first_later_write][63:48] == 16'h0) begin
      automatic logic [11:0] address = ahb_list[first_later_write][43:32];
      wanted[address[11:2]] = ahb_list[first_later_write][31:0] & register_mask(address);
      first_later_write++;
    end

    // every valid high, then core reset off the clock edge
    play_generation++;
    ahb_limit = 0;
    desc_source.hold_first = 1'b1;
    resid_source.hold_first = 1'b1;
    xpred_source.hold_first = 1'b1;
    recon_sink.force_ready = 1'b1;
    bound_sink.force_ready = 1'b1;
    @(posedge core_clk);
    #(period_ns * 0.35ns);
    if (recon_valid !== 1'b1 || bound_valid !== 1'b1) begin
      fail($sformatf("output streams not both valid before core reset: %s", core_streams_text()));
    end
    recon_sink.stopped = 1'b0;
    bound_sink.stopped = 1'b0;
    core_window = 1'b1;
    core_window_level = 1'b1;
    core_rst_n = 1'b0;
    recon_sink.start(counts[4]);
    bound_sink.start(counts[5]);
    #1ps;
    if (!core_streams_quiet()) begin
      fail($sformatf("stream still active just after core reset: %s", core_streams_text()));
    end

    // The fabric side keeps its registers and COMMIT, so set them for the replay during the
    // reset. The commit of the second picture is still pending, and ours changes nothing.
    register_expect(ADDRESS_COMMIT, 32'h1, "during core reset");
    restore_registers(wanted);
    register_write(ADDRESS_COMMIT, 32'h1);
    hold_limit = UNLIMITED;
    repeat (40) @(negedge core_clk);
    expected_pictures = counts[7];
    expected_tus = case_tus;
    expected_active_size = case_active_size;
    cycle_limit = core_cycle + RUN_SLACK + 20 * longint'(counts[4] + counts[5])
                  + 4 * longint'(counts[1] + counts[2] + counts[3]);
    #(period_ns * 0.2ns) core_rst_n = 1'b1;

    // the players take over from the held beats on the second edge after the release
    @(negedge core_clk);
    ahb_limit = first_later_write < int'(counts[0]) ? int'(ahb_list[first_later_write][63:48]) : UNLIMITED;
    desc_source.hold_first = 1'b0;
    resid_source.hold_first = 1'b0;
    xpred_source.hold_first = 1'b0;
    core_window_level = 1'b0;
    @(negedge core_clk);
    core_window = 1'b0;
    recon_sink.force_ready = 1'b0;
    bound_sink.force_ready = 1'b0;
    if (desc_valid !== 1'b1 || desc_data !== desc_source.beats[0]) begin
      fail("the first descriptor was not offered in the first cycle after the core reset");
    end
    fork
      ahb_case_player(play_generation, first_later_write, 1'b0);
    join_none
    play_active = 1'b1;
    wait_play_done();
    check_status();

    // fabric reset in the middle of the first picture, the next picture held back meanwhile
    hold_limit = second_picture_index;
    start_play();
    while (recon_sink.received < first_picture_beats / 2 || ahb_limit != UNLIMITED) begin
      @(negedge core_clk);
    end
    register_expect(ADDRESS_COMMIT, 32'h1, "before fabric reset, the second picture committed");
    for (int i = 0; i < 1024; i++) begin
      wanted[i] = register_model[i];
    end
    index = ahb.push_reset(1'b0);
    index = ahb.push_wait(12);
    ahb.wait_for(index);
    for (int i = 0; i < 1024; i++) begin
      register_model[i] = 32'h0;
    end

    // COMMIT written on the first edge after a release is taken, and another fabric reset clears it
    index = ahb.push_reset(1'b1);
    index = ahb.push_write(ADDRESS_COMMIT, 32'h1);
    ahb.wait_for(index);
    register_expect(ADDRESS_COMMIT, 32'h1, "COMMIT written in the first cycle after fabric reset");
    index = ahb.push_reset(1'b0);
    index = ahb.push_wait(12);
    ahb.wait_for(index);

    // a write on the first edge after the release is taken, the rest read their reset values
    probe_address = ADDRESS_LMCS_CHROMA_SCALE + 12'd28;
    probe_data = 32'h0000_5A3C;
    index = ahb.push_reset(1'b1);
    index = ahb.push_write(probe_address, probe_data);
    ahb.wait_for(index);
    register_model[probe_address[11:2]] = probe_data;
    register_expect(probe_address, probe_data, "write in the first cycle after fabric reset");
    register_expect(ADDRESS_ID, ID_VALUE, "after fabric reset");
    register_expect(ADDRESS_COMMIT, 32'h0, "after fabric reset");
    check_rw_registers("after fabric reset");

    // the first picture goes on, the second waits at its PICTURE until written and committed again
    @(negedge core_clk);
    hold_limit = UNLIMITED;
    check_picture_waits(play_generation, second_picture_index);
    restore_registers(wanted);
    register_write(ADDRESS_COMMIT, 32'h1);
    wait_play_done();
    check_status();
  endtask

  // Core resets at idle. Each PICTURE of reset_corner is held back until every beat before it has
  // left, and the core is then reset for 1 to 20 cycles, so that every picture reads stores that
  // were written before a reset.
  task automatic run_idle_resets();
    int pictures [$];
    int last_tus;
    load_case("reset_corner");
    last_tus = 0;
    for (int i = 0; i < int'(counts[1]); i++) begin
      if (kind_of(desc_source.beats[i]) == KIND_PICTURE) begin
        pictures.push_back(i);
        last_tus = 0;
      end else if (kind_of(desc_source.beats[i]) == KIND_TU) begin
        last_tus += tu_parts(desc_source.beats[i]);
      end
    end
    hold_limit = 0;
    start_play();
    foreach (pictures[p]) begin
      automatic int length = 1 + (7 * p) % 20;
      wait_descriptors(play_generation, pictures[p]);
      while (recon_sink.received < beats_before(pictures[p])) begin
        @(negedge core_clk);
      end
      repeat (8) @(negedge core_clk);
      #(period_ns * 0.3ns);
      core_window = 1'b1;
      core_window_level = 1'b1;
      core_rst_n = 1'b0;
      repeat (length) @(negedge core_clk);
      #(period_ns * 0.2ns) core_rst_n = 1'b1;
      hold_limit = p + 1 < pictures.size() ? pictures[p + 1] : UNLIMITED;
      @(negedge core_clk);
      core_window_level = 1'b0;
      @(negedge core_clk);
      core_window = 1'b0;
    end
    wait_play_done();
    expected_pictures = 1;
    expected_tus = last_tus;
    check_status();
  endtask

  // Core reset after a play that stopped moving. The players are emptied first, so that no beat of
  // the play is offered once the block raises its readies again.
  task automatic reset_after_hang();
    play_generation++;
    ahb_limit = 0;
    desc_source.start(0);
    resid_source.start(0);
    xpred_source.start(0);
    recon_sink.start(0);
    bound_sink.start(0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    hung = 1'b0;
    expected_pictures = 0;
    expected_tus = 0;
    expected_active_size = 32'h0;
  endtask

  // Restarted builds: flight_restart with every input offered as early as the files allow, then
  // with each block-copy TU's predictions held until the recon beats before it have left, then
  // corner_restart with every input early. A play that stops moving fails, and the core is reset
  // for the next one.
  task automatic run_flight_restart();
    hang_recovery = 1'b1;
    for (int order = 0; order < 3; order++) begin
      copy_after_recon = order == 1;
      load_case(order < 2 ? "flight_restart" : "corner_restart");
      start_play();
      wait_play_done();
      if (hung) begin
        reset_after_hang();
      end else begin
        check_status();
      end
    end
    copy_after_recon = 1'b0;
    hang_recovery = 1'b0;
  endtask

  task automatic run_backpressure();
    load_case("small");
    start_play(1'b1);
    wait_play_done();
    check_status();
    load_case("cclm_lmcs");
    start_play(1'b1);
    wait_play_done();
    check_status();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      $display("cases from %s", case_dir);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("run %s, core_clk %0.3f ns, seed %0d", test_name, period_ns, seed);

    bring_up();
    case (test_name)
      "workload": run_throughput("workload", "samples_per_cycle", RATE_GOAL);
      "dependent": run_dependent();
      "all4x4_dual": begin
        run_throughput("all4x4_dual", "all4x4_samples_per_cycle");
        run_flight_restart();
      end
      "mip": run_mip();
      "all4x4_single": play_case(test_name);
      "linebuf_edge": begin
        play_case("linebuf_edge");
        play_case("above_right");
      end
      "angular": begin
        play_case("angular");
        play_case("isp_lines");
      end
      "ctu_corner": begin
        play_case("ctu_corner");
        play_case("corner_quads");
      end
      "cclm_lmcs": begin
        play_case("cclm_lmcs");
        play_case("lmcs_single");
        play_case("cclm_wide");
      end
      "registers": run_registers();
      "reset": begin
        run_reset();
        run_idle_resets();
      end
      "backpressure": run_backpressure();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
