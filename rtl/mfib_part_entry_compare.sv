module mfib_part_entry_compare (
  input  logic [159:0] entry,
  input  logic [71:0]  key,
  output logic         match,
  output logic         parity_error
);

  logic valid;
  logic parity_good;
  logic key_equal;

  assign valid       = entry[157];
  assign parity_good = (^{entry[158], entry[78:0]}) == 1'b0 && (^{entry[159], entry[157:79]}) == 1'b0;
  assign key_equal   = ((key ^ entry[71:0]) & entry[143:72]) == '0;

  assign match        = valid && parity_good && key_equal;
  assign parity_error = valid && !parity_good;

endmodule
