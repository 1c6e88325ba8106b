module ipred #(
  parameter int LANES = 8
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // CU and TU descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // residuals
  input  logic         resid_valid,
  output logic         resid_ready,
  input  logic [255:0] resid_data,

  // external predictions
  input  logic         xpred_valid,
  output logic         xpred_ready,
  input  logic [79:0]  xpred_data,

  // reconstruction towards the deblocking filter
  output logic         recon_valid,
  input  logic         recon_ready,
  output logic [95:0]  recon_data,

  // unfiltered boundary towards the MIP unit
  output logic         bound_valid,
  input  logic         bound_ready,
  output logic [79:0]  bound_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  import ipred_pkg::*;

  // Reset, one synchronizer with a second stage for every unit and every gated port, so that
  // each reset tree starts by its own loads and no port gate waits for the end of the core's tree.
  logic core_reset;
  logic builder_reset;
  logic angular_reset;
  logic cclm_reset;
  logic input_reset;
  logic recon_reset;
  logic desc_port_reset;
  logic resid_port_reset;
  logic xpred_port_reset;
  logic recon_port_reset;
  logic bound_port_reset;

  reset_sync #(
    .OUTPUTS (11)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .core_reset ({bound_port_reset, recon_port_reset, xpred_port_reset, resid_port_reset, desc_port_reset,
                  recon_reset, input_reset, cclm_reset, angular_reset, builder_reset, core_reset})
  );

  // Fabric reset. It asserts on the second fabric_clk edge after fabric_rst_n falls, so that the
  // configuration answer, its acknowledge and the shadow's gate never see it on different sides
  // of one edge, and it releases with the port, which the system releases on fabric_clk, so that
  // the access on the first edge after the release is taken. It acts only if held low for four
  // edges. reset_sync serves with its reset inverted: its flops are cleared while fabric_rst_n is
  // high, and in test mode its output follows the pin.
  logic fabric_reset_request;
  logic fabric_running;
  logic fabric_reset;

  assign fabric_reset_request = !fabric_rst_n;

  reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_reset_request),
    .test_mode  (test_mode),
    .core_reset (fabric_running)
  );

  assign fabric_reset = !fabric_running;

  // configuration and status
  config_t    config_fabric;
  config_t    config_core;
  config_t    config_builder;
  logic [1:0] builder_ctu_copy;
  logic [1:0] cclm_ctu_copy;
  logic       cclm_collocated_copy;
  logic       commit;
  logic       commit_taken;
  status_t    status_fabric;
  logic       config_request;
  logic       config_done;
  logic       tu_done;
  logic       picture_done;
  logic       picture_sent;
  logic       picture_leaving;

  ipred_regs u_regs (
    .clk         (fabric_clk),
    .rst         (fabric_reset),
    .test_enable (scan_en),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr[11:2]),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .registers   (config_fabric),
    .commit      (commit),
    .commit_taken (commit_taken),
    .status      (status_fabric)
  );

  ipred_cdc u_cdc (
    .test_enable          (scan_en),
    .core_clk             (core_clk),
    .core_rst             (core_reset),
    .config_core          (config_core),
    .builder_ctu_copy     (builder_ctu_copy),
    .cclm_ctu_copy        (cclm_ctu_copy),
    .cclm_collocated_copy (cclm_collocated_copy),
    .config_request       (config_request),
    .config_done          (config_done),
    .tu_done              (tu_done),
    .picture_done         (picture_done),
    .picture_sent         (picture_sent),
    .picture_leaving      (picture_leaving),
    .fabric_clk           (fabric_clk),
    .fabric_rst           (fabric_reset),
    .config_fabric        (config_fabric),
    .commit               (commit),
    .commit_taken         (commit_taken),
    .status_fabric        (status_fabric)
  );

  // the builder's configuration, with its own copy of the CTU size
  always_comb begin
    config_builder = config_core;
    config_builder.ctu_log2_minus5 = builder_ctu_copy;
  end

  // input streams, ready low from the moment the core reset asserts
  logic         desc_in_ready;
  logic         desc_core_valid;
  logic         desc_core_ready;
  logic [63:0]  desc_core_data;
  logic         resid_in_ready;
  logic         resid_core_valid;
  logic         resid_core_ready;
  logic [255:0] resid_core_data;
  logic         xpred_in_ready;
  logic         xpred_core_valid;
  logic         xpred_core_ready;
  logic [79:0]  xpred_core_data;

  // The descriptor port closes after a PICTURE until its configuration copy is
  // done, so that register writes for the next picture can start once the
  // descriptor after PICTURE has been taken.
  logic picture_hold;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      picture_hold <= 1'b0;
    end else if (config_done) begin
      picture_hold <= 1'b0;
    end else if (desc_valid && desc_ready && desc_data[63:60] == DESC_PICTURE) begin
      picture_hold <= 1'b1;
    end
  end

  skid_buffer #(
    .WIDTH (64)
  ) u_desc_in (
    .clk         (core_clk),
    .rst         (core_reset),
    .test_enable (scan_en),
    .in_valid    (desc_valid && !picture_hold),
    .in_ready    (desc_in_ready),
    .in_data     (desc_data),
    .out_valid   (desc_core_valid),
    .out_ready   (desc_core_ready),
    .out_data    (desc_core_data)
  );

  skid_buffer #(
    .WIDTH (256)
  ) u_resid_in (
    .clk         (core_clk),
    .rst         (input_reset),
    .test_enable (scan_en),
    .in_valid    (resid_valid),
    .in_ready    (resid_in_ready),
    .in_data     (resid_data),
    .out_valid   (resid_core_valid),
    .out_ready   (resid_core_ready),
    .out_data    (resid_core_data)
  );

  skid_buffer #(
    .WIDTH (80)
  ) u_xpred_in (
    .clk         (core_clk),
    .rst         (input_reset),
    .test_enable (scan_en),
    .in_valid    (xpred_valid),
    .in_ready    (xpred_in_ready),
    .in_data     (xpred_data),
    .out_valid   (xpred_core_valid),
    .out_ready   (xpred_core_ready),
    .out_data    (xpred_core_data)
  );

  assign desc_ready = desc_in_ready && !picture_hold && !desc_port_reset;
  assign resid_ready = resid_in_ready && !resid_port_reset;
  assign xpred_ready = xpred_in_ready && !xpred_port_reset;

  // sequencer
  logic        command_valid;
  logic        command_ready;
  logic [1:0]  command_kind;
  logic [7:0]  command_ctu_column;
  logic [7:0]  command_ctu_row;
  logic [1:0]  command_cidx;
  logic [6:0]  command_x;
  logic [6:0]  command_y;
  logic [2:0]  command_log2_width;
  logic [2:0]  command_log2_height;
  source_t     command_source;
  logic [1:0]  command_unit;
  logic        command_coded;
  logic        command_chroma_scale;
  logic [1:0]  command_build;
  logic [6:0]  command_mode;
  logic [1:0]  command_reference_line;
  logic [1:0]  command_isp;
  logic [2:0]  command_job_log2_width;
  logic [2:0]  command_job_log2_height;
  logic [2:0]  command_log2_slice_width;
  logic [2:0]  command_log2_cu_width;
  logic [2:0]  command_log2_cu_height;
  logic        command_smooth;
  logic [7:0]  command_ref_width;
  logic [7:0]  command_ref_height;
  logic [32:0] command_top_available;
  logic [7:0]  command_left_count;
  logic [2:0]  command_corner_kind;
  logic [11:0] command_corner_id;
  logic        command_r_event;
  logic        command_l_event;
  logic        command_region_start;
  logic [1:0]  command_region;
  logic        command_region_left;
  logic        command_region_top;
  logic        command_hold_next;

  ipred_seq u_seq (
    .clk                      (core_clk),
    .rst                      (core_reset),
    .desc_valid               (desc_core_valid),
    .desc_ready               (desc_core_ready),
    .desc_data                (desc_core_data),
    .config_core              (config_core),
    .config_request           (config_request),
    .config_done              (config_done),
    .picture_done             (picture_done),
    .picture_busy             (),
    .command_valid            (command_valid),
    .command_ready            (command_ready),
    .command_kind             (command_kind),
    .command_ctu_column       (command_ctu_column),
    .command_ctu_row          (command_ctu_row),
    .command_cidx             (command_cidx),
    .command_x                (command_x),
    .command_y                (command_y),
    .command_log2_width       (command_log2_width),
    .command_log2_height      (command_log2_height),
    .command_source           (command_source),
    .command_unit             (command_unit),
    .command_coded            (command_coded),
    .command_chroma_scale     (command_chroma_scale),
    .command_build            (command_build),
    .command_mode             (command_mode),
    .command_reference_line   (command_reference_line),
    .command_isp              (command_isp),
    .command_job_log2_width   (command_job_log2_width),
    .command_job_log2_height  (command_job_log2_height),
    .command_log2_slice_width (command_log2_slice_width),
    .command_log2_cu_width    (command_log2_cu_width),
    .command_log2_cu_height   (command_log2_cu_height),
    .command_smooth           (command_smooth),
    .command_ref_width        (command_ref_width),
    .command_ref_height       (command_ref_height),
    .command_top_available    (command_top_available),
    .command_left_count       (command_left_count),
    .command_corner_kind      (command_corner_kind),
    .command_corner_id        (command_corner_id),
    .command_r_event          (command_r_event),
    .command_l_event          (command_l_event),
    .command_region_start     (command_region_start),
    .command_region           (command_region),
    .command_region_left      (command_region_left),
    .command_region_top       (command_region_top),
    .command_hold_next        (command_hold_next)
  );

  // reference builder, with the neighbour stores and the line buffer inside
  tu_info_t                    tu_info;
  logic                        tu_info_valid;
  logic                        tu_info_ready;
  angular_job_t                angular_job;
  logic                        angular_job_valid;
  logic                        angular_job_ready;
  cclm_job_t                   cclm_job;
  logic                        cclm_job_valid;
  logic                        cclm_job_ready;
  logic [REF_LENGTH-1:0][9:0]  ref_top;
  logic [REF_LENGTH-1:0][9:0]  ref_left;
  logic                        angular_ref_release;
  logic                        cclm_ref_release;
  logic                        region_start;
  logic [1:0]                  region_index;
  logic                        region_left_available;
  logic                        region_above_available;
  logic                        region_luma_valid;
  region_luma_t                region_luma;
  logic                        region_luma_done;
  logic                        writeback_valid;
  logic [3:0]                  writeback_build_valid;
  logic                        writeback_store_valid;
  logic                        writeback_store_start;
  logic                        writeback_cclm_valid;
  writeback_t                  writeback;
  writeback_t                  writeback_store;
  logic [1:0][1:0]             writeback_store_nh;
  logic [1:0][1:0]             writeback_store_nv;
  writeback_t                  writeback_cclm;
  logic                        writeback_ready;
  logic                        bound_core_valid;
  logic                        bound_core_ready;
  logic [7:0][9:0]             bound_core_samples;

  ipred_refbuild u_refbuild (
    .clk                      (core_clk),
    .rst                      (builder_reset),
    .test_enable              (scan_en),
    .config_core              (config_builder),
    .command_valid            (command_valid),
    .command_ready            (command_ready),
    .command_kind             (command_kind),
    .command_ctu_column       (command_ctu_column),
    .command_ctu_row          (command_ctu_row),
    .command_cidx             (command_cidx),
    .command_x                (command_x),
    .command_y                (command_y),
    .command_log2_width       (command_log2_width),
    .command_log2_height      (command_log2_height),
    .command_source           (command_source),
    .command_unit             (command_unit),
    .command_coded            (command_coded),
    .command_chroma_scale     (command_chroma_scale),
    .command_build            (command_build),
    .command_mode             (command_mode),
    .command_reference_line   (command_reference_line),
    .command_isp              (command_isp),
    .command_job_log2_width   (command_job_log2_width),
    .command_job_log2_height  (command_job_log2_height),
    .command_log2_slice_width (command_log2_slice_width),
    .command_log2_cu_width    (command_log2_cu_width),
    .command_log2_cu_height   (command_log2_cu_height),
    .command_smooth           (command_smooth),
    .command_ref_width        (command_ref_width),
    .command_ref_height       (command_ref_height),
    .command_top_available    (command_top_available),
    .command_left_count       (command_left_count),
    .command_corner_kind      (command_corner_kind),
    .command_corner_id        (command_corner_id),
    .command_r_event          (command_r_event),
    .command_l_event          (command_l_event),
    .command_region_start     (command_region_start),
    .command_region           (command_region),
    .command_region_left      (command_region_left),
    .command_region_top       (command_region_top),
    .command_hold_next        (command_hold_next),
    .tu_info_valid            (tu_info_valid),
    .tu_info_ready            (tu_info_ready),
    .tu_info                  (tu_info),
    .angular_job_valid        (angular_job_valid),
    .angular_job_ready        (angular_job_ready),
    .angular_job              (angular_job),
    .cclm_job_valid           (cclm_job_valid),
    .cclm_job_ready           (cclm_job_ready),
    .cclm_job                 (cclm_job),
    .ref_top                  (ref_top),
    .ref_left                 (ref_left),
    .angular_ref_release      (angular_ref_release),
    .cclm_ref_release         (cclm_ref_release),
    .region_start             (region_start),
    .region_index             (region_index),
    .region_left_available    (region_left_available),
    .region_above_available   (region_above_available),
    .region_luma_valid        (region_luma_valid),
    .region_luma              (region_luma),
    .region_luma_done         (region_luma_done),
    .bound_valid              (bound_core_valid),
    .bound_ready              (bound_core_ready),
    .bound_samples            (bound_core_samples),
    .writeback_valid          (writeback_valid),
    .writeback_build_valid    (writeback_build_valid),
    .writeback_store_valid    (writeback_store_valid),
    .writeback_store_start    (writeback_store_start),
    .writeback                (writeback),
    .writeback_store          (writeback_store),
    .writeback_store_nh       (writeback_store_nh),
    .writeback_store_nv       (writeback_store_nv),
    .writeback_ready          (writeback_ready)
  );

  // predictors
  logic            angular_pred_valid;
  logic            angular_pred_ready;
  logic [7:0][9:0] angular_pred_samples;
  logic            cclm_pred_valid;
  logic            cclm_pred_ready;
  logic [7:0][9:0] cclm_pred_samples;

  ipred_angular #(
    .LANES (LANES)
  ) u_angular (
    .clk                  (core_clk),
    .rst                  (angular_reset),
    .test_enable          (scan_en),
    .angular_job_valid    (angular_job_valid),
    .angular_job_ready    (angular_job_ready),
    .angular_job          (angular_job),
    .ref_top              (ref_top),
    .ref_left             (ref_left),
    .ref_release          (angular_ref_release),
    .angular_pred_valid   (angular_pred_valid),
    .angular_pred_ready   (angular_pred_ready),
    .angular_pred_samples (angular_pred_samples),
    .angular_pred_last    ()
  );

  ipred_cclm #(
    .LANES (LANES)
  ) u_cclm (
    .clk                    (core_clk),
    .rst                    (cclm_reset),
    .test_enable            (scan_en),
    .chroma_collocated      (cclm_collocated_copy),
    .ctu_log2_minus5        (cclm_ctu_copy),
    .cclm_job_valid         (cclm_job_valid),
    .cclm_job_ready         (cclm_job_ready),
    .cclm_job               (cclm_job),
    .ref_top                (ref_top),
    .ref_left               (ref_left),
    .ref_release            (cclm_ref_release),
    .region_start           (region_start),
    .region_index           (region_index),
    .region_left_available  (region_left_available),
    .region_above_available (region_above_available),
    .region_luma_valid      (region_luma_valid),
    .region_luma            (region_luma),
    .region_luma_done       (region_luma_done),
    .writeback_valid        (writeback_cclm_valid),
    .writeback              (writeback_cclm),
    .cclm_pred_valid        (cclm_pred_valid),
    .cclm_pred_ready        (cclm_pred_ready),
    .cclm_pred_samples      (cclm_pred_samples),
    .cclm_pred_last         ()
  );

  // residual buffer and reconstruction
  logic             residual_valid;
  logic             residual_ready;
  logic [7:0][15:0] residual_samples;
  logic             recon_core_valid;
  logic             recon_core_ready;
  logic [95:0]      recon_core_data;

  ipred_residbuf u_residbuf (
    .clk              (core_clk),
    .rst              (input_reset),
    .test_enable      (scan_en),
    .resid_valid      (resid_core_valid),
    .resid_ready      (resid_core_ready),
    .resid_data       (resid_core_data),
    .residual_valid   (residual_valid),
    .residual_ready   (residual_ready),
    .residual_samples (residual_samples)
  );

  ipred_recon u_recon (
    .clk                   (core_clk),
    .rst                   (recon_reset),
    .test_enable           (scan_en),
    .lmcs_enable           (config_core.lmcs_enable),
    .lmcs_min_bin          (config_core.lmcs_min_bin),
    .lmcs_max_bin          (config_core.lmcs_max_bin),
    .lmcs_pivot            (config_core.lmcs_pivot),
    .lmcs_scale            (config_core.lmcs_scale),
    .lmcs_chroma_scale     (config_core.lmcs_chroma_scale),
    .tu_info_valid         (tu_info_valid),
    .tu_info_ready         (tu_info_ready),
    .tu_info               (tu_info),
    .angular_pred_valid    (angular_pred_valid),
    .angular_pred_ready    (angular_pred_ready),
    .angular_pred_samples  (angular_pred_samples),
    .cclm_pred_valid       (cclm_pred_valid),
    .cclm_pred_ready       (cclm_pred_ready),
    .cclm_pred_samples     (cclm_pred_samples),
    .xpred_valid           (xpred_core_valid),
    .xpred_ready           (xpred_core_ready),
    .xpred_samples         (xpred_core_data),
    .residual_valid        (residual_valid),
    .residual_ready        (residual_ready),
    .residual_samples      (residual_samples),
    .writeback_valid       (writeback_valid),
    .writeback_build_valid (writeback_build_valid),
    .writeback_store_valid (writeback_store_valid),
    .writeback_store_start (writeback_store_start),
    .writeback_cclm_valid  (writeback_cclm_valid),
    .writeback             (writeback),
    .writeback_store       (writeback_store),
    .writeback_store_nh    (writeback_store_nh),
    .writeback_store_nv    (writeback_store_nv),
    .writeback_cclm        (writeback_cclm),
    .writeback_ready       (writeback_ready),
    .recon_valid           (recon_core_valid),
    .recon_ready           (recon_core_ready),
    .recon_data            (recon_core_data),
    .port_valid            (recon_valid),
    .port_ready            (recon_ready),
    .tu_done               (tu_done),
    .picture_done          (picture_done),
    .picture_sent          (picture_sent),
    .picture_leaving       (picture_leaving)
  );

  // output streams, valid low from the moment the core reset asserts
  logic recon_out_valid;
  logic bound_out_valid;

  skid_buffer #(
    .WIDTH (96)
  ) u_recon_out (
    .clk         (core_clk),
    .rst         (recon_reset),
    .test_enable (scan_en),
    .in_valid    (recon_core_valid),
    .in_ready    (recon_core_ready),
    .in_data     (recon_core_data),
    .out_valid   (recon_out_valid),
    .out_ready   (recon_ready),
    .out_data    (recon_data)
  );

  skid_buffer #(
    .WIDTH (80)
  ) u_bound_out (
    .clk         (core_clk),
    .rst         (recon_reset),
    .test_enable (scan_en),
    .in_valid    (bound_core_valid),
    .in_ready    (bound_core_ready),
    .in_data     (bound_core_samples),
    .out_valid   (bound_out_valid),
    .out_ready   (bound_ready),
    .out_data    (bound_data)
  );

  assign recon_valid = recon_out_valid && !recon_port_reset;
  assign bound_valid = bound_out_valid && !bound_port_reset;

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
