// =============================================================================
// dispatch_stage.sv
// Collector choice and the dispatch skid
// =============================================================================

module dispatch_stage #(
  parameter int COLLECTORS = 5
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [COLLECTORS-1:0]             complete,
  input  logic [COLLECTORS-1:0][COLLECTORS-1:0] older,
  input  logic [COLLECTORS-1:0][3:0]        warp,
  input  logic [COLLECTORS-1:0][7:0]        mask,
  input  logic [COLLECTORS-1:0]             dst_valid,
  input  logic [COLLECTORS-1:0]             dst_alu,
  input  logic [COLLECTORS-1:0][1:0]        dst_bank,
  input  logic [COLLECTORS-1:0][2:0]        dst_index,
  input  logic [COLLECTORS-1:0][31:0]       ctrl,
  input  logic [COLLECTORS-1:0][2:0]        used,
  input  logic [COLLECTORS-1:0][2:0][255:0] data,
  output logic [COLLECTORS-1:0]             take,

  output logic                              dispatch_valid,
  input  logic                              dispatch_ready,
  output logic [3:0]                        dispatch_warp,
  output logic [7:0]                        dispatch_mask,
  output logic                              dispatch_dst_valid,
  output logic                              dispatch_dst_alu,
  output logic [1:0]                        dispatch_dst_bank,
  output logic [2:0]                        dispatch_dst_index,
  output logic [31:0]                       dispatch_ctrl,
  output logic [255:0]                      dispatch_src0_data,
  output logic [255:0]                      dispatch_src1_data,
  output logic [255:0]                      dispatch_src2_data
);

  localparam int WIDTH = 4 + 8 + 1 + 1 + 2 + 3 + 32 + 3 * 256;

  logic [COLLECTORS-1:0] eligible;
  logic [COLLECTORS-1:0] oldest;
  logic                  skid_valid;
  logic                  new_valid;
  logic [WIDTH-1:0]      new_entry;
  logic [WIDTH-1:0]      skid_entry;
  logic [WIDTH-1:0]      out_entry;
  logic                  waiting;
  logic                  out_load;
  logic                  skid_load;
  logic                  out_clk;
  logic                  skid_clk;

  // ---------------------------------------------------------------------------
  // Collector choice
  // ---------------------------------------------------------------------------

  // Decided from registered state only, so that the collector taken here can
  // be allocated again in the same cycle.
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      logic same_warp_waits;

      same_warp_waits = 1'b0;
      for (int j = 0; j < COLLECTORS; j++) begin
        same_warp_waits = same_warp_waits | (older[c][j] & (warp[j] == warp[c]));
      end
      eligible[c] = complete[c] & !same_warp_waits;
    end

    for (int c = 0; c < COLLECTORS; c++) begin
      oldest[c] = eligible[c] & !(|(older[c] & eligible));
    end
  end

  assign take      = skid_valid ? '0 : oldest;
  assign new_valid = |take;

  // ---------------------------------------------------------------------------
  // Entry of the chosen collector
  // ---------------------------------------------------------------------------

  // An unused source reads as zeros because its select stays low.
  always_comb begin
    new_entry = '0;
    for (int c = 0; c < COLLECTORS; c++) begin
      logic [2:0] source_select;

      source_select = {3{take[c]}} & used[c];
      new_entry = new_entry
                | ({WIDTH{take[c]}} & {{3 * 256{1'b0}}, warp[c], mask[c], dst_valid[c], dst_alu[c],
                                       dst_bank[c], dst_index[c], ctrl[c]})
                | {{256{source_select[2]}} & data[c][2], {256{source_select[1]}} & data[c][1],
                   {256{source_select[0]}} & data[c][0], {(WIDTH - 3 * 256){1'b0}}};
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch skid
  // ---------------------------------------------------------------------------

  // dispatch_ready enters each control bit through one last gate
  assign waiting   = skid_valid | new_valid;
  assign out_load  = dispatch_ready ? waiting : !dispatch_valid & waiting;
  assign skid_load = !dispatch_ready & dispatch_valid & new_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      dispatch_valid <= dispatch_ready ? waiting : dispatch_valid | waiting;
      skid_valid     <= !dispatch_ready & dispatch_valid & waiting;
    end
  end

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= skid_valid ? skid_entry : new_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= new_entry;
  end

  assign {dispatch_src2_data, dispatch_src1_data, dispatch_src0_data, dispatch_warp, dispatch_mask,
          dispatch_dst_valid, dispatch_dst_alu, dispatch_dst_bank, dispatch_dst_index,
          dispatch_ctrl} = out_entry;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Armed by a reset, because the state before it is arbitrary. Scan shift
  // loads every register, so the checks stand down from it to the next reset.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && !scan_en) begin
      assert ((take & (take - 1'b1)) == '0);
      assert (!(skid_valid && !dispatch_valid));
    end
  end

endmodule
