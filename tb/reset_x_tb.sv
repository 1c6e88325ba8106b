// Four-state checks of ipred: control outputs known once the resets have acted, and the configuration copy across a fabric reset
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         core_clock_on = 1'b1;
  logic         fabric_hold = 1'b0;
  logic         fabric_parked = 1'b0;
  integer       fabric_edge = 0;
  integer       drop_edge = -1;
  integer       drop_order = 0;
  integer       part = 1;
  integer       errors = 0;
  integer       checks = 0;

  logic         desc_ready;
  logic         resid_ready;
  logic         xpred_ready;
  logic         recon_valid;
  logic [95:0]  recon_data;
  logic         bound_valid;
  logic [79:0]  bound_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [8:0]   scan_out;

  // stream and bus inputs, idle unless a part drives them
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = 64'h0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'h0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'h0;

  ipred dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .resid_valid   (1'b0),
    .resid_ready   (resid_ready),
    .resid_data    (256'h0),
    .xpred_valid   (1'b0),
    .xpred_ready   (xpred_ready),
    .xpred_data    (80'h0),
    .recon_valid   (recon_valid),
    .recon_ready   (1'b1),
    .recon_data    (recon_data),
    .bound_valid   (bound_valid),
    .bound_ready   (1'b1),
    .bound_data    (bound_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'h0),
    .scan_out      (scan_out)
  );

  // clocks
  always begin
    #0.472;
    if (core_clock_on) core_clk = 1'b1;
    #0.471;
    core_clk = 1'b0;
  end

  // The fabric clock can be parked low and restarted on a set phase. It takes fabric_rst_n low on
  // edge drop_edge of the restarted clock, in the edge's time step and a delta ahead of the edge
  // (order 0) or behind it (order 1).
  initial begin
    #0.37;
    forever begin
      if (fabric_hold) begin
        fabric_parked = 1'b1;
        fabric_edge = 0;
        wait (!fabric_hold);
        fabric_parked = 1'b0;
      end
      if (fabric_edge == drop_edge && drop_order == 0) begin
        fabric_rst_n = 1'b0;
        #0;
      end
      fabric_clk = 1'b1;
      if (fabric_edge == drop_edge && drop_order == 1) begin
        #0;
        fabric_rst_n = 1'b0;
      end
      fabric_edge = fabric_edge + 1;
      #1.25 fabric_clk = 1'b0;
      #1.25;
    end
  end

  // checks
  task check_core(input [8*48-1:0] when, input in_reset);
    begin
      checks = checks + 1;
      if (^{desc_ready, resid_ready, xpred_ready, recon_valid, bound_valid} === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0s at %0t: core controls desc_ready %b resid_ready %b xpred_ready %b recon_valid %b bound_valid %b",
                 when, $realtime, desc_ready, resid_ready, xpred_ready, recon_valid, bound_valid);
      end else if (in_reset && {desc_ready, resid_ready, xpred_ready, recon_valid, bound_valid} !== 5'b0) begin
        errors = errors + 1;
        $display("ERROR %0s at %0t: core controls not low in reset: %b", when, $realtime,
                 {desc_ready, resid_ready, xpred_ready, recon_valid, bound_valid});
      end
    end
  endtask

  task check_fabric(input [8*48-1:0] when);
    begin
      checks = checks + 1;
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        errors = errors + 1;
        $display("ERROR %0s at %0t: ahb_hreadyout %b ahb_hresp %b", when, $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  endtask

  // core reset, with core_clk stopped while it is first asserted if asked
  task core_reset(input clock_stopped);
    begin
      @(negedge core_clk);
      if (clock_stopped) begin
        core_clock_on = 1'b0;
      end
      #0.2 core_rst_n = 1'b0;
      #0.1 check_core("core reset asserted", 1'b1);
      if (clock_stopped) begin
        #20 check_core("core reset, core_clk stopped", 1'b1);
        core_clock_on = 1'b1;
      end
      repeat (4) @(posedge core_clk);
      #0.1 check_core("core reset, core_clk running", 1'b1);
      @(negedge core_clk);
      #0.2 core_rst_n = 1'b1;
    end
  endtask

  // fabric reset, taken and released on fabric_clk
  task fabric_reset;
    begin
      @(posedge fabric_clk);
      fabric_rst_n <= 1'b0;
      repeat (4) @(posedge fabric_clk);
      #0.1 check_fabric("fabric reset");
      fabric_rst_n <= 1'b1;
    end
  endtask

  // descriptor player
  logic [63:0]  desc_list [0:15];
  integer       desc_total = 0;
  integer       desc_taken = 0;

  always @(posedge core_clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1) desc_taken <= desc_taken + 1;
  end

  always @(negedge core_clk) begin
    desc_valid <= desc_taken < desc_total;
    desc_data <= desc_list[desc_taken % 16];
  end

  task send_picture;
    begin
      desc_list[desc_total % 16] = {4'd1, 60'd0};
      desc_list[(desc_total + 1) % 16] = {4'd4, 60'd0};
      desc_total = desc_total + 2;
    end
  endtask

  // one AHB transfer at a time, driven just after the edges
  localparam [11:0] ADDRESS_COMMIT = 12'h004;
  localparam [11:0] ADDRESS_PICTURE_SIZE = 12'h008;
  localparam [11:0] ADDRESS_STATUS = 12'h010;
  localparam [11:0] ADDRESS_ACTIVE_SIZE = 12'h018;

  task ahb_transfer(input write, input [11:0] address, input [31:0] data, output [31:0] result);
    begin
      @(posedge fabric_clk);
      #0.1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      @(posedge fabric_clk);
      #0.1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      @(negedge fabric_clk);
      result = ahb_hrdata;
    end
  endtask

  task ahb_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    begin
      ahb_transfer(1'b1, address, data, unused);
    end
  endtask

  task ahb_read(input [11:0] address, output [31:0] data);
    begin
      ahb_transfer(1'b0, address, 32'h0, data);
    end
  endtask

  task expect_register(input [8*48-1:0] when, input [11:0] address, input [31:0] expected);
    reg [31:0] value;
    begin
      checks = checks + 1;
      ahb_read(address, value);
      if (value !== expected) begin
        errors = errors + 1;
        $display("ERROR %0s at %0t: register 0x%03h reads 0x%08h, expected 0x%08h", when, $realtime, address,
                 value, expected);
      end
    end
  endtask

  // configuration copy around a fabric reset on the answering edge
  integer       pictures = 0;
  logic [31:0]  active = 32'h0;
  string        outcomes = "";

  // STATUS once no picture is in progress and the status copy shows at least low pictures
  task settle(input integer low, output integer done);
    reg [31:0] value;
    integer polls;
    begin
      polls = 0;
      value = 32'h1;
      while (polls < 60 && !(value[0] === 1'b0 && value[31:16] >= low)) begin
        ahb_read(ADDRESS_STATUS, value);
        polls = polls + 1;
      end
      done = value[31:16];
      checks = checks + 1;
      if (polls == 60) begin
        errors = errors + 1;
        done = -1;
        $display("ERROR at %0t: STATUS reads 0x%08h, expected %0d or more pictures and none in progress",
                 $realtime, value, low);
      end
    end
  endtask

  // commit a size for a new picture, or for the one waiting at its PICTURE
  task commit_picture(input [31:0] size, input new_picture);
    integer done;
    begin
      ahb_write(ADDRESS_PICTURE_SIZE, size);
      ahb_write(ADDRESS_COMMIT, 32'h1);
      if (new_picture) send_picture;
      settle(pictures + 1, done);
      pictures = pictures + 1;
      active = size;
      expect_register("committed picture", ADDRESS_ACTIVE_SIZE, size);
    end
  endtask

  // A picture start with the fabric clock restarted on a set phase, so that the request is
  // answered on the same edge every time. Without a drop edge the task returns that edge, seen
  // as COMMIT clearing in back-to-back reads.
  task start_picture(input integer drop, input [31:0] size, output integer answer);
    begin
      ahb_write(ADDRESS_PICTURE_SIZE, size);
      ahb_write(ADDRESS_COMMIT, 32'h1);
      expect_register("commit before the picture", ADDRESS_COMMIT, 32'h1);
      drop_edge = drop;
      fabric_hold = 1'b1;
      wait (fabric_parked === 1'b1);
      @(posedge core_clk);
      #0.3;
      send_picture;
      answer = -1;
      if (drop < 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ADDRESS_COMMIT;
        fabric_hold = 1'b0;
        while (answer < 0 && fabric_edge < 40) begin
          @(negedge fabric_clk);
          if (ahb_hrdata === 32'h0) answer = fabric_edge - 1;
        end
        @(posedge fabric_clk);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end else begin
        fabric_hold = 1'b0;
        wait (fabric_edge > drop);
        #0.1 check_fabric("fabric reset on the answering edge");
        repeat (4) @(posedge fabric_clk);
        fabric_rst_n <= 1'b1;
        repeat (100) @(posedge core_clk);
      end
      drop_edge = -1;
    end
  endtask

  // The fabric reset falls on edge drop. Either the picture started with the size committed for
  // it (started 1), or it waits at its PICTURE for a new commit and then starts with that
  // (started 0).
  task reset_on_edge(input integer drop, input [31:0] size, input [31:0] later_size, output integer started);
    integer unused;
    integer done;
    begin
      start_picture(drop, size, unused);
      settle(pictures, done);
      checks = checks + 1;
      started = -1;
      if (done == pictures + 1 && desc_taken == desc_total) begin
        started = 1;
        pictures = pictures + 1;
        active = size;
        expect_register("picture started across the reset", ADDRESS_ACTIVE_SIZE, size);
      end else if (done == pictures && desc_taken == desc_total - 1) begin
        started = 0;
        expect_register("picture waiting after the reset", ADDRESS_ACTIVE_SIZE, active);
        commit_picture(later_size, 1'b0);
      end else begin
        errors = errors + 1;
        $display("ERROR at %0t: %0d pictures done and %0d of %0d descriptors taken after the reset on edge %0d",
                 $realtime, done, desc_taken, desc_total, drop);
      end
    end
  endtask

  task watch(input [8*48-1:0] when, input core, input fabric);
    begin
      repeat (40) begin
        @(posedge core_clk);
        #0.1;
        if (core) check_core(when, 1'b0);
        if (fabric) check_fabric(when);
      end
    end
  endtask

  integer answer;
  integer done;
  integer drop;
  integer started;
  integer earlier;

  initial begin
    if (!$value$plusargs("part=%d", part)) part = 1;

    case (part)
      1: begin
        // both resets, clocks running
        fork
          core_reset(1'b0);
          fabric_reset();
        join
        watch("after both resets", 1'b1, 1'b1);
      end
      2: begin
        // both resets, core_clk stopped as the core reset asserts
        fork
          core_reset(1'b1);
          fabric_reset();
        join
        watch("after both resets", 1'b1, 1'b1);
      end
      3: begin
        // fabric reset alone, then core reset alone
        fabric_reset();
        watch("after fabric reset", 1'b0, 1'b1);
        core_reset(1'b0);
        watch("after core reset", 1'b1, 1'b1);
      end
      5, 6: begin
        // Fabric reset falling on the edge that answers a configuration request, ahead of the
        // edge (part 5) or behind it (part 6) in the same time step, and on the edges from four
        // before it to one after it. A reset four edges ahead must clear the commit in time, and
        // one on the edge after must let the answered picture start.
        drop_order = part - 5;
        fork
          core_reset(1'b0);
          fabric_reset();
        join
        commit_picture(32'h0010_0010, 1'b1);
        start_picture(-1, 32'h0020_0040, answer);
        settle(pictures + 1, done);
        pictures = pictures + 1;
        active = 32'h0020_0040;
        expect_register("picture answered without a reset", ADDRESS_ACTIVE_SIZE, active);
        if (answer < 1) begin
          errors = errors + 1;
          $display("ERROR: no answering edge seen (%0d)", answer);
        end else begin
          outcomes = $sformatf("; request answered on edge %0d; picture after a reset on edge", answer);
          earlier = 0;
          for (drop = answer - 4; drop <= answer + 1; drop = drop + 1) begin
            reset_on_edge(drop, 32'h0028_0048 + 32'h0008_0008 * (drop - answer + 4),
                          32'h0060_0080 + 32'h0008_0008 * (drop - answer + 4), started);
            outcomes = {outcomes, $sformatf("%0s %0d %0s", drop == answer - 4 ? "" : ",", drop,
                                            started == 1 ? "starts" : started == 0 ? "waits" : "fails")};
            checks = checks + 1;
            if (drop == answer - 4 && started == 1) begin
              errors = errors + 1;
              $display("ERROR: a picture started although the reset fell four edges before the answer");
            end
            if (drop == answer + 1 && started == 0) begin
              errors = errors + 1;
              $display("ERROR: an answered picture did not start after the reset");
            end
            if (earlier == 1 && started == 0) begin
              errors = errors + 1;
              $display("ERROR: a picture waits after a reset on edge %0d but started after one on an earlier edge",
                       drop);
            end
            earlier = started;
          end
        end
      end
      default: begin
        // core reset alone with core_clk stopped, then fabric reset alone
        core_reset(1'b1);
        fabric_reset();
        watch("after core and fabric reset", 1'b1, 1'b1);
      end
    endcase

    $display("part %0d: %0d checks, %0d errors%0s", part, checks, errors, outcomes);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
