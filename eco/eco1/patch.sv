// Netlist patch of the tie rule, on the register outputs of the A0 rate search.
module eco1_patch (
  input  logic        rate_valid_n,
  input  logic [3:0]  rate_err_n,
  input  logic [17:0] rate_value_n,
  input  logic [1:0]  rate_rank_n,
  input  logic [5:0]  rate_precoder_n,
  input  logic        best_valid_n,
  input  logic        report_closed_n,
  input  logic [17:0] best_rate_n,
  input  logic [1:0]  best_rank_n,
  input  logic [5:0]  best_precoder_n,
  output logic        best_valid_seen_n
);

  // Every input is the QN side of its register, so each one reads inverted.
  logic       eligible;
  logic       held;
  logic       equal_rate;
  logic       lower_tag;
  logic       tie;

  assign eligible   = !rate_valid_n && rate_err_n == 4'hf;
  assign held       = !best_valid_n && report_closed_n;
  assign equal_rate = rate_value_n == best_rate_n;
  assign lower_tag  = {rate_rank_n, rate_precoder_n} > {best_rank_n, best_precoder_n};
  assign tie        = eligible && held && equal_rate && lower_tag;

  // A tie hides the held best from the A0 compare, which then takes the candidate.
  assign best_valid_seen_n = best_valid_n || tie;

endmodule
