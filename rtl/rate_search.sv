// Rate search giving each hypothesis its wideband CQI and rate and keeping the best of each report.
module rate_search (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // HYPOTHESIS
  input  logic        hyp_valid,
  input  logic [15:1] wb_pass,
  input  logic [5:0]  hyp_precoder,
  input  logic [1:0]  hyp_rank,       // rank minus one
  input  logic [3:0]  hyp_err,        // e_index, e_tag, e_early, e_over
  input  logic [10:0] hyp_addr,
  input  logic        hyp_last,
  input  logic        hyp_bank,

  // CONFIGURATION COPY
  input  logic        cfg_load,
  input  logic [3:0]  cfg_cqi,
  input  logic [15:0] cfg_se,

  // RESULT WORD
  output logic [47:0] res_word,
  output logic        res_strobe,

  // REPORT WINNER
  output logic        win_strobe,
  output logic        win_found,
  output logic [5:0]  win_precoder,
  output logic [1:0]  win_rank,
  output logic [3:0]  win_cqi,
  output logic [17:0] win_rate,
  output logic [10:0] win_addr,
  output logic        win_bank
);

  // SPECTRAL EFFICIENCY TABLE
  logic [15:1][15:0] se_table;

  for (genvar c = 1; c <= 15; c++) begin : g_se
    logic        se_clk;
    logic [15:0] se_entry;

    clock_gate u_se_gate (
      .clk_in      (clk),
      .enable      (cfg_load && cfg_cqi == 4'(c)),
      .test_enable (scan_en),
      .clk_out     (se_clk)
    );

    always_ff @(posedge se_clk) begin
      se_entry <= cfg_se;
    end

    assign se_table[c] = se_entry;
  end

  // PRIORITY ENCODE
  // The highest passing CQI is registered one-hot, so that it selects its
  // spectral efficiency without a decoder in front of the rate multiply.
  logic [15:1] highest_pass;
  logic        encode_valid;
  logic [15:1] encode_select;
  logic [5:0]  encode_precoder;
  logic [1:0]  encode_rank;
  logic [3:0]  encode_err;
  logic [10:0] encode_addr;
  logic        encode_last;
  logic        encode_bank;

  always_comb begin
    logic higher;

    higher = 1'b0;
    for (int c = 15; c >= 1; c--) begin
      highest_pass[c] = wb_pass[c] && !higher;
      higher = higher || wb_pass[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_valid <= 1'b0;
    end else begin
      encode_valid <= hyp_valid;
    end
  end

  always_ff @(posedge clk) begin
    encode_select <= highest_pass;
    encode_precoder <= hyp_precoder;
    encode_rank <= hyp_rank;
    encode_err <= hyp_err;
    encode_addr <= hyp_addr;
    encode_last <= hyp_last;
    encode_bank <= hyp_bank;
  end

  // RATE
  logic [15:0] se_selected;
  logic [3:0]  encode_cqi;
  logic [17:0] rate_next;
  logic        rate_valid;
  logic [17:0] rate_value;
  logic [3:0]  rate_cqi;
  logic [5:0]  rate_precoder;
  logic [1:0]  rate_rank;
  logic [3:0]  rate_err;
  logic [10:0] rate_addr;
  logic        rate_last;
  logic        rate_bank;

  always_comb begin
    se_selected = '0;
    encode_cqi = '0;
    for (int c = 1; c <= 15; c++) begin
      se_selected = se_selected | se_table[c] & {16{encode_select[c]}};
      encode_cqi = encode_cqi | 4'(c) & {4{encode_select[c]}};
    end
  end

  always_comb begin
    case (encode_rank)
      2'd0:    rate_next = 18'(se_selected);
      2'd1:    rate_next = {1'b0, se_selected, 1'b0};
      2'd2:    rate_next = {1'b0, se_selected, 1'b0} + 18'(se_selected);
      default: rate_next = {se_selected, 2'b00};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_valid <= 1'b0;
    end else begin
      rate_valid <= encode_valid;
    end
  end

  always_ff @(posedge clk) begin
    rate_value <= rate_next;
    rate_cqi <= encode_cqi;
    rate_precoder <= encode_precoder;
    rate_rank <= encode_rank;
    rate_err <= encode_err;
    rate_addr <= encode_addr;
    rate_last <= encode_last;
    rate_bank <= encode_bank;
  end

  // RUNNING-BEST COMPARE
  // The best of a report that closed at the last edge is no longer held, so the
  // first hypothesis of the next report compares against an empty best.
  logic        best_valid;
  logic        report_closed;
  logic        best_held;
  logic        take_candidate;
  logic [5:0]  best_precoder;
  logic [1:0]  best_rank;
  logic [3:0]  best_cqi;
  logic [17:0] best_rate;
  logic [10:0] best_addr;

  assign best_held = best_valid && !report_closed;

  always_comb begin
    take_candidate = 1'b0;
    if (rate_valid && rate_err == '0) begin
      if (!best_held || rate_value > best_rate) begin
        take_candidate = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      report_closed <= 1'b0;
    end else begin
      best_valid <= take_candidate || best_held;
      report_closed <= rate_valid && rate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_candidate) begin
      best_precoder <= rate_precoder;
      best_rank <= rate_rank;
      best_cqi <= rate_cqi;
      best_rate <= rate_value;
      best_addr <= rate_addr;
    end
  end

  // RESULT WORD
  logic        result_bank;
  logic [5:0]  result_precoder;
  logic [1:0]  result_rank;
  logic [3:0]  result_cqi;
  logic [17:0] result_rate;
  logic [3:0]  result_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_strobe <= 1'b0;
    end else begin
      res_strobe <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_bank <= rate_bank;
    result_precoder <= rate_precoder;
    result_rank <= rate_rank;
    result_cqi <= rate_cqi;
    result_rate <= rate_value;
    result_err <= rate_err;
  end

  assign res_word = {2'd0, result_bank, result_precoder, result_rank, result_cqi,
                     result_rate, result_err, 11'd0};

  // REPORT WINNER
  // The winner is valid with the result word of the closing hypothesis. Its
  // fields read zero when the report had no eligible hypothesis.
  assign win_strobe = report_closed;
  assign win_found = best_valid;
  assign win_precoder = best_valid ? best_precoder : '0;
  assign win_rank = best_valid ? best_rank : '0;
  assign win_cqi = best_valid ? best_cqi : '0;
  assign win_rate = best_valid ? best_rate : '0;
  assign win_addr = best_addr;
  assign win_bank = result_bank;

endmodule
