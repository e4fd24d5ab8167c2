module hop_egress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_next_valid,
  input  logic [1234:0] in_code,
  output logic          out_valid,
  output logic [1087:0] out_flit,
  output logic [4:0]    out_corrected,
  output logic          out_uncorrectable
);

  localparam int LAND_GATES = 5;
  localparam int LAND_SLICE = (1235 + LAND_GATES - 1) / LAND_GATES;
  localparam int CORRECT_WIDTH = 1130;
  localparam int CORRECT_GATES = 4;
  localparam int CORRECT_SLICE = (CORRECT_WIDTH + CORRECT_GATES - 1) / CORRECT_GATES;
  localparam int OUT_GATES = 4;
  localparam int OUT_SLICE = 1088 / OUT_GATES;

  // land
  // the valid comes a cycle ahead of the codeword, so that the land bank's
  // clock gate is enabled from a register on this side of the boundary
  logic          land_enable;
  logic          land_valid;
  logic [1234:0] land_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_enable <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      land_enable <= in_next_valid;
      land_valid <= land_enable;
    end
  end

  for (genvar gate = 0; gate < LAND_GATES; gate++) begin : g_land
    localparam int LOW = gate * LAND_SLICE;
    localparam int HIGH = (LOW + LAND_SLICE > 1235) ? 1234 : LOW + LAND_SLICE - 1;

    logic gated_clk;

    hop_clock_gate u_gate (
      .clk         (clk),
      .enable      (land_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] bank;

    always_ff @(posedge gated_clk) begin
      bank <= in_code[HIGH:LOW];
    end

    assign land_code[HIGH:LOW] = bank;
  end

  // correct
  logic [1087:0] decoded_flit;
  logic [5:0]    decoded_wait;
  logic [17:0]   decoded_errors;
  logic [17:0]   decoded_uncorrectable;

  hop_flit_decode u_decode (
    .code                (land_code),
    .flit                (decoded_flit),
    .wait_cycles         (decoded_wait),
    .error_words         (decoded_errors),
    .uncorrectable_words (decoded_uncorrectable)
  );

  logic                     correct_valid;
  logic [CORRECT_WIDTH-1:0] correct_next;
  logic [CORRECT_WIDTH-1:0] correct_bits;
  logic [1087:0]            correct_flit;
  logic [5:0]               correct_wait;
  logic [4:0]               correct_count;
  logic                     correct_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= land_valid;
    end
  end

  assign correct_next = {decoded_uncorrectable, decoded_errors, decoded_wait, decoded_flit};

  for (genvar gate = 0; gate < CORRECT_GATES; gate++) begin : g_correct
    localparam int LOW = gate * CORRECT_SLICE;
    localparam int HIGH = (LOW + CORRECT_SLICE > CORRECT_WIDTH) ? CORRECT_WIDTH - 1
                                                                : LOW + CORRECT_SLICE - 1;

    logic gated_clk;

    hop_clock_gate u_gate (
      .clk         (clk),
      .enable      (land_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] bank;

    always_ff @(posedge gated_clk) begin
      bank <= correct_next[HIGH:LOW];
    end

    assign correct_bits[HIGH:LOW] = bank;
  end

  assign correct_flit = correct_bits[1087:0];
  assign correct_wait = correct_bits[1093:1088];
  assign correct_uncorrectable = |correct_bits[1129:1112];

  // the count takes every word with a nonzero syndrome, which keeps the
  // column match out of the adder tree; it equals the corrected words
  // whenever the flit is sent
  always_comb begin
    correct_count = '0;
    for (int word = 0; word < 18; word++) begin
      correct_count = correct_count + 5'(correct_bits[1094 + word]);
    end
  end

  // add the wait to the cumulative slack
  logic        send;
  logic [16:0] slack_sum;
  logic [15:0] slack;

  assign send = correct_valid && !correct_uncorrectable;
  assign slack_sum = {1'b0, correct_flit[57:42]} + {11'b0, correct_wait};
  assign slack = slack_sum[16] ? 16'hffff : slack_sum[15:0];

  // out
  // the flit bank holds at the edge that takes the reset, as out_valid falls
  logic [1087:0] out_next;
  logic          out_load;

  assign out_next = {correct_flit[1087:58], slack, correct_flit[41:0]};
  assign out_load = send && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_corrected <= '0;
    end else begin
      out_valid <= send;
      out_uncorrectable <= correct_valid && correct_uncorrectable;
      out_corrected <= send ? correct_count : 5'b0;
    end
  end

  for (genvar gate = 0; gate < OUT_GATES; gate++) begin : g_out
    localparam int LOW = gate * OUT_SLICE;
    localparam int HIGH = LOW + OUT_SLICE - 1;

    logic gated_clk;

    hop_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] bank;

    always_ff @(posedge gated_clk) begin
      bank <= out_next[HIGH:LOW];
    end

    assign out_flit[HIGH:LOW] = bank;
  end

endmodule
