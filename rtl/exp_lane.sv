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
  // The interpolation is y = level - floor(step * fraction / 8), which is
  // ~(~level + floor(step * fraction / 8)) on 16 bits. The rows of
  // 8 * ~level + step * fraction are brought to a sum and a carry vector
  // here, so the last stage holds one add. The carry vector is zero in bits
  // 2:0, so the low sum bits never carry and both vectors keep bits 18:3.
  logic [15:0] level;
  logic [11:0] step;
  logic [18:0] level_row;
  logic [18:0] product_rows [3];
  logic [18:0] product_sum;
  logic [18:0] product_carry;
  logic [15:0] table_sum;
  logic [11:0] table_carry;  // bits 14:3 of the carry vector

  assign level = LEVEL_TABLE[grid_index];
  assign step  = STEP_TABLE[grid_index];

  assign level_row = {~level, 3'b000};

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      product_rows[b] = grid_fraction[b] ? 19'(step) << b : '0;
    end
  end

  assign product_sum   = product_rows[0] ^ product_rows[1] ^ product_rows[2];
  assign product_carry = 19'(product_rows[0] & product_rows[1] | (product_rows[0] | product_rows[1]) & product_rows[2]) << 1;

  always_ff @(posedge clk) begin
    table_sum   <= 16'((level_row ^ product_sum ^ product_carry) >> 3);
    table_carry <= 12'((level_row & product_sum | (level_row | product_sum) & product_carry) >> 2);
  end

  // INTERPOLATE
  always_ff @(posedge clk) begin
    exp_value <= ~(table_sum + 16'(table_carry));
  end

endmodule
