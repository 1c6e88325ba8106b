// Cross-component linear model prediction of chroma (LM, LM_L, LM_T) for 10-bit 4:2:0.
// The luma of the current 64x64 region (the CTU when it is 32) is downsampled as it is written
// back and kept in the co-located macro as 4x4 tiles of the 32x32 chroma positions, together with
// the downsampled row above and column left of the region, which come from the region luma beats.
// A job reads its neighbours and block from there once they are complete, so later luma of the
// region may overwrite the other stores freely. In a 128 CTU the last downsampled rows of regions 0
// and 1 stay in the macro as the row above regions 2 and 3.
module ipred_cclm
  import ipred_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst,

  // test enable of the clock gates, from scan_en, low when left open
  input  logic                        test_enable,

  // configuration
  input  logic                        chroma_collocated,
  input  logic [1:0]                  ctu_log2_minus5,

  // job and its chroma neighbours
  input  logic                        cclm_job_valid,
  output logic                        cclm_job_ready,
  input  cclm_job_t                   cclm_job,
  input  logic [REF_LENGTH-1:0][9:0]  ref_top,
  input  logic [REF_LENGTH-1:0][9:0]  ref_left,
  output logic                        ref_release,

  // region luma
  input  logic                        region_start,
  input  logic [1:0]                  region_index,
  input  logic                        region_left_available,
  input  logic                        region_above_available,
  input  logic                        region_luma_valid,
  input  region_luma_t                region_luma,
  input  logic                        region_luma_done,

  // reconstructed samples
  input  logic                        writeback_valid,
  input  writeback_t                  writeback,

  // prediction
  output logic                        cclm_pred_valid,
  input  logic                        cclm_pred_ready,
  output logic [7:0][9:0]             cclm_pred_samples,
  output logic                        cclm_pred_last
);

  // The configuration copy only changes at a picture start, with no region, job or write-back
  // in flight, so the unit works from registered copies of its fields. The assertion at the end
  // checks that nothing uses a copy in the cycle it lags the configuration.
  logic collocated;
  logic large_ctu;

  always_ff @(posedge clk) begin
    collocated <= chroma_collocated;
    large_ctu <= ctu_log2_minus5 == 2'd2;
  end

  // region: padding of unavailable left or above luma, whether its top is the CTU's top, and
  // whether its last row is kept for the region below
  logic left_pad;
  logic top_pad;
  logic ctu_top;
  logic keep_bottom;
  logic keep_right;

  always_ff @(posedge clk) begin
    if (region_start) begin
      left_pad <= !region_left_available;
      top_pad <= !region_above_available;
      ctu_top <= !large_ctu || !region_index[1];
      keep_bottom <= large_ctu && !region_index[1];
      keep_right <= region_index[0];
    end
  end

  // row above and column left of the region
  logic [7:0][9:0]  beat_samples;
  logic             region_busy;
  logic             region_ready;
  logic             region_group_valid;
  logic [5:0]       region_group_address;
  logic [3:0][9:0]  region_group_values;

  ipred_cclm_region u_region (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .collocated        (collocated),
    .ctu_top           (ctu_top),
    .left_pad          (left_pad),
    .top_pad           (top_pad),
    .region_start      (region_start),
    .region_luma_valid (region_luma_valid),
    .region_luma       (region_luma),
    .region_luma_done  (region_luma_done),
    .beat_samples      (beat_samples),
    .busy              (region_busy),
    .region_ready      (region_ready),
    .group_valid       (region_group_valid),
    .group_address     (region_group_address),
    .group_values      (region_group_values)
  );

  // region interior
  logic             downsample_busy;
  logic             downsample_valid;
  logic [93:0]      downsample_entry;
  logic [15:0][4:0] frontier;

  ipred_cclm_downsample u_downsample (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .collocated        (collocated),
    .left_pad          (left_pad),
    .top_pad           (top_pad),
    .region_start      (region_start),
    .region_luma_valid (region_luma_valid),
    .region_luma       (region_luma),
    .writeback_valid   (writeback_valid),
    .writeback         (writeback),
    .busy              (downsample_busy),
    .entry_valid       (downsample_valid),
    .entry             (downsample_entry),
    .frontier          (frontier),
    .beat_samples      (beat_samples)
  );

  // Region luma holds back the store's flush from the cycle after it arrives, so that its valid
  // reaches no port arbitration in the cycle it comes from the reference builder.
  logic region_luma_late;

  always_ff @(posedge clk) begin
    if (rst)
      region_luma_late <= 1'b0;
    else
      region_luma_late <= region_luma_valid;
  end

  // store
  logic          store_idle;
  logic          read_request;
  logic [5:0]    read_address;
  logic          read_grant;
  logic          sram_enable;
  logic          sram_write;
  logic [5:0]    sram_address;
  logic [255:0]  sram_write_data;
  logic [255:0]  sram_read_data;

  ipred_cclm_store u_store (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .downsample_valid   (downsample_valid),
    .downsample_entry   (downsample_entry),
    .region_valid       (region_group_valid),
    .region_address     (region_group_address),
    .region_values      (region_group_values),
    .writers_busy       (downsample_busy || region_luma_late || region_busy),
    .keep_bottom        (keep_bottom),
    .keep_right         (keep_right),
    .idle               (store_idle),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data),
    .sram_read_data     (sram_read_data)
  );

  sram_64x256 u_colocated (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // jobs
  ipred_cclm_job #(
    .LANES (LANES)
  ) u_job (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (test_enable),
    .cclm_job_valid    (cclm_job_valid),
    .cclm_job_ready    (cclm_job_ready),
    .cclm_job          (cclm_job),
    .ref_top           (ref_top),
    .ref_left          (ref_left),
    .ref_release       (ref_release),
    .region_ready      (region_ready),
    .store_idle        (store_idle && !downsample_busy),
    .frontier          (frontier),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .sram_read_data    (sram_read_data),
    .cclm_pred_valid   (cclm_pred_valid),
    .cclm_pred_ready   (cclm_pred_ready),
    .cclm_pred_samples (cclm_pred_samples),
    .cclm_pred_last    (cclm_pred_last)
  );

  // The region's flags change and its frontier clears at region_start, so the previous region's
  // write-back must have left the downsampler and the store by then.
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(region_start && (downsample_busy || !store_idle || (writeback_valid && writeback.cidx == 2'd0))))
        else $error("ipred_cclm: region start while the store is busy");
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!((collocated != chroma_collocated || large_ctu != (ctu_log2_minus5 == 2'd2))
                && (region_start || region_luma_valid || writeback_valid || downsample_busy || cclm_job_valid)))
        else $error("ipred_cclm: configuration copy changed while the unit is busy");
  end

endmodule
