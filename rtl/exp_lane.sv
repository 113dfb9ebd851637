// Exponential lane mapping one layer SINR to exp(-SINR/beta) by table interpolation.
module exp_lane
  import exp_table_pkg::*;
(
  input  logic        clk,
  input  logic [11:0] sinr,       // signed, 1/16 dB
  input  logic [11:0] beta,       // signed, 1/16 dB
  output logic [15:0] exp_value   // fraction of 65536
);

  // The lane reads level E[i] and step E[i] - E[i+1] from two tables. Both
  // end in a run of zeros, so they are padded with zeros to the full index
  // range. The largest step is 2770, so 12 bits hold every step.
  localparam int DEPTH = 128;

  typedef logic [15:0] level_table_t [0:DEPTH-1];
  typedef logic [11:0] step_table_t [0:DEPTH-1];

  function automatic level_table_t build_level_table();
    level_table_t levels;
    for (int k = 0; k < DEPTH; k++) begin
      levels[k] = k < ENTRIES ? EXP_TABLE[k] : 16'd0;
    end
    return levels;
  endfunction

  function automatic step_table_t build_step_table();
    step_table_t steps;
    for (int k = 0; k < DEPTH; k++) begin
      steps[k] = k < ENTRIES - 1 ? 12'(EXP_TABLE[k] - EXP_TABLE[k + 1]) : 12'd0;
    end
    return steps;
  endfunction

  localparam level_table_t LEVEL_TABLE = build_level_table();
  localparam step_table_t STEP_TABLE = build_step_table();

  localparam logic signed [12:0] OFFSET_LOW  = -13'sd512;
  localparam logic signed [12:0] OFFSET_HIGH = 13'sd255;

  // SUBTRACT AND CLAMP
  logic signed [12:0] offset;
  logic [9:0]         grid_point;
  logic [6:0]         grid_index;
  logic [2:0]         grid_fraction;

  assign offset = {sinr[11], sinr} - {beta[11], beta};

  always_comb begin
    if (offset < OFFSET_LOW) begin
      grid_point = 10'd0;
    end else if (offset > OFFSET_HIGH) begin
      grid_point = 10'd767;
    end else begin
      grid_point = offset[9:0] + 10'd512;
    end
  end

  always_ff @(posedge clk) begin
    grid_index <= grid_point[9:3];
    grid_fraction <= grid_point[2:0];
  end

  // TABLE READ
  logic [15:0] level;
  logic [11:0] step;
  logic [2:0]  fraction;

  always_ff @(posedge clk) begin
    level <= LEVEL_TABLE[grid_index];
    step <= STEP_TABLE[grid_index];
    fraction <= grid_fraction;
  end

  // INTERPOLATE
  logic [11:0] step_scaled;

  assign step_scaled = 12'((15'(step) * 15'(fraction)) >> 3);

  always_ff @(posedge clk) begin
    exp_value <= level - 16'(step_scaled);
  end

endmodule
