// Netlist patch of the rank-restriction bitmap, on register outputs of the A0 ingress and rate search.
module eco2_patch (
  input  logic       in_valid_n,
  input  logic [4:0] in_code_n,             // in_head[63:59]
  input  logic [3:0] in_body_n,
  input  logic       table_reset_n,
  input  logic       dirty_n,
  input  logic       copy_busy_n,
  input  logic [3:0] copy_cqi_n,
  input  logic [3:0] shadow_restrict_n,
  input  logic [3:0] cfg_restrict_n,
  input  logic [1:0] rate_rank_n,
  input  logic       rate_err_n,            // e_over
  output logic [3:0] shadow_restrict_d,
  output logic [3:0] cfg_restrict_d,
  output logic       dirty_seen_n,
  output logic       rate_err_seen_n
);

  // Every input is the QN side of its register, so each one reads inverted.
  logic       write_restrict;
  logic       copy_last;
  logic [3:0] shadow_restrict;
  logic [3:0] cfg_restrict;
  logic       restricted;

  assign write_restrict  = !in_valid_n && in_code_n == 5'b01011;
  assign copy_last       = !copy_busy_n && copy_cqi_n == 4'b0000;
  assign shadow_restrict = ~shadow_restrict_n;
  assign cfg_restrict    = ~cfg_restrict_n;
  assign restricted      = cfg_restrict[~rate_rank_n];

  // SHADOW AND ACTIVE BITMAP
  assign shadow_restrict_d = !table_reset_n ? 4'd0 : write_restrict ? ~in_body_n : shadow_restrict;
  assign cfg_restrict_d    = copy_last ? shadow_restrict : cfg_restrict;

  // A code-4 word reads as a dirty table to the A0 copy control.
  assign dirty_seen_n = dirty_n && !write_restrict;

  // A restricted hypothesis reads as one in error to the A0 compare.
  assign rate_err_seen_n = rate_err_n && !restricted;

endmodule
