// =============================================================================
// budget_scoreboard.sv
// Bank budget check, write credits and collector grant
// =============================================================================

module budget_scoreboard #(
  parameter int COLLECTORS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  head_valid,
  input  logic [3:0]            head_warp,
  input  logic [7:0]            head_mask,
  input  logic [2:0][1:0]       head_src_bank,
  input  logic [2:0][2:0]       head_src_index,
  input  logic                  head_dst_valid,
  input  logic                  head_dst_alu,
  input  logic [1:0]            head_dst_bank,
  input  logic [2:0]            head_same,
  input  logic [3:0]            check_warp,
  input  logic [2:0]            check_src_valid,
  input  logic [2:0][1:0]       check_src_bank,
  input  logic [2:0][2:0]       check_src_index,
  output logic                  pop,

  input  logic                  bus_valid,
  input  logic [7:0]            bus_mask,
  input  logic [1:0]            bus_bank,
  input  logic [6:0]            bus_addr,
  input  logic                  load_valid,
  input  logic [7:0]            load_mask,
  input  logic                  load_alone,
  input  logic [1:0]            load_bank,
  input  logic [6:0]            load_addr,
  input  logic [18:0]           next_pending,
  input  logic [18:0][8:0]      next_register,

  input  logic [4:0]            window,
  input  logic [16:2]           window_mask,
  input  logic                  window_update,
  input  logic [3:0][4:0]       budget,
  input  logic                  split_enable,

  input  logic [3:0]            read_done,
  input  logic [3:0]            credit_return,

  input  logic [COLLECTORS-1:0] busy,
  input  logic [COLLECTORS-1:0] take,
  output logic                  allocate,
  output logic [COLLECTORS-1:0] grant_collector,
  output logic [COLLECTORS-1:0] next_collector,
  output logic [2:0]            slot_request,
  output logic [2:0]            slot_hit_alu,
  output logic [2:0]            slot_hit_load,
  output logic [2:0]            slot_blocked,
  output logic [2:0][2:0]       slot_share
);

  // Reservations are made at offsets 11 and 13, so after the shift at the end
  // of the grant cycle nothing lies beyond slot 12.
  localparam int DEPTH = 12;

  // Scoreboard state
  logic [3:0][3:0]            reads;
  logic [3:0][4:0]            capped;
  logic [3:0][5:0]            headroom;
  logic [3:0][4:0]            reserved;
  logic [3:0][DEPTH:1][1:0]   timeline;
  logic [3:0][2:0]            credit;
  logic                       remainder;
  logic [2:0]                 remainder_reads;
  logic [COLLECTORS-1:0]      remainder_collector;

  // Budget check
  logic [2:0]                 hit;
  logic [2:0]                 duplicate;
  logic [2:0]                 first_leader;
  logic [2:0]                 leader;
  logic                       first;
  logic                       alu_dst;
  logic                       partial;
  logic [3:0]                 own;
  logic [3:0][3:1]            reads_at_least;
  logic [3:0][1:0]            own_demand;
  logic [3:0]                 pass;
  logic [3:0]                 bank_ok;
  logic [3:0]                 own_ok;
  logic                       credit_ok;
  logic [COLLECTORS-1:0]      free;
  logic [COLLECTORS-1:0]      free_first;
  logic                       retry;
  logic                       active;
  logic [3:0]                 read_grant;
  logic [2:0]                 remaining;

  // Next state
  logic [3:0]                 reserve_write;
  logic [3:0]                 reserve_merge;
  logic [3:0][4:0]            reserved_idle;
  logic [3:0][4:0]            reserved_taken;
  logic [3:0][4:0]            window_sum;
  logic [3:0][4:0]            window_total;
  logic                       window_fix;
  logic                       pause;
  logic [3:0][4:0][3:0]       reads_step;
  logic [3:0][4:0][4:0]       capped_step;
  logic [3:0][1:0][3:0]       reads_read;
  logic [3:0][1:0][3:0]       reads_idle;
  logic [3:0][1:0][4:0]       capped_read;
  logic [3:0][1:0][4:0]       capped_idle;
  logic [3:0][4:0][5:0]       headroom_step;
  logic [3:0][5:0]            fresh_headroom;
  logic [3:0][1:0][5:0]       headroom_read;
  logic [3:0][1:0][5:0]       headroom_idle;

  // ---------------------------------------------------------------------------
  // Same-cycle bypass
  // ---------------------------------------------------------------------------

  // The ALU bus register is always the newest write to its register. The load
  // buffer head is used only when no other write to its register is pending.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_hit_alu[s]  = check_src_valid[s] & bus_valid & (&bus_mask) & (bus_bank == check_src_bank[s])
                       & (bus_addr == {check_warp, check_src_index[s]});
      slot_hit_load[s] = check_src_valid[s] & !slot_hit_alu[s] & load_valid & (&load_mask) & load_alone
                       & (load_bank == check_src_bank[s]) & (load_addr == {check_warp, check_src_index[s]});
    end
  end

  assign hit = slot_hit_alu | slot_hit_load;

  // Writes still pending in the next cycle, for the slots being allocated
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_blocked[s] = 1'b0;
      for (int k = 0; k < 19; k++) begin
        slot_blocked[s] = slot_blocked[s]
                        | (next_pending[k] & (next_register[k] == {head_src_bank[s], head_warp, head_src_index[s]}));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Demand
  // ---------------------------------------------------------------------------

  // A source that repeats an earlier one is filled by the earlier one's read
  assign duplicate    = {head_same[1] | head_same[2], head_same[0], 1'b0};
  assign first_leader = check_src_valid & ~hit & ~duplicate;
  assign first        = head_valid & !remainder;
  assign leader       = remainder ? remainder_reads : first_leader;

  assign slot_share[0] = {head_same[1], head_same[0], 1'b1};
  assign slot_share[1] = {head_same[2], 1'b1, head_same[0]};
  assign slot_share[2] = {1'b1, head_same[2], head_same[1]};

  assign alu_dst = head_dst_valid & head_dst_alu;
  assign partial = head_mask != 8'hFF;

  // The reads of a bank are counted as "at least 1, 2, 3", which the budget
  // check can use directly.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [2:0] in_bank;

      own[b] = alu_dst & (head_dst_bank == 2'(b));
      for (int s = 0; s < 3; s++) begin
        in_bank[s] = leader[s] & (check_src_bank[s] == 2'(b));
      end
      reads_at_least[b][1] = |in_bank;
      reads_at_least[b][2] = (in_bank[0] & in_bank[1]) | (in_bank[0] & in_bank[2]) | (in_bank[1] & in_bank[2]);
      reads_at_least[b][3] = &in_bank;
      own_demand[b]        = 2'd0;
      if (first && own[b]) begin
        own_demand[b] = {1'b0, window_mask[11]} + {1'b0, partial & window_mask[13]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Budget check
  // ---------------------------------------------------------------------------

  // C = min(R, W) + A, with both terms in registers. The room left for reads,
  // B - C less the instruction's own reservations, comes from registers and
  // the head alone, so the bypass result only meets it in the last gates.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [6:0] room;
      logic [3:0] fits;

      room = {2'd0, budget[b]} - {2'd0, capped[b]} - {2'd0, reserved[b]} - {5'd0, own_demand[b]};
      for (int k = 0; k < 4; k++) begin
        fits[k] = !room[6] & (room[5:0] >= 6'(k));
      end
      pass[b]    = ((capped[b] == 5'd0) & (reserved[b] == 5'd0))
                 | (fits[0] & (fits[1] | !reads_at_least[b][1]) & (fits[2] | !reads_at_least[b][2])
                    & (fits[3] | !reads_at_least[b][3]));
      bank_ok[b] = pass[b] | (!reads_at_least[b][1] & (own_demand[b] == 2'd0));
      own_ok[b]  = ((capped[b] == 5'd0) & (reserved[b] == 5'd0)) | fits[0] | (own_demand[b] == 2'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  assign credit_ok  = !alu_dst | (credit[head_dst_bank] != 3'd0);
  assign free       = ~busy | take;
  assign free_first = free & ~(free - COLLECTORS'(1));

  // Nothing is granted in the two cycles after a window change, while the
  // reservation count is summed again.
  assign pause      = window_update | window_fix;
  // A split grant still needs room for the destination's own reservations, so
  // that only reads are ever left behind and C stays within the budget.
  assign allocate   = first & !pause & credit_ok & (|free) & (split_enable ? (&own_ok) : (&bank_ok));
  assign retry      = remainder & !pause;
  assign active     = allocate | retry;
  assign read_grant = {4{active}} & pass;

  // Decoded rather than indexed, so that the fields of an empty head cannot
  // make a request unknown in simulation
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_request[s] = leader[s] & (|(read_grant & (4'd1 << check_src_bank[s])));
    end
  end

  assign remaining       = leader & ~slot_request;
  assign pop             = active & (remaining == 3'd0);
  assign grant_collector = remainder ? remainder_collector : free_first;

  // The collector that a first grant would take. Its payload clock gates open
  // on this rather than on the grant, which keeps the grant off their enables.
  assign next_collector = {COLLECTORS{first}} & free_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder           <= 1'b0;
      remainder_reads     <= 3'd0;
      remainder_collector <= '0;
    end else begin
      if (active) begin
        remainder       <= remaining != 3'd0;
        remainder_reads <= remaining;
      end
      if (allocate) begin
        remainder_collector <= free_first;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeline
  // ---------------------------------------------------------------------------

  // A full-mask ALU destination reserves its write at offset 11. A partial
  // one reserves its read there and its merged write at offset 13.
  assign reserve_write = {4{allocate}} & own;
  assign reserve_merge = reserve_write & {4{partial}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeline <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 1; k < DEPTH; k++) begin
          timeline[b][k] <= timeline[b][k+1];
        end
        timeline[b][10]    <= timeline[b][11] + {1'b0, reserve_write[b]};
        timeline[b][DEPTH] <= {1'b0, reserve_merge[b]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reserved writes in the window
  // ---------------------------------------------------------------------------

  // A[b] loses slot 1 and gains slot W + 1 each cycle. A reservation made now
  // at offset k is at slot k - 1 in the next cycle, so it joins when k <= W + 1.
  // After a window change A[b] is summed again over the slots as they will
  // stand in the next cycle. The sum is registered and taken in that cycle
  // in place of A[b], so grants pause for two cycles.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] edge_slot;
      logic [4:0] entering;
      logic [4:0] base;

      edge_slot     = 2'd0;
      window_sum[b] = 5'd0;
      for (int k = 2; k <= DEPTH; k++) begin
        logic below;
        logic at_edge;

        below         = (k == 2) | window_mask[k-1];
        at_edge       = below & !window_mask[k];
        window_sum[b] = window_sum[b] + ({2'd0, below & timeline[b][k][1], below & timeline[b][k][0]});
        edge_slot     = edge_slot | ({2{at_edge}} & timeline[b][k]);
      end

      base              = window_fix ? window_total[b] : reserved[b];
      entering          = {4'd0, own[b] & window_mask[10]} + {4'd0, own[b] & partial & window_mask[12]};
      reserved_idle[b]  = base + {3'd0, edge_slot} - {3'd0, timeline[b][1]};
      reserved_taken[b] = reserved_idle[b] + entering;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_fix <= 1'b0;
    end else begin
      window_fix <= window_update;
    end
  end

  always_ff @(posedge clk) begin
    if (window_update) begin
      window_total <= window_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Granted reads in the window
  // ---------------------------------------------------------------------------

  // R[b] changes by x = granted reads - performed read, -1 <= x <= 3. Both
  // R + x and min(R + x, W) are formed for every x from registers, the four
  // outcomes of grant and performed read are chosen from them, and those two
  // late signals only select one. H = W - R + 1 is kept beside R, so that
  // min(R + x, W) needs only H >= x. H is formed again from W after a window
  // change, within the grant pause. The register file reports a window change
  // after every reset, and the reset value of H only has to give min(0, W).
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] granted;

      fresh_headroom[b] = {1'b0, window} - {2'd0, reads[b]} + 6'd1;
      for (int x = 0; x < 5; x++) begin
        logic [4:0] sum;

        sum                 = {1'b0, reads[b]} + 5'(x) - 5'd1;
        reads_step[b][x]    = sum[3:0];
        capped_step[b][x]   = (!headroom[b][5] & (headroom[b][4:0] >= 5'(x))) ? sum : window;
        headroom_step[b][x] = headroom[b] - 6'(x) + 6'd1;
      end

      granted[0] = !reads_at_least[b][1];
      granted[1] = reads_at_least[b][1] & !reads_at_least[b][2];
      granted[2] = reads_at_least[b][2] & !reads_at_least[b][3];
      granted[3] = reads_at_least[b][3];

      // Index 0 of each pair is without a read performed in this cycle,
      // index 1 with one
      reads_read[b]    = '0;
      capped_read[b]   = '0;
      headroom_read[b] = '0;
      for (int x = 0; x < 4; x++) begin
        reads_read[b][0]    = reads_read[b][0]    | ({4{granted[x]}} & reads_step[b][x+1]);
        reads_read[b][1]    = reads_read[b][1]    | ({4{granted[x]}} & reads_step[b][x]);
        capped_read[b][0]   = capped_read[b][0]   | ({5{granted[x]}} & capped_step[b][x+1]);
        capped_read[b][1]   = capped_read[b][1]   | ({5{granted[x]}} & capped_step[b][x]);
        headroom_read[b][0] = headroom_read[b][0] | ({6{granted[x]}} & headroom_step[b][x+1]);
        headroom_read[b][1] = headroom_read[b][1] | ({6{granted[x]}} & headroom_step[b][x]);
      end
      reads_idle[b]    = {reads_step[b][0], reads_step[b][1]};
      capped_idle[b]   = {capped_step[b][0], capped_step[b][1]};
      headroom_idle[b] = {headroom_step[b][0], headroom_step[b][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads    <= '0;
      capped   <= '0;
      headroom <= {4{6'd1}};
      reserved <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        reads[b]    <= read_grant[b] ? reads_read[b][read_done[b]] : reads_idle[b][read_done[b]];
        capped[b]   <= read_grant[b] ? capped_read[b][read_done[b]] : capped_idle[b][read_done[b]];
        if (window_update) begin
          headroom[b] <= read_done[b] ? fresh_headroom[b] + 6'd1 : fresh_headroom[b];
        end else begin
          headroom[b] <= read_grant[b] ? headroom_read[b][read_done[b]] : headroom_idle[b][read_done[b]];
        end
        reserved[b] <= allocate ? reserved_taken[b] : reserved_idle[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{3'd4}};
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[b] <= credit[b] - {2'd0, reserve_write[b]} + {2'd0, credit_return[b]};
      end
    end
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
      for (int b = 0; b < 4; b++) begin
        logic [4:0] current_sum;

        current_sum = {3'd0, timeline[b][1]};
        for (int k = 2; k <= DEPTH; k++) begin
          if (window_mask[k]) begin
            current_sum = current_sum + {3'd0, timeline[b][k]};
          end
        end
        assert (credit[b] <= 3'd4);
        assert (!(reserve_write[b] && credit[b] == 3'd0));
        assert (!(credit_return[b] && credit[b] == 3'd4 && !reserve_write[b]));
        assert (!(read_done[b] && reads[b] == 4'd0));
        assert (reserved[b] == current_sum || pause);
        assert (capped[b] == (({1'b0, reads[b]} <= window) ? {1'b0, reads[b]} : window) || pause);
        assert (headroom[b] == {1'b0, window} - {2'd0, reads[b]} + 6'd1 || window_update);
      end
      assert (!(allocate && retry));
      assert ((grant_collector & (grant_collector - 1'b1)) == '0);
    end
  end

endmodule
