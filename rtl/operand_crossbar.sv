// =============================================================================
// operand_crossbar.sv
// Bank and writeback buses into the collector slots
// =============================================================================

module operand_crossbar #(
  parameter int COLLECTORS = 5
) (
  input  logic [3:0]                            fill_valid,
  input  logic [3:0][COLLECTORS-1:0]            fill_collector,
  input  logic [3:0][2:0]                       fill_share,
  input  logic [3:0][255:0]                     bank_data,

  input  logic [COLLECTORS-1:0]                 next_collector,
  input  logic [2:0]                            hit_alu,
  input  logic [2:0]                            hit_load,
  input  logic [255:0]                          alu_data,
  input  logic [255:0]                          load_data,

  output logic [COLLECTORS-1:0][2:0]            slot_write,
  output logic [COLLECTORS-1:0][2:0][255:0]     slot_wdata
);

  logic [2:0][255:0] bypass_data;

  // ---------------------------------------------------------------------------
  // Bypass buses
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      bypass_data[s] = hit_alu[s] ? alu_data : load_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot inputs
  // ---------------------------------------------------------------------------

  // A bank fill never meets an allocation of the same collector, so a bank
  // fill takes the slot input whenever one is present and the bypass bus
  // otherwise. The bypass is written into the collector that a grant would
  // take, granted or not, because a free collector's slots hold no value.
  always_comb begin
    for (int c = 0; c < COLLECTORS; c++) begin
      for (int s = 0; s < 3; s++) begin
        logic [3:0]   select;
        logic [255:0] from_bank;

        from_bank = '0;
        for (int b = 0; b < 4; b++) begin
          select[b] = fill_valid[b] & fill_collector[b][c] & fill_share[b][s];
          from_bank = from_bank | ({256{select[b]}} & bank_data[b]);
        end

        slot_write[c][s] = (|select) | (next_collector[c] & (hit_alu[s] | hit_load[s]));
        slot_wdata[c][s] = (|select) ? from_bank : bypass_data[s];
      end
    end
  end

endmodule
