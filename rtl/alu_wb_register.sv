// =============================================================================
// alu_wb_register.sv
// Port register of the ALU writeback bus
// =============================================================================

module alu_wb_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alu_wb_valid,
  input  logic [3:0]   alu_wb_warp,
  input  logic [1:0]   alu_wb_bank,
  input  logic [2:0]   alu_wb_index,
  input  logic [7:0]   alu_wb_mask,
  input  logic [255:0] alu_wb_data,

  output logic         bus_valid,
  output logic [3:0]   bus_warp,
  output logic [1:0]   bus_bank,
  output logic [2:0]   bus_index,
  output logic [7:0]   bus_mask,
  output logic [255:0] bus_data,

  output logic         check_valid,
  output logic [7:0]   check_mask,
  output logic [1:0]   check_bank,
  output logic [6:0]   check_addr,

  output logic         arrival_valid,
  output logic [1:0]   arrival_bank,
  output logic [6:0]   arrival_addr,
  output logic [1:0]   pending_bank,
  output logic [6:0]   pending_addr
);

  logic [2:0] ignore_count;
  logic       accept;
  logic       payload_clk;

  // ---------------------------------------------------------------------------
  // Results after a core reset
  // ---------------------------------------------------------------------------

  // Results are dropped during the reset and for 4 cycles after it, because
  // only instructions that the reset dropped can return in that time.
  assign accept = alu_wb_valid & (ignore_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignore_count <= 3'd4;
      bus_valid     <= 1'b0;
      check_valid   <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      if (ignore_count != 3'd0) begin
        ignore_count <= ignore_count - 3'd1;
      end
      bus_valid     <= accept;
      check_valid   <= accept;
      arrival_valid <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload
  // ---------------------------------------------------------------------------

  clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    bus_warp  <= alu_wb_warp;
    bus_bank  <= alu_wb_bank;
    bus_index <= alu_wb_index;
    bus_mask  <= alu_wb_mask;
    bus_data  <= alu_wb_data;
  end

  // Copies of the register name, one for each group of compares, so that the
  // bypass and the bank arbitration do not wait for a name that fans out to
  // every slot
  always_ff @(posedge payload_clk) begin
    check_mask   <= alu_wb_mask;
    check_bank   <= alu_wb_bank;
    check_addr   <= {alu_wb_warp, alu_wb_index};
    arrival_bank <= alu_wb_bank;
    arrival_addr <= {alu_wb_warp, alu_wb_index};
    pending_bank <= alu_wb_bank;
    pending_addr <= {alu_wb_warp, alu_wb_index};
  end

endmodule
