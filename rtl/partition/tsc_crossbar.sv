// ----------------------------------------------------------------------------
// tsc_crossbar.sv   Fixed-rotation crossbar between stages and banks
// ----------------------------------------------------------------------------

module tsc_crossbar (
  input  logic [7:0]      phase,
  input  logic [7:0]      stage_valid,
  input  logic [7:0][7:0] stage_address,
  input  logic [7:0][2:0] stage_byte_select,
  output logic [7:0][7:0] stage_bin,
  output logic [7:0]      bank_request,
  output logic [7:0][7:0] bank_address,
  output logic [7:0][2:0] bank_byte_select,
  input  logic [7:0][7:0] bank_bin
);

  // In run cycle c, level L is in cycle A with a document of bank
  // (c - 3L) mod 8 and in cycle C with one of bank (c - 2 - 3L) mod 8.
  // Both are one-hot AND-OR selects on the phase bits.
  always_comb begin
    bank_request     = '0;
    bank_address     = '0;
    bank_byte_select = '0;
    stage_bin        = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int level = 0; level < 8; level++) begin
        bank_request[bank]     |= phase[(bank + 3*level) % 8] & stage_valid[level];
        bank_address[bank]     |= {8{phase[(bank + 3*level) % 8]}} & stage_address[level];
        bank_byte_select[bank] |= {3{phase[(bank + 3*level) % 8]}} & stage_byte_select[level];
        stage_bin[level]       |= {8{phase[(bank + 3*level + 2) % 8]}} & bank_bin[bank];
      end
    end
  end

endmodule
