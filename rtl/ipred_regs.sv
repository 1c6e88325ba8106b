// AHB-Lite register file of ipred. The address phase is registered and a write
// lands at the end of its data phase, so the read data, decoded from the
// registered address, already shows a write made by the transfer before. Each
// configuration register has its own clock gate, opened by a write to it or by
// the reset.
module ipred_regs
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // register contents and status
  output config_t     registers,
  output logic        commit,
  input  logic        commit_taken,
  input  status_t     status
);

  localparam logic [31:0] IDENTITY = 32'h4950_0100;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_COMMIT = 10'h001;
  localparam logic [9:0] ADDRESS_PICTURE_SIZE = 10'h002;
  localparam logic [9:0] ADDRESS_CODING = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_TU_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_ACTIVE_SIZE = 10'h006;
  localparam logic [9:0] ADDRESS_PIVOT = 10'h040;
  localparam logic [9:0] ADDRESS_PIVOT_LAST = 10'h050;
  localparam logic [9:0] ADDRESS_SCALE = 10'h060;
  localparam logic [9:0] ADDRESS_CHROMA_SCALE = 10'h080;

  logic        write_pending;
  logic [9:0]  address;
  logic [5:0]  table_select;
  logic [3:0]  entry;
  logic [28:0] write_value;

  // address phase
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= hsel && htrans[1] && hready && hwrite;
    end
    address <= haddr;
  end

  assign table_select = address[9:4];
  assign entry = address[3:0];

  // data phase, where the reset writes zeros through the same gates
  assign write_value = rst ? '0 : hwdata[28:0];

  // The commit is cleared by the shadow load even when a write of 1 lands on
  // the same edge, so a repeated commit never causes a second copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
    end else if (commit_taken) begin
      commit <= 1'b0;
    end else if (write_pending && address == ADDRESS_COMMIT && hwdata[0]) begin
      commit <= 1'b1;
    end
  end

  // picture size and coding
  logic        size_clk;
  logic        coding_clk;
  logic [12:0] width;
  logic [12:0] height;
  logic [13:0] coding;

  clock_gate u_size_gate (
    .clk         (clk),
    .enable      (rst || (write_pending && address == ADDRESS_PICTURE_SIZE)),
    .test_enable (test_enable),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    width <= write_value[12:0];
    height <= write_value[28:16];
  end

  clock_gate u_coding_gate (
    .clk         (clk),
    .enable      (rst || (write_pending && address == ADDRESS_CODING)),
    .test_enable (test_enable),
    .gated_clk   (coding_clk)
  );

  always_ff @(posedge coding_clk) begin
    coding <= {write_value[23:16], write_value[9:8], write_value[5:4], write_value[1:0]};
  end

  // LMCS tables, one gate per entry
  logic [10:0] pivot [17];
  logic [13:0] scale [16];
  logic [15:0] chroma_scale [16];

  for (genvar i = 0; i < 17; i++) begin : g_pivot
    logic        gated_clk;
    logic [10:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (write_pending && address == ADDRESS_PIVOT + 10'(i))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_value[10:0];
    end

    assign pivot[i] = value;
  end

  for (genvar i = 0; i < 16; i++) begin : g_scale
    logic        scale_clk;
    logic        chroma_scale_clk;
    logic [13:0] scale_value;
    logic [15:0] chroma_scale_value;

    clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (rst || (write_pending && address == ADDRESS_SCALE + 10'(i))),
      .test_enable (test_enable),
      .gated_clk   (scale_clk)
    );

    clock_gate u_chroma_scale_gate (
      .clk         (clk),
      .enable      (rst || (write_pending && address == ADDRESS_CHROMA_SCALE + 10'(i))),
      .test_enable (test_enable),
      .gated_clk   (chroma_scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale_value <= write_value[13:0];
    end

    always_ff @(posedge chroma_scale_clk) begin
      chroma_scale_value <= write_value[15:0];
    end

    assign scale[i] = scale_value;
    assign chroma_scale[i] = chroma_scale_value;
  end

  // register contents as the configuration
  assign registers.width = width;
  assign registers.height = height;
  assign {registers.lmcs_max_bin, registers.lmcs_min_bin, registers.lmcs_chroma_enable, registers.lmcs_enable,
          registers.chroma_collocated, registers.dual_tree, registers.ctu_log2_minus5} = coding;

  for (genvar i = 0; i < 17; i++) begin : g_pivot_out
    assign registers.lmcs_pivot[i] = pivot[i];
  end

  for (genvar i = 0; i < 16; i++) begin : g_scale_out
    assign registers.lmcs_scale[i] = scale[i];
    assign registers.lmcs_chroma_scale[i] = chroma_scale[i];
  end

  // read data
  always_comb begin
    hrdata = '0;
    case (address)
      ADDRESS_ID: hrdata = IDENTITY;
      ADDRESS_COMMIT: hrdata = {31'd0, commit};
      ADDRESS_PICTURE_SIZE: hrdata = {3'd0, height, 3'd0, width};
      ADDRESS_CODING: hrdata = {8'd0, coding[13:6], 6'd0, coding[5:4], 2'd0, coding[3:2], 2'd0, coding[1:0]};
      ADDRESS_STATUS: hrdata = {status.pictures_done, 15'd0, status.busy};
      ADDRESS_TU_COUNT: hrdata = status.tus_done;
      ADDRESS_ACTIVE_SIZE: hrdata = {3'd0, status.active_height, 3'd0, status.active_width};
      ADDRESS_PIVOT_LAST: hrdata = {21'd0, pivot[16]};
      default: begin
      end
    endcase
    case (table_select)
      ADDRESS_PIVOT[9:4]: hrdata = {21'd0, pivot[5'(entry)]};
      ADDRESS_SCALE[9:4]: hrdata = {18'd0, scale[entry]};
      ADDRESS_CHROMA_SCALE[9:4]: hrdata = {16'd0, chroma_scale[entry]};
      default: begin
      end
    endcase
  end

  // every transfer completes at once with OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
