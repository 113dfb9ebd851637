// CQI slice holding the lanes, the accumulator and the active tables of one CQI.
module cqi_slice #(
  parameter int CQI         = 1,
  parameter int LANE_GROUPS = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // FEED BUS
  input  logic                      feed_valid,
  input  logic                      feed_pass,
  input  logic                      feed_first,
  input  logic                      feed_last,
  input  logic [1:0]                feed_rank,
  input  logic [LANE_GROUPS-1:0]    feed_use,
  input  logic [12*LANE_GROUPS-1:0] feed_sinr,

  // CONFIGURATION COPY
  input  logic                      cfg_load,
  input  logic [3:0]                cfg_cqi,
  input  logic [11:0]               cfg_beta,
  input  logic [15:0]               cfg_thr,
  input  logic [20:0]               cfg_tnsb,

  output logic                      wb_pass,
  output logic                      sb_pass
);

  // ACTIVE TABLES
  logic        config_clk;
  logic [11:0] beta;
  logic [15:0] threshold;
  logic [20:0] threshold_nsb;

  clock_gate u_config_gate (
    .clk_in      (clk),
    .enable      (cfg_load && cfg_cqi == 4'(CQI)),
    .test_enable (scan_en),
    .clk_out     (config_clk)
  );

  always_ff @(posedge config_clk) begin
    beta <= cfg_beta;
    threshold <= cfg_thr;
    threshold_nsb <= cfg_tnsb;
  end

  // SLOT CONTROL PIPELINE
  // Only the valid bits take the reset, because the other fields matter only
  // while their valid bit is set.
  logic                        lane_clk;
  logic                        lane_enable;
  logic [3:1]                  slot_valid;
  logic [3:1]                  slot_pass;
  logic [3:1]                  slot_first;
  logic [3:1]                  slot_last;
  logic [3:1][1:0]             slot_rank;
  logic [3:1][LANE_GROUPS-1:0] slot_use;
  logic                        check_valid;
  logic                        check_pass;
  logic [1:0]                  check_rank;

  // The gate is held open during reset so that the valid bits behind it clear.
  assign lane_enable = rst || feed_valid || slot_valid != '0 || check_valid;

  clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      slot_valid <= '0;
      check_valid <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[2:1], feed_valid};
      check_valid <= slot_valid[3] && slot_last[3];
    end
  end

  always_ff @(posedge lane_clk) begin
    slot_pass <= {slot_pass[2:1], feed_pass};
    slot_first <= {slot_first[2:1], feed_first};
    slot_last <= {slot_last[2:1], feed_last};
    slot_rank <= {slot_rank[2:1], feed_rank};
    slot_use <= {slot_use[2:1], feed_use};
    check_pass <= slot_pass[3];
    check_rank <= slot_rank[3];
  end

  // LANES
  logic [16*LANE_GROUPS-1:0] lane_value;

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane
    exp_lane u_lane (
      .clk       (lane_clk),
      .sinr      (feed_sinr[12*g +: 12]),
      .beta      (beta),
      .exp_value (lane_value[16*g +: 16])
    );
  end

  // ACCUMULATOR
  log_accumulator #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_accumulator (
    .clk           (lane_clk),
    .add_valid     (slot_valid[3]),
    .add_pass      (slot_pass[3]),
    .add_first     (slot_first[3]),
    .add_use       (slot_use[3]),
    .lane_value    (lane_value),
    .check_valid   (check_valid),
    .check_pass    (check_pass),
    .check_rank    (check_rank),
    .threshold     (threshold),
    .threshold_nsb (threshold_nsb),
    .wb_pass       (wb_pass),
    .sb_pass       (sb_pass)
  );

endmodule
