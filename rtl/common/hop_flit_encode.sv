module hop_flit_encode (
  input  logic [1087:0] flit,
  input  logic [5:0]    wait_cycles,
  output logic [1234:0] code
);

  // data bits of the code whose column has check bit check_bit set; data
  // columns are the odd-weight values of three or more, in increasing order
  function automatic logic [63:0] check_mask(input int check_bit, input int check_width,
                                             input int data_width);
    logic [63:0] mask;
    int found;
    int ones;
    mask = '0;
    found = 0;
    for (int value = 0; value < (1 << check_width); value++) begin
      ones = 0;
      for (int position = 0; position < check_width; position++) begin
        ones = ones + ((value >> position) & 1);
      end
      if (ones >= 3 && ones % 2 == 1 && found < data_width) begin
        mask[found] = ((value >> check_bit) & 1) == 1;
        found = found + 1;
      end
    end
    return mask;
  endfunction

  // flit words
  for (genvar word = 0; word < 17; word++) begin : g_word
    logic [63:0] data;

    assign data = flit[64*word +: 64];
    assign code[72*word +: 64] = data;

    for (genvar check = 0; check < 8; check++) begin : g_check
      localparam logic [63:0] MASK = check_mask(check, 8, 64);

      assign code[72*word + 64 + check] = ^(data & MASK);
    end
  end

  // wait word
  assign code[1229:1224] = wait_cycles;

  for (genvar check = 0; check < 5; check++) begin : g_wait_check
    localparam logic [63:0] MASK = check_mask(check, 5, 6);

    assign code[1230 + check] = ^(wait_cycles & MASK[5:0]);
  end

endmodule
