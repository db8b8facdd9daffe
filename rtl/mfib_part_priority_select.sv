module mfib_part_priority_select (
  input  logic [3:0]       candidate_hit,
  input  logic [3:0][12:0] candidate_priority,
  output logic             winner_hit,
  output logic [3:0]       winner_select,
  output logic [12:0]      winner_priority
);

  logic [3:0][3:0] ahead;

  // pairwise order, a tie goes to the lower candidate
  always_comb begin
    ahead = '1;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        ahead[first][second] = candidate_priority[first] >= candidate_priority[second];
        ahead[second][first] = !ahead[first][second];
      end
    end
  end

  // winner ahead of every other hit
  always_comb begin
    winner_priority = '0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      winner_select[candidate] = candidate_hit[candidate] && (ahead[candidate] | ~candidate_hit) == '1;
      winner_priority = winner_priority | (candidate_priority[candidate] & {13{winner_select[candidate]}});
    end
  end

  assign winner_hit = candidate_hit != '0;

endmodule
