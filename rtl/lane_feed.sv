// Lane feed register that splits stream and pass words into lane slots.
module lane_feed #(
  parameter int LANE_GROUPS = 3,
  parameter bit LOCAL_COPY  = 1'b1   // the slices register the feed bus on arrival
) (
  input  logic                      clk,
  input  logic                      rst,

  // STREAM WORDS
  input  logic                      word_valid,
  input  logic                      word_first,
  input  logic                      word_close,
  input  logic [1:0]                word_rank,
  input  logic [47:0]               word_sinr,
  input  logic [5:0]                word_precoder,
  input  logic [3:0]                word_error,
  input  logic [10:0]               word_first_number,
  input  logic                      word_report_end,
  input  logic                      word_bank,

  // PASS WORDS
  input  logic                      read_valid,
  input  logic [47:0]               read_sinr,
  input  logic [1:0]                pass_rank,

  // FEED BUS
  output logic                      feed_valid,
  output logic                      feed_pass,
  output logic                      feed_first,
  output logic                      feed_last,
  output logic [1:0]                feed_rank,
  output logic [LANE_GROUPS-1:0]    feed_use,
  output logic [12*LANE_GROUPS-1:0] feed_sinr,

  // HYPOTHESIS AT THE SLICE OUTPUTS
  output logic                      hyp_valid,
  output logic [5:0]                hyp_precoder,
  output logic [1:0]                hyp_rank,
  output logic [3:0]                hyp_err,
  output logic [10:0]               hyp_addr,
  output logic                      hyp_last,
  output logic                      hyp_bank,

  // SUBBAND AT THE SLICE OUTPUTS
  output logic                      subband_valid
);

  localparam int SLOT_BITS  = 12 * LANE_GROUPS;
  localparam int REST_BITS  = 48 - SLOT_BITS;
  localparam int MAX_SLOTS  = (4 + LANE_GROUPS - 1) / LANE_GROUPS;
  localparam int COUNT_BITS = MAX_SLOTS > 2 ? 2 : 1;
  localparam int INFO_BITS  = 25;
  localparam int DELAY      = LOCAL_COPY ? 6 : 5;  // feed register to the registered slice compare

  function automatic logic [2:0] slots_of(input logic [1:0] rank);
    return 3'((int'(rank) + LANE_GROUPS) / LANE_GROUPS);
  endfunction

  function automatic logic [LANE_GROUPS-1:0] use_of(input logic [2:0] slot, input logic [1:0] rank);
    for (int g = 0; g < LANE_GROUPS; g++) begin
      use_of[g] = int'(slot) * LANE_GROUPS + g <= int'(rank);
    end
  endfunction

  // INCOMING WORD
  // The schedule never offers a stream word and a pass word together, and
  // never while a word still has slots to feed.

  logic        incoming;
  logic        incoming_first;
  logic        incoming_close;
  logic [1:0]  incoming_rank;
  logic [47:0] incoming_sinr;
  logic [2:0]  incoming_slots;

  assign incoming       = word_valid || read_valid;
  assign incoming_first = read_valid || word_first;
  assign incoming_close = read_valid || word_close;
  assign incoming_rank  = read_valid ? pass_rank : word_rank;
  assign incoming_sinr  = read_valid ? read_sinr : word_sinr;
  assign incoming_slots = slots_of(incoming_rank);

  // REMAINING SLOTS

  logic [COUNT_BITS-1:0] slots_left;
  logic                  rest_pass;
  logic                  rest_close;
  logic [1:0]            rest_rank;
  logic [2:0]            rest_slot;
  logic [SLOT_BITS-1:0]  rest_slot_sinr;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_left <= '0;
    end else if (incoming) begin
      slots_left <= COUNT_BITS'(incoming_slots - 3'd1);
    end else if (slots_left != '0) begin
      slots_left <= slots_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming) begin
      rest_pass  <= read_valid;
      rest_close <= incoming_close;
      rest_rank  <= incoming_rank;
    end
  end

  assign rest_slot = slots_of(rest_rank) - 3'(slots_left);

  if (MAX_SLOTS > 2) begin : g_rest_shift
    logic [REST_BITS-1:0] rest_sinr;

    always_ff @(posedge clk) begin
      if (incoming) begin
        rest_sinr <= incoming_sinr[47:SLOT_BITS];
      end else begin
        rest_sinr <= rest_sinr >> SLOT_BITS;
      end
    end

    assign rest_slot_sinr = rest_sinr[SLOT_BITS-1:0];
  end else begin : g_rest_once
    // The second slot always follows the first, so no hold is needed.
    logic [REST_BITS-1:0] rest_sinr;

    always_ff @(posedge clk) begin
      rest_sinr <= incoming_sinr[47:SLOT_BITS];
    end

    assign rest_slot_sinr = SLOT_BITS'(rest_sinr);
  end

  // FEED REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      feed_pass  <= 1'b0;
      feed_first <= 1'b0;
      feed_last  <= 1'b0;
      feed_use   <= '0;
    end else if (incoming) begin
      feed_valid <= 1'b1;
      feed_pass  <= read_valid;
      feed_first <= incoming_first;
      feed_last  <= incoming_close && incoming_slots == 3'd1;
      feed_use   <= use_of(3'd0, incoming_rank);
    end else if (slots_left != '0) begin
      feed_valid <= 1'b1;
      feed_pass  <= rest_pass;
      feed_first <= 1'b0;
      feed_last  <= rest_close && slots_left == COUNT_BITS'(1);
      feed_use   <= use_of(rest_slot, rest_rank);
    end else begin
      feed_valid <= 1'b0;
      feed_pass  <= 1'b0;
      feed_first <= 1'b0;
      feed_last  <= 1'b0;
      feed_use   <= '0;
    end
  end

  always_ff @(posedge clk) begin
    feed_rank <= incoming ? incoming_rank : rest_rank;
    feed_sinr <= incoming ? incoming_sinr[SLOT_BITS-1:0] : rest_slot_sinr;
  end

  // HYPOTHESIS DELAY LINE
  // The hypothesis fields wait in rest_info until the feed register shows the
  // hypothesis's last slot, then travel with it to the slice compare.

  logic [INFO_BITS-1:0] rest_info;
  logic [INFO_BITS-1:0] line_info [1:DELAY];
  logic [DELAY:1]       line_hyp;
  logic [DELAY:1]       line_subband;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      rest_info <= {word_precoder, word_rank, word_error, word_first_number, word_report_end, word_bank};
    end
  end

  always_ff @(posedge clk) begin
    line_info[1] <= rest_info;
    for (int s = 2; s <= DELAY; s++) begin
      line_info[s] <= line_info[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_hyp     <= '0;
      line_subband <= '0;
    end else begin
      line_hyp     <= {line_hyp[DELAY-1:1], feed_valid && feed_last && !feed_pass};
      line_subband <= {line_subband[DELAY-1:1], feed_valid && feed_last && feed_pass};
    end
  end

  assign hyp_valid     = line_hyp[DELAY];
  assign subband_valid = line_subband[DELAY];
  assign {hyp_precoder, hyp_rank, hyp_err, hyp_addr, hyp_last, hyp_bank} = line_info[DELAY];

  // ASSERTIONS

  stream_word_never_waits: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    word_valid |-> !read_valid && slots_left == '0);

  pass_word_never_waits: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_valid |-> slots_left == '0);

endmodule
