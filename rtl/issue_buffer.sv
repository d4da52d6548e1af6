// =============================================================================
// issue_buffer.sv
// Two-entry skid buffer at the issue port
// =============================================================================

module issue_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            issue_valid,
  output logic            issue_ready,
  input  logic [3:0]      issue_warp,
  input  logic [7:0]      issue_mask,
  input  logic [2:0]      issue_src_valid,
  input  logic [5:0]      issue_src_bank,
  input  logic [8:0]      issue_src_index,
  input  logic            issue_dst_valid,
  input  logic            issue_dst_alu,
  input  logic [1:0]      issue_dst_bank,
  input  logic [2:0]      issue_dst_index,
  input  logic [31:0]     issue_ctrl,

  input  logic            pop,
  output logic            head_valid,
  output logic [3:0]      head_warp,
  output logic [7:0]      head_mask,
  output logic [2:0]      head_src_valid,
  output logic [2:0][1:0] head_src_bank,
  output logic [2:0][2:0] head_src_index,
  output logic            head_dst_valid,
  output logic            head_dst_alu,
  output logic [1:0]      head_dst_bank,
  output logic [2:0]      head_dst_index,
  output logic [31:0]     head_ctrl,
  output logic [2:0]      head_same,
  output logic [3:0]      check_warp,
  output logic [2:0]      check_src_valid,
  output logic [2:0][1:0] check_src_bank,
  output logic [2:0][2:0] check_src_index
);

  localparam int WIDTH = 69;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head_entry;
  logic [WIDTH-1:0] second_entry;
  logic             second_valid;
  logic             head_moves;
  logic             head_stays;
  logic             head_room;
  logic             head_enable;
  logic             second_enable;
  logic             ready_idle;
  logic             ready_arrive;
  logic             head_clk;
  logic [21:0]      check_entry;
  logic             second_clk;

  assign incoming = {issue_ctrl, issue_dst_index, issue_dst_bank, issue_dst_alu, issue_dst_valid,
                     issue_src_index, issue_src_bank, issue_src_valid, issue_mask, issue_warp};

  assign {head_ctrl, head_dst_index, head_dst_bank, head_dst_alu, head_dst_valid,
          head_src_index, head_src_bank, head_src_valid, head_mask, head_warp} = head_entry;

  // ---------------------------------------------------------------------------
  // Source pairs naming one register
  // ---------------------------------------------------------------------------

  // Bit 0: sources 0 and 1, bit 1: sources 0 and 2, bit 2: sources 1 and 2
  assign head_same[0] = check_src_valid[0] & check_src_valid[1]
                      & (check_src_bank[0] == check_src_bank[1]) & (check_src_index[0] == check_src_index[1]);
  assign head_same[1] = check_src_valid[0] & check_src_valid[2]
                      & (check_src_bank[0] == check_src_bank[2]) & (check_src_index[0] == check_src_index[2]);
  assign head_same[2] = check_src_valid[1] & check_src_valid[2]
                      & (check_src_bank[1] == check_src_bank[2]) & (check_src_index[1] == check_src_index[2]);

  // ---------------------------------------------------------------------------
  // Entry movement
  // ---------------------------------------------------------------------------

  // issue_valid enters each next state through one last gate. The pop comes
  // late from the grant, so it reaches the payload only as a clock enable.
  assign head_moves    = pop & second_valid;
  assign head_stays    = head_valid & !pop;
  assign head_room     = !head_valid | (pop & !second_valid);
  assign head_enable   = issue_valid ? head_moves | (issue_ready & head_room) : head_moves;
  assign second_enable = issue_valid & (issue_ready & !head_room);
  assign ready_idle    = !((head_moves | head_stays) & second_valid & !pop);
  assign ready_arrive  = issue_ready ? !(second_valid & !pop) & head_room : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      issue_ready  <= 1'b0;
    end else begin
      head_valid   <= issue_valid ? head_moves | head_stays | issue_ready : head_moves | head_stays;
      second_valid <= issue_valid ? (second_valid & !pop) | (issue_ready & !head_room) : second_valid & !pop;
      issue_ready  <= issue_valid ? ready_arrive : ready_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry payload
  // ---------------------------------------------------------------------------

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // A head that is loaded while the second entry is valid always takes the
  // second entry, so the choice needs no pop.
  always_ff @(posedge head_clk) begin
    head_entry <= second_valid ? second_entry : incoming;
  end

  // A second copy of the head's source fields serves the budget check alone,
  // so that its compares do not share the load of the pending-write compares.
  always_ff @(posedge head_clk) begin
    check_entry <= second_valid ? {second_entry[29:12], second_entry[3:0]} : {incoming[29:12], incoming[3:0]};
  end

  assign {check_src_index, check_src_bank, check_src_valid, check_warp} = check_entry;

  always_ff @(posedge second_clk) begin
    second_entry <= incoming;
  end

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
      assert (!(issue_valid && issue_ready && second_valid));
      assert (!(pop && !head_valid));
      assert (!(second_valid && !head_valid));
    end
  end

endmodule
