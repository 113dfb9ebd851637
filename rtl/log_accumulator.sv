// Wideband and subband sums of one CQI and their threshold compares.
module log_accumulator #(
  parameter int LANE_GROUPS = 2
) (
  input  logic                      clk,

  // ACCUMULATE STAGE
  input  logic                      add_valid,
  input  logic                      add_pass,
  input  logic                      add_first,
  input  logic [LANE_GROUPS-1:0]    add_use,
  input  logic [16*LANE_GROUPS-1:0] lane_value,

  // COMPARE STAGE
  input  logic                      check_valid,
  input  logic                      check_pass,
  input  logic [1:0]                check_rank,     // rank minus one
  input  logic [15:0]               threshold,
  input  logic [20:0]               threshold_nsb,

  output logic                      wb_pass,
  output logic                      sb_pass
);

  logic [22:0] wb_sum;
  logic [17:0] sb_sum;

  // ACCUMULATE
  // A slot belongs either to the stream or to the subband pass, so one adder
  // serves both sums.
  logic [22:0] sum_base;
  logic [22:0] sum_next;

  always_comb begin
    if (add_first) begin
      sum_base = '0;
    end else if (add_pass) begin
      sum_base = 23'(sb_sum);
    end else begin
      sum_base = wb_sum;
    end
  end

  always_comb begin
    sum_next = sum_base;
    for (int g = 0; g < LANE_GROUPS; g++) begin
      if (add_use[g]) begin
        sum_next = sum_next + 23'(lane_value[16*g +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid && !add_pass) begin
      wb_sum <= sum_next;
    end
    if (add_valid && add_pass) begin
      sb_sum <= sum_next[17:0];
    end
  end

  // THRESHOLD COMPARE
  logic [20:0] check_threshold;
  logic [22:0] check_sum;
  logic [22:0] check_limit;

  assign check_threshold = check_pass ? 21'(threshold) : threshold_nsb;
  assign check_sum = check_pass ? 23'(sb_sum) : wb_sum;

  always_comb begin
    case (check_rank)
      2'd0:    check_limit = 23'(check_threshold);
      2'd1:    check_limit = {1'b0, check_threshold, 1'b0};
      2'd2:    check_limit = {1'b0, check_threshold, 1'b0} + 23'(check_threshold);
      default: check_limit = {check_threshold, 2'b00};
    endcase
  end

  always_ff @(posedge clk) begin
    if (check_valid && !check_pass) begin
      wb_pass <= check_sum <= check_limit;
    end
    if (check_valid && check_pass) begin
      sb_pass <= check_sum <= check_limit;
    end
  end

endmodule
