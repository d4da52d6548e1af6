// =============================================================================
// operand_collector.sv
// One operand collector of three slots
// =============================================================================

module operand_collector #(
  parameter int COLLECTORS = 5,
  parameter int INDEX      = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  allocate,
  input  logic                  fields_enable,
  input  logic [COLLECTORS-1:0] busy_all,
  input  logic [COLLECTORS-1:0] take_all,
  input  logic [3:0]            new_warp,
  input  logic [7:0]            new_mask,
  input  logic                  new_dst_valid,
  input  logic                  new_dst_alu,
  input  logic [1:0]            new_dst_bank,
  input  logic [2:0]            new_dst_index,
  input  logic [31:0]           new_ctrl,
  input  logic [2:0]            new_used,
  input  logic [2:0][1:0]       new_bank,
  input  logic [2:0][2:0]       new_index,
  input  logic [2:0][2:0]       new_share,
  input  logic [2:0]            new_bypass,
  input  logic [2:0]            new_blocked,

  input  logic [18:0]           next_pending,
  input  logic [18:0][8:0]      next_register,
  input  logic                  bus_arrival,
  input  logic [8:0]            bus_register,
  input  logic                  load_arrival,
  input  logic [8:0]            load_register,

  input  logic [2:0]            request_set,
  input  logic [2:0]            read_taken,
  input  logic [2:0]            slot_write,
  input  logic [2:0][255:0]     slot_wdata,
  input  logic                  take,

  output logic                  busy,
  output logic                  complete,
  output logic [COLLECTORS-1:0] older,
  output logic [3:0]            warp,
  output logic [7:0]            mask,
  output logic                  dst_valid,
  output logic                  dst_alu,
  output logic [1:0]            dst_bank,
  output logic [2:0]            dst_index,
  output logic [31:0]           ctrl,
  output logic [2:0]            used,
  output logic [2:0]            request,
  output logic [2:0]            blocked,
  output logic [2:0]            arrived,
  output logic [3:0]            read_warp,
  output logic [2:0][1:0]       read_bank,
  output logic [2:0][2:0]       read_index,
  output logic [2:0][2:0]       share,
  output logic [2:0][255:0]     data
);

  logic [2:0]      full;
  logic [2:0]      blocked_next;
  logic [2:0][1:0] bank;
  logic [2:0][2:0] index;
  logic            fields_clk;
  logic [2:0]      slot_clk;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      used    <= 3'b000;
      full    <= 3'b000;
      request <= 3'b000;
    end else begin
      busy <= allocate | (busy & !take);
      if (allocate) begin
        used    <= new_used;
        full    <= new_bypass;
        request <= request_set;
      end else begin
        full    <= full | slot_write;
        request <= (request & ~read_taken) | request_set;
      end
    end
  end

  assign complete = busy & (&(full | ~used));

  // ---------------------------------------------------------------------------
  // Pending writes
  // ---------------------------------------------------------------------------

  // A slot is blocked while a write to its register is pending. The flag is
  // kept one cycle ahead from the writes already inside that will still be
  // pending then. The two writes that enter at the ports in a cycle are
  // compared in the next cycle, when they are inside.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      blocked_next[s] = 1'b0;
      for (int k = 0; k < 19; k++) begin
        blocked_next[s] = blocked_next[s] | (next_pending[k] & (next_register[k] == {bank[s], warp, index[s]}));
      end
      arrived[s] = (bus_arrival & (bus_register == {read_bank[s], read_warp, read_index[s]}))
                 | (load_arrival & (load_register == {read_bank[s], read_warp, read_index[s]}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 3'b000;
    end else if (allocate) begin
      blocked <= new_blocked;
    end else begin
      blocked <= blocked_next & {3{busy}};
    end
  end

  // ---------------------------------------------------------------------------
  // Age
  // ---------------------------------------------------------------------------

  // Bit j is set while collector j was allocated before this one and has not
  // been dispatched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (allocate) begin
      older <= busy_all & ~take_all & ~(COLLECTORS'(1) << INDEX);
    end else begin
      older <= older & ~take_all;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction fields
  // ---------------------------------------------------------------------------

  // Opened for the collector that a grant would take, since the fields of a
  // free collector hold no value
  clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    warp      <= new_warp;
    mask      <= new_mask;
    dst_valid <= new_dst_valid;
    dst_alu   <= new_dst_alu;
    dst_bank  <= new_dst_bank;
    dst_index <= new_dst_index;
    ctrl      <= new_ctrl;
    bank      <= new_bank;
    index     <= new_index;
    share     <= new_share;
  end

  // A copy of the slot names for the bank arbitration, apart from the many
  // pending-write compares
  always_ff @(posedge fields_clk) begin
    read_warp  <= new_warp;
    read_bank  <= new_bank;
    read_index <= new_index;
  end

  // ---------------------------------------------------------------------------
  // Operand data
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic [255:0] value;

    clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      value <= slot_wdata[s];
    end

    assign data[s] = value;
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
      assert (!(allocate && busy && !take));
      assert (!(take && !complete));
      assert ((request & ~used) == 3'b000);
      assert (!busy || ((full & request) == 3'b000));
      assert (!busy || take || allocate || ((slot_write & full) == 3'b000));
      assert (!allocate || fields_enable);
    end
  end

endmodule
