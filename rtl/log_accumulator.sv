// Wideband and subband sums of one CQI in carry-save form, with their threshold tests.
module log_accumulator #(
  parameter int LANE_GROUPS = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  // SLOT ENTERING THE ACCUMULATE STAGE
  input  logic                      slot_valid,
  input  logic                      slot_pass,
  input  logic                      slot_first,
  input  logic                      slot_last,
  input  logic [1:0]                slot_rank,      // rank minus one
  input  logic [LANE_GROUPS-1:0]    slot_use,

  // LANE OUTPUTS OF THAT SLOT, ONE EDGE LATER
  input  logic [16*LANE_GROUPS-1:0] lane_value,

  // ACTIVE TABLES
  input  logic [15:0]               threshold,
  input  logic [20:0]               threshold_nsb,

  output logic                      busy,           // a slot in the accumulate or compare stage
  output logic                      wb_pass,
  output logic                      sb_pass
);

  // ACCUMULATE CONTROL
  // The selects of the accumulate stage are decoded one edge ahead, so that
  // each is a register of its own and drives one word of multiplexers.
  logic                   load_wb;
  logic                   load_sb;
  logic                   add_last;
  logic                   base_start;
  logic                   base_wb;
  logic                   base_sb;
  logic [2:0]             start_wb;     // one-hot, limit of one, two or four thresholds
  logic [2:0]             start_sb;
  logic                   third_wb;     // rank 3 adds one threshold back
  logic                   third_sb;
  logic [LANE_GROUPS-1:0] add_use;
  logic                   check_wb;
  logic                   check_sb;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_wb  <= 1'b0;
      load_sb  <= 1'b0;
      check_wb <= 1'b0;
      check_sb <= 1'b0;
    end else begin
      load_wb  <= slot_valid && !slot_pass;
      load_sb  <= slot_valid && slot_pass;
      check_wb <= load_wb && add_last;
      check_sb <= load_sb && add_last;
    end
  end

  assign busy = load_wb || load_sb || check_wb || check_sb;

  always_ff @(posedge clk) begin
    add_last    <= slot_last;
    base_start  <= slot_first;
    base_wb     <= !slot_first && !slot_pass;
    base_sb     <= !slot_first && slot_pass;
    start_wb    <= {slot_rank[1], slot_rank == 2'd1, slot_rank == 2'd0} & {3{!slot_pass}};
    start_sb    <= {slot_rank[1], slot_rank == 2'd1, slot_rank == 2'd0} & {3{slot_pass}};
    third_wb    <= slot_rank == 2'd2 && !slot_pass;
    third_sb    <= slot_rank == 2'd2 && slot_pass;
    add_use     <= slot_use;
  end

  // A sum S passes its limit L = (rank + 1) * threshold when S - L - 1 < 0.
  // Each accumulator starts at -(L + 1) on the first slot of a hypothesis or
  // subband and then adds the lane outputs, so it holds S - L - 1 throughout.
  // It is kept as a sum vector and a carry vector, modulo 2^24 for the
  // wideband (|S - L - 1| <= 2^23 with 72 terms of 16 bits and a 23-bit
  // limit) and modulo 2^19 for a subband (4 terms), and the compare needs
  // only the sign of their total.
  logic [23:0] wb_sum;
  logic [23:1] wb_carry;
  logic [18:0] sb_sum;
  logic [18:1] sb_carry;

  // START VALUE
  // -(L + 1) is ~L. For rank 3 it is taken as ~(4T) + T, which needs no add.
  logic [23:0] start_sum;
  logic [23:0] start_carry;

  assign start_sum   = ~(24'(threshold_nsb) & {24{start_wb[0]}}
                       | 24'({threshold_nsb, 1'b0}) & {24{start_wb[1]}}
                       | 24'({threshold_nsb, 2'b00}) & {24{start_wb[2]}}
                       | 24'(threshold) & {24{start_sb[0]}}
                       | 24'({threshold, 1'b0}) & {24{start_sb[1]}}
                       | 24'({threshold, 2'b00}) & {24{start_sb[2]}});
  assign start_carry = 24'(threshold_nsb) & {24{third_wb}}
                     | 24'(threshold) & {24{third_sb}};

  // ACCUMULATE
  // A slot belongs either to the stream or to the subband pass, so one
  // compressor serves both sums. Each used lane output is one row of full
  // adders, and no carry propagates along the word.
  logic [23:0] base_sum;
  logic [23:0] base_carry;
  logic [23:0] next_sum;
  logic [23:1] next_carry;

  assign base_sum   = start_sum & {24{base_start}}
                    | wb_sum & {24{base_wb}}
                    | 24'(sb_sum) & {24{base_sb}};
  assign base_carry = start_carry & {24{base_start}}
                    | {wb_carry, 1'b0} & {24{base_wb}}
                    | 24'({sb_carry, 1'b0}) & {24{base_sb}};

  always_comb begin
    logic [23:0] row;
    logic [23:0] sum_in;
    logic [23:0] carry_in;

    sum_in   = base_sum;
    carry_in = base_carry;
    for (int g = 0; g < LANE_GROUPS; g++) begin
      row        = add_use[g] ? 24'(lane_value[16*g +: 16]) : '0;
      next_sum   = sum_in ^ carry_in ^ row;
      next_carry = 23'(sum_in & carry_in | (sum_in | carry_in) & row);
      sum_in     = next_sum;
      carry_in   = {next_carry, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (load_wb) begin
      wb_sum   <= next_sum;
      wb_carry <= next_carry;
    end
    if (load_sb) begin
      sb_sum   <= next_sum[18:0];
      sb_carry <= next_carry[18:1];
    end
  end

  // THRESHOLD COMPARE
  // The sign of sum + carry is the sum of their top bits and the carry into
  // the top bit, and the carry out of a + b is set exactly when a > ~b.
  logic wb_negative;
  logic sb_negative;

  assign wb_negative = wb_sum[23] ^ wb_carry[23] ^ (wb_sum[22:0] > ~{wb_carry[22:1], 1'b0});
  assign sb_negative = sb_sum[18] ^ sb_carry[18] ^ (sb_sum[17:0] > ~{sb_carry[17:1], 1'b0});

  always_ff @(posedge clk) begin
    if (check_wb) begin
      wb_pass <= wb_negative;
    end
    if (check_sb) begin
      sb_pass <= sb_negative;
    end
  end

endmodule
