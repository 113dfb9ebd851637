// CQI slice holding the lanes, the accumulator and the active tables of one CQI.
module cqi_slice #(
  parameter int CQI         = 1,
  parameter int LANE_GROUPS = 3,
  parameter bit LOCAL_COPY  = 1'b1   // register the feed bus on arrival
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

  // LOCAL FEED COPY
  // The feed bus crosses the whole slice array, so the slice registers it on
  // arrival and the lanes start from this copy one edge later.
  logic                        lane_clk;
  logic                        lane_enable;
  logic                        local_valid;
  logic                        local_pass;
  logic                        local_first;
  logic                        local_last;
  logic [1:0]                  local_rank;
  logic [LANE_GROUPS-1:0]      local_use;
  logic [12*LANE_GROUPS-1:0]   local_sinr;

  if (LOCAL_COPY) begin : g_local_copy
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        local_valid <= 1'b0;
      end else begin
        local_valid <= feed_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      local_pass <= feed_pass;
      local_first <= feed_first;
      local_last <= feed_last;
      local_rank <= feed_rank;
      local_use <= feed_use;
      local_sinr <= feed_sinr;
    end
  end else begin : g_feed_direct
    assign local_valid = feed_valid;
    assign local_pass = feed_pass;
    assign local_first = feed_first;
    assign local_last = feed_last;
    assign local_rank = feed_rank;
    assign local_use = feed_use;
    assign local_sinr = feed_sinr;
  end

  // SLOT CONTROL PIPELINE
  // Only the valid bits take the reset, because the other fields matter only
  // while their valid bit is set. The accumulator takes the fields at stage 2
  // and registers its own controls alongside the lane outputs.
  logic [2:1]                  slot_valid;
  logic [2:1]                  slot_pass;
  logic [2:1]                  slot_first;
  logic [2:1]                  slot_last;
  logic [2:1][1:0]             slot_rank;
  logic [2:1][LANE_GROUPS-1:0] slot_use;
  logic                        accumulator_busy;

  // The gate is held open during reset so that the valid bits behind it clear.
  assign lane_enable = rst || feed_valid || local_valid || slot_valid != '0 || accumulator_busy;

  clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[1], local_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    slot_pass <= {slot_pass[1], local_pass};
    slot_first <= {slot_first[1], local_first};
    slot_last <= {slot_last[1], local_last};
    slot_rank <= {slot_rank[1], local_rank};
    slot_use <= {slot_use[1], local_use};
  end

  // LANES
  logic [16*LANE_GROUPS-1:0] lane_value;

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane
    exp_lane u_lane (
      .clk       (lane_clk),
      .sinr      (local_sinr[12*g +: 12]),
      .beta      (beta),
      .exp_value (lane_value[16*g +: 16])
    );
  end

  // ACCUMULATOR
  log_accumulator #(
    .LANE_GROUPS (LANE_GROUPS)
  ) u_accumulator (
    .clk           (lane_clk),
    .rst           (rst),
    .slot_valid    (slot_valid[2]),
    .slot_pass     (slot_pass[2]),
    .slot_first    (slot_first[2]),
    .slot_last     (slot_last[2]),
    .slot_rank     (slot_rank[2]),
    .slot_use      (slot_use[2]),
    .lane_value    (lane_value),
    .threshold     (threshold),
    .threshold_nsb (threshold_nsb),
    .busy          (accumulator_busy),
    .wb_pass       (wb_pass),
    .sb_pass       (sb_pass)
  );

endmodule
