// Clock crossing between the register file (fabric_clk) and the core (core_clk).
// At a picture start the core asks for the configuration with a four-phase
// handshake: the fabric side waits until the driver has committed the
// registers, loads a shadow of them and clears the commit, holds the shadow
// until the request falls, and the core copies the shadow when it sees the
// acknowledge. Status goes the other way through a second four-phase handshake
// that repeats without end and carries a core-side hold register.
//
// Crossings, for the sign-off configuration:
//   from                        to                          scheme
//   u_cdc.config_request_core   u_config_request_sync       synchroniser (fabric_clk)
//   u_cdc.config_acknowledge    u_config_acknowledge_sync   synchroniser (core_clk)
//   u_cdc.config_shadow         config_copy, active_width,  qualified: gates u_tables_gate and
//                               active_height, the *_copy   u_size_gate open on config_acknowledge_core
//                               fields below
//   u_cdc.status_request        u_status_request_sync       synchroniser (fabric_clk)
//   u_cdc.status_acknowledge    u_status_acknowledge_sync   synchroniser (core_clk)
//   u_cdc.status_hold           status_fabric               qualified: gate u_status_gate opens on
//                                                           status_request_fabric
//   core_rst_n                  u_core_reset                reset (asynchronous clear, two stages)
//   fabric_rst_n                u_fabric_reset              reset assertion (two stages, cleared while
//                                                           fabric_rst_n is high); release from the port
// fabric_rst_n is released synchronously to fabric_clk and reaches the fabric
// side only. scan_en and test_mode are static in function.
module ipred_cdc
  import ipred_pkg::*;
