// =============================================================================
// load_buffer.sv
// Two-entry buffer of load returns
// =============================================================================

module load_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [4:0]           window,

  input  logic                 load_valid,
  output logic                 load_ready,
  input  logic [3:0]           load_warp,
  input  logic [1:0]           load_bank,
  input  logic [2:0]           load_index,
  input  logic [7:0]           load_mask,
  input  logic [255:0]         load_data,

  input  logic [1:0]           bus_bank,
  input  logic [6:0]           bus_addr,
  input  logic                 bus_check_valid,
  input  logic [1:0]           bus_check_bank,
  input  logic [6:0]           bus_check_addr,
  output logic [1:0]           bus_older_loads,

  input  logic [3:0][3:0]      wq_valid,
  input  logic [3:0][3:0][6:0] wq_addr,
  input  logic [3:0]           wq_done,
  input  logic [3:0][6:0]      wq_done_addr,
  input  logic [16:0]          other_pending,
  input  logic [16:0][8:0]     other_register,
  output logic                 fresh_valid,
  output logic [1:0]           fresh_bank,
  output logic [6:0]           fresh_addr,

  input  logic                 head_done,
  output logic                 head_valid,
  output logic [1:0]           entry_live,
  output logic [1:0][1:0]      entry_bank,
  output logic [1:0][6:0]      entry_addr,
  output logic [7:0]           head_mask,
  output logic                 head_full,
  output logic [255:0]         head_data,
  output logic                 head_ready,
  output logic                 head_starved,
  output logic                 head_alone,
  output logic [7:0]           check_mask,
  output logic [1:0]           check_bank,
  output logic [6:0]           check_addr
);

  logic [1:0]           entry_valid;
  logic                 head_moves;
  logic                 head_enable;
  logic                 second_enable;
  logic [1:0][1:0]      head_load;
  logic [1:0]           second_load;
  logic [1:0][1:0][1:0] valid_next;
  logic [1:0][1:0]      ready_next;
  logic [1:0][1:0]      fresh_next;
  logic [1:0]           fresh;
  logic [1:0][2:0]      fresh_wait;
  logic [1:0][2:0]      wait_count;
  logic [1:0]           wait_done;
  logic [1:0][2:0]      wait_next;
  logic [4:0]           head_age;
  logic [1:0]           bus_same;
  logic                 same_second;
  logic [1:0]           other_same;
  logic                 alone_kept;
  logic                 fresh_alone;
  logic                 bus_same_head;
  logic                 head_clk;
  logic                 second_clk;
  logic [1:0]           head_bank;
  logic [6:0]           head_addr;
  logic [1:0]           second_bank;
  logic [6:0]           second_addr;
  logic [7:0]           second_mask;
  logic [255:0]         second_data;

  // ---------------------------------------------------------------------------
  // Older ALU writes to each entry's register
  // ---------------------------------------------------------------------------

  // A load is counted against the write queues in its first cycle in the
  // buffer, which keeps the load port a plain capture. The queue entries that
  // stay after that cycle are exactly the ALU writes with an earlier handshake,
  // and the load is not performed before its count is known.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      fresh_wait[e] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        for (int q = 0; q < 4; q++) begin
          fresh_wait[e] = fresh_wait[e]
                        + {2'd0, wq_valid[b][q] & (entry_bank[e] == 2'(b)) & (wq_addr[b][q] == entry_addr[e])};
        end
      end
    end
  end

  // A queue write to the entry's register performed in this cycle takes one
  // from the count. It comes late, so it only selects.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [2:0] base;

      wait_done[e] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        wait_done[e] = wait_done[e] | (wq_done[b] & (entry_bank[e] == 2'(b)) & (wq_done_addr[b] == entry_addr[e]));
      end
      base         = fresh[e] ? fresh_wait[e] : wait_count[e];
      wait_next[e] = (wait_done[e] & entry_valid[e] & (base != 3'd0)) ? base - 3'd1 : base;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry movement
  // ---------------------------------------------------------------------------

  // Each next state is formed for every outcome of the head's write in this
  // cycle and of an arrival at the port (index [arrival][done]), and
  // head_done and load_valid then only select, load_valid last, because both
  // come late in the cycle. The count, the age and the full flag of a head
  // that arrives from the port are set in its first cycle, in which it cannot
  // be performed, so they need no port.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int d = 0; d < 2; d++) begin
        logic head_kept;
        logic second_kept;
        logic arrive;
        logic into_head;
        logic into_second;

        head_kept   = (d == 1) ? entry_valid[1] : entry_valid[0];
        second_kept = (d == 0) & entry_valid[1];
        arrive      = (a == 1) & load_ready;
        into_head   = arrive & !head_kept;
        into_second = arrive & head_kept;

        valid_next[a][d]  = {second_kept | into_second, head_kept | arrive};
        ready_next[a][d]  = !((second_kept | into_second) & (head_kept | arrive));
        head_load[a][d]   = ((d == 1) & entry_valid[1]) | into_head;
        if (a == 1) begin
          fresh_next[d]  = {into_second, into_head};
          second_load[d] = into_second;
        end
      end
    end
  end

  assign head_moves    = head_done & entry_valid[1];
  assign head_enable   = load_valid ? (head_done ? head_load[1][1] : head_load[1][0])
                                    : (head_done ? head_load[0][1] : head_load[0][0]);
  assign second_enable = load_valid & (head_done ? second_load[1] : second_load[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      load_ready  <= 1'b0;
      fresh       <= 2'b00;
      wait_count  <= '0;
      head_age    <= 5'd0;
    end else begin
      entry_valid   <= load_valid ? (head_done ? valid_next[1][1] : valid_next[1][0])
                                  : (head_done ? valid_next[0][1] : valid_next[0][0]);
      load_ready    <= load_valid ? (head_done ? ready_next[1][1] : ready_next[1][0])
                                  : (head_done ? ready_next[0][1] : ready_next[0][0]);
      fresh         <= load_valid ? (head_done ? fresh_next[1] : fresh_next[0]) : 2'b00;
      wait_count[0] <= head_done ? {3{entry_valid[1]}} & wait_next[1] : wait_next[0];
      wait_count[1] <= head_done ? 3'd0 : wait_next[1];

      if (head_done) begin
        head_age <= 5'd0;
      end else if (fresh[0]) begin
        head_age <= 5'd1;
      end else if (entry_valid[0] && head_age < 5'd16) begin
        head_age <= head_age + 5'd1;
      end
    end
  end

  assign head_valid   = entry_valid[0];
  assign head_ready   = !fresh[0] & (wait_count[0] == 3'd0);
  assign head_starved = head_age >= window;

  // The register of the load accepted in the last cycle, which the
  // collectors compare with their slots. The copy is taken at the port so that
  // they need no choice between the two entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
    end else begin
      fresh_valid <= load_valid & load_ready;
    end
  end

  always_ff @(posedge clk) begin
    fresh_bank <= load_bank;
    fresh_addr <= {load_warp, load_index};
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

  always_ff @(posedge head_clk) begin
    if (entry_valid[1]) begin
      head_bank <= second_bank;
      head_addr <= second_addr;
      head_mask <= second_mask;
      head_data <= second_data;
    end else begin
      head_bank <= load_bank;
      head_addr <= {load_warp, load_index};
      head_mask <= load_mask;
      head_data <= load_data;
    end
  end

  // Formed from registered masks only. A head that came from the port gets
  // it at the end of its first cycle, in which it cannot be performed.
  always_ff @(posedge clk) begin
    if (head_moves) begin
      head_full <= &second_mask;
    end else if (fresh[0]) begin
      head_full <= &head_mask;
    end
  end

  // A second copy of the head's register name serves the bypass compare alone
  always_ff @(posedge head_clk) begin
    if (entry_valid[1]) begin
      check_bank <= second_bank;
      check_addr <= second_addr;
      check_mask <= second_mask;
    end else begin
      check_bank <= load_bank;
      check_addr <= {load_warp, load_index};
      check_mask <= load_mask;
    end
  end

  always_ff @(posedge second_clk) begin
    second_bank <= load_bank;
    second_addr <= {load_warp, load_index};
    second_mask <= load_mask;
    second_data <= load_data;
  end

  assign entry_bank = {second_bank, head_bank};
  assign entry_addr = {second_addr, head_addr};

  // ---------------------------------------------------------------------------
  // Loads older than the ALU bus register
  // ---------------------------------------------------------------------------

  assign entry_live = entry_valid & {1'b1, !head_done};

  // The head's own write in this cycle only selects, since it comes late
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      bus_same[e] = entry_valid[e] & (entry_bank[e] == bus_bank) & (entry_addr[e] == bus_addr);
    end
  end

  assign bus_older_loads = head_done ? {1'b0, bus_same[1]} : {1'b0, bus_same[0]} + {1'b0, bus_same[1]};

  // ---------------------------------------------------------------------------
  // Head is the newest pending write to its register
  // ---------------------------------------------------------------------------

  // Kept in a register for the head of the next cycle, from the queue entries
  // and the ALU bus register that will be pending then. The ALU bus register
  // and a load that arrives later are compared in the cycle itself.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      other_same[e] = 1'b0;
      for (int k = 0; k < 17; k++) begin
        other_same[e] = other_same[e] | (other_pending[k] & (other_register[k] == {entry_bank[e], entry_addr[e]}));
      end
    end
  end

  assign same_second = (second_bank == check_bank) & (second_addr == check_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alone_kept <= 1'b0;
    end else if (head_moves) begin
      alone_kept <= !other_same[1];
    end else begin
      alone_kept <= !other_same[0] & !(entry_valid[1] & !head_done & same_second);
    end
  end

  // A load in its first cycle at the head has not been compared with the
  // queues, and is taken for the bypass only when no write at all is pending
  // in its bank.
  always_comb begin
    fresh_alone = !(bus_check_valid & (bus_check_bank == check_bank));
    for (int b = 0; b < 4; b++) begin
      fresh_alone = fresh_alone & !((check_bank == 2'(b)) & (|wq_valid[b]));
    end
  end

  assign bus_same_head = bus_check_valid & (bus_check_bank == check_bank) & (bus_check_addr == check_addr);
  assign head_alone    = (fresh[0] ? fresh_alone : alone_kept) & !(fresh[1] & same_second) & !bus_same_head;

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
      assert (!(load_valid && load_ready && entry_valid[1]));
      assert (!(head_done && !(entry_valid[0] && head_ready)));
      assert (!(entry_valid[1] && !entry_valid[0]));
      assert (!(fresh[0] && fresh[1]));
      assert (fresh_valid == (fresh[0] || fresh[1]));
    end
  end

endmodule
