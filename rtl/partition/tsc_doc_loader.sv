// ----------------------------------------------------------------------------
// tsc_doc_loader.sv   Document beat to four feature banks
// ----------------------------------------------------------------------------

module tsc_doc_loader (
  input  logic             valid,
  input  logic [8:0]       beat,
  input  logic [255:0]     data,
  output logic [7:0]       bank_write,
  output logic [7:0]       write_address,
  output logic [7:0][63:0] write_data
);

  // Lane j of beat (g, w) is document 4g + j, held in bank (4g + j) mod 8 at
  // word (g / 2) * 32 + w. An even group fills banks 0-3, an odd one 4-7.
  assign bank_write    = {{4{valid & beat[5]}}, {4{valid & ~beat[5]}}};
  assign write_address = {beat[8:6], beat[4:0]};

  for (genvar bank = 0; bank < 8; bank++) begin : g_lane
    assign write_data[bank] = data[64*(bank % 4) +: 64];
  end

endmodule