(
  input  logic       test_enable,

  // core side
  input  logic       core_clk,
  input  logic       core_rst,
  output config_t    config_core,
  output logic [1:0] builder_ctu_copy,
  output logic [1:0] cclm_ctu_copy,
  output logic       cclm_collocated_copy,
  input  logic       config_request,
  output logic       config_done,
  input  logic       tu_done,
  input  logic       picture_done,
  input  logic       picture_sent,
  input  logic       picture_leaving,

  // fabric side
  input  logic       fabric_clk,
  input  logic       fabric_rst,
  input  config_t    config_fabric,
  input  logic       commit,
  output logic       commit_taken,
  output status_t    status_fabric
);

  // configuration handshake
  logic        config_request_core;
  logic        config_request_fabric;
  logic        config_acknowledge;
  logic        config_acknowledge_core;
  logic        config_load;
  logic        picture_open;
  logic        shadow_clk;
  config_t     config_shadow;
  logic        size_clk;
  logic        tables_clk;
  logic [12:0] active_width;
  logic [12:0] active_height;
  config_t     config_copy;
  logic [1:0]  core_ctu_copy;
  logic        core_collocated_copy;

  // status handshake
  logic        status_request;
  logic        status_request_fabric;
  logic        status_acknowledge;
  logic        status_acknowledge_core;
  logic        hold_clk;
  status_t     status_hold;
  logic        status_clk;
  logic        tu_count;
  logic [15:0] pictures_done;
  logic [31:0] tus_done;

  // configuration: core side
  sync_2ff u_config_acknowledge_sync (
    .clk (core_clk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_core)
  );

  assign config_load = config_request_core && config_acknowledge_core;

  // A picture's configuration replaces the last one only after the last
  // picture has left reconstruction, whose forward mapping and chroma scaling
  // still read it. Its last beats may still wait at the output port then, so
  // the status's picture in progress also covers the picture being counted.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      config_request_core <= 1'b0;
      config_done <= 1'b0;
      picture_open <= 1'b0;
    end else begin
      config_done <= config_load;
      if (config_load) begin
        config_request_core <= 1'b0;
      end else if (config_request && !config_done && !config_acknowledge_core && !picture_open) begin
        config_request_core <= 1'b1;
      end
      if (config_load) begin
        picture_open <= 1'b1;
      end else if (picture_done) begin
        picture_open <= 1'b0;
      end
    end
  end

  // the active size is reset because the status shows it from reset on
  clock_gate u_size_gate (
    .clk         (core_clk),
    .enable      (config_load || core_rst),
    .test_enable (test_enable),
    .gated_clk   (size_clk)
  );

  clock_gate u_tables_gate (
    .clk         (core_clk),
    .enable      (config_load),
    .test_enable (test_enable),
    .gated_clk   (tables_clk)
  );

  always_ff @(posedge size_clk) begin
    active_width <= core_rst ? '0 : config_shadow.width;
    active_height <= core_rst ? '0 : config_shadow.height;
  end

  // the size fields of this copy have no load: the reset copy above stands in
  always_ff @(posedge tables_clk) begin
    config_copy <= config_shadow;
  end

  always_comb begin
    config_core = config_copy;
    config_core.width = active_width;
    config_core.height = active_height;
    config_core.ctu_log2_minus5 = core_ctu_copy;
    config_core.chroma_collocated = core_collocated_copy;
  end

  // The CTU size and the chroma siting reach hundreds of registers in the
  // builder and the CCLM unit, so each gets copies of its own, kept apart in
  // synthesis. The rest of the core takes a third one, because synthesis would
  // fold the table copy's bits into a kept copy.
  (* keep *)
  always_ff @(posedge tables_clk) begin
    core_ctu_copy <= config_shadow.ctu_log2_minus5;
    core_collocated_copy <= config_shadow.chroma_collocated;
  end

  (* keep *)
  always_ff @(posedge tables_clk) begin
    builder_ctu_copy <= config_shadow.ctu_log2_minus5;
  end

  (* keep *)
  always_ff @(posedge tables_clk) begin
    cclm_ctu_copy <= config_shadow.ctu_log2_minus5;
    cclm_collocated_copy <= config_shadow.chroma_collocated;
  end

  // configuration: fabric side
  sync_2ff u_config_request_sync (
    .clk (fabric_clk),
    .d   (config_request_core),
    .q   (config_request_fabric)
  );

  // The request is answered only while a commit is pending. The answer is
  // decoded from registers and the synchronized fabric reset only, so that the
  // acknowledge and the shadow's gate, which both sample it, always agree.
  assign commit_taken = !fabric_rst && config_request_fabric && !config_acknowledge && commit;

  // The acknowledge has no reset. It rises only with the shadow load and falls
  // with the request, so a fabric reset in an open handshake neither cuts the
  // copy short nor lets a later commit answer the same request again.
  always_ff @(posedge fabric_clk) begin
    config_acknowledge <= config_request_fabric && (config_acknowledge || commit_taken);
  end

  clock_gate u_shadow_gate (
    .clk         (fabric_clk),
    .enable      (commit_taken),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    config_shadow <= config_fabric;
  end

  // Status counters. The TU pulse comes from the output handshake across the
  // block, so it is registered first. Its count still moves no later than the
  // picture count, which follows the picture's last TU by a cycle at least.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tu_count <= 1'b0;
      pictures_done <= '0;
    end else begin
      tu_count <= tu_done;
      pictures_done <= pictures_done + 16'(picture_sent);
    end
  end

  // The TU count is kept in four bytes. A byte counts up when the pulse comes and every byte
  // below it is all ones, which registered flags tell, so no carry runs through more than one
  // byte. A flag is set for the value its byte takes on the same edge.
  logic [3:0][7:0] tu_bytes;
  logic [2:0]      tu_bytes_full;
  logic [3:0]      tu_carry;

  always_comb begin
    tu_carry[0] = tu_count;
    for (int index = 1; index < 4; index++)
      tu_carry[index] = tu_carry[index - 1] && tu_bytes_full[index - 1];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tu_bytes <= '0;
      tu_bytes_full <= '0;
    end else begin
      for (int index = 0; index < 4; index++)
        tu_bytes[index] <= tu_bytes[index] + 8'(tu_carry[index]);
      for (int index = 0; index < 3; index++)
        tu_bytes_full[index] <= tu_carry[index] ? tu_bytes[index] == 8'hfe : tu_bytes[index] == 8'hff;
    end
  end

  assign tus_done = tu_bytes;

  // status: core side
  sync_2ff u_status_acknowledge_sync (
    .clk (core_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_core)
  );

  // The request has no reset and simply follows the inverted acknowledge, so a
  // core reset never cuts a round short while the fabric side samples the hold.
  always_ff @(posedge core_clk) begin
    status_request <= !status_acknowledge_core;
  end

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (!status_request && !status_acknowledge_core),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold.busy <= picture_open || picture_leaving;
    status_hold.pictures_done <= pictures_done;
    status_hold.tus_done <= tus_done;
    status_hold.active_width <= config_core.width;
    status_hold.active_height <= config_core.height;
  end

  // status: fabric side
  sync_2ff u_status_request_sync (
    .clk (fabric_clk),
    .d   (status_request),
    .q   (status_request_fabric)
  );

  // The acknowledge resets high, so after a fabric reset the hold is taken only
  // on a fresh rising request and never while the core reloads it.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      status_acknowledge <= 1'b1;
    end else begin
      status_acknowledge <= status_request_fabric;
    end
  end

  clock_gate u_status_gate (
    .clk         (fabric_clk),
    .enable      (fabric_rst || (status_request_fabric && !status_acknowledge)),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_fabric <= fabric_rst ? '0 : status_hold;
  end

endmodule
