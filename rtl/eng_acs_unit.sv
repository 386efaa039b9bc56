// Add-compare-select unit

module eng_acs_unit (
  input  logic [11:0] even_metric,
  input  logic [11:0] odd_metric,
  input  logic [7:0]  even_branch,
  input  logic [7:0]  odd_branch,
  output logic [11:0] survivor_metric,
  output logic        decision
);

  logic [11:0] even_candidate;
  logic [11:0] odd_candidate;
  logic [11:0] candidate_gap;

  // Add the branch metrics
  assign even_candidate = even_metric + {4'd0, even_branch};
  assign odd_candidate = odd_metric + {4'd0, odd_branch};

  // Compare by the sign of the modulo difference
  assign candidate_gap = odd_candidate - even_candidate;
  assign decision = candidate_gap[11];

  // Select, ties to the even predecessor
  assign survivor_metric = decision ? odd_candidate : even_candidate;

endmodule
