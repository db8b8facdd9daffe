module mfib_part_pivot_encoder (
  input  logic [63:0] request,
  output logic        found,
  output logic [5:0]  index
);

  logic [7:0]      group_found;
  logic [7:0][2:0] group_lowest;
  logic [7:0]      group_first;
  logic [7:0]      group_earlier;
  logic [2:0]      first_lowest;

  // lowest set bit of eight, as a tree of halves
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [3:0] half;
    logic [1:0] pair;
    lowest_of_eight[2] = bits[3:0] == '0;
    half = lowest_of_eight[2] ? bits[7:4] : bits[3:0];
    lowest_of_eight[1] = half[1:0] == '0;
    pair = lowest_of_eight[1] ? half[3:2] : half[1:0];
    lowest_of_eight[0] = pair == 2'b10;
  endfunction

  for (genvar group = 0; group < 8; group++) begin : g_group
    assign group_found[group]  = request[8*group +: 8] != '0;
    assign group_lowest[group] = lowest_of_eight(request[8*group +: 8]);
  end

  // first group with a request, one-hot
  assign group_earlier[0] = 1'b0;

  for (genvar group = 1; group < 8; group++) begin : g_earlier
    assign group_earlier[group] = group_found[group-1:0] != '0;
  end

  assign group_first = group_found & ~group_earlier;

  always_comb begin
    first_lowest = '0;
    for (int group = 0; group < 8; group++) begin
      first_lowest = first_lowest | (group_lowest[group] & {3{group_first[group]}});
    end
  end

  assign found = group_found != '0;
  assign index = {lowest_of_eight(group_found), first_lowest};

endmodule
