module hop_flit_decode (
  input  logic [1234:0] code,
  output logic [1087:0] flit,
  output logic [5:0]    wait_cycles,
  output logic [17:0]   error_words,
  output logic [17:0]   uncorrectable_words
);

  // column of data bit data_bit: the odd-weight values of three or more,
  // in increasing order
  function automatic logic [7:0] data_column(input int data_bit, input int check_width);
    logic [7:0] column;
    int found;
    int ones;
    column = '0;
    found = 0;
    for (int value = 0; value < (1 << check_width); value++) begin
      ones = 0;
      for (int position = 0; position < check_width; position++) begin
        ones = ones + ((value >> position) & 1);
      end
      if (ones >= 3 && ones % 2 == 1) begin
        if (found == data_bit) begin
          column = value[7:0];
        end
        found = found + 1;
      end
    end
    return column;
  endfunction

  function automatic logic [63:0] check_mask(input int check_bit, input int check_width,
                                             input int data_width);
    logic [63:0] mask;
    logic [7:0]  column;
    mask = '0;
    for (int data_bit = 0; data_bit < data_width; data_bit++) begin
      column = data_column(data_bit, check_width);
      mask[data_bit] = ((column >> check_bit) & 8'd1) != 8'd0;
    end
    return mask;
  endfunction

  logic [17:0] word_error;
  logic [17:0] word_corrected;
  logic [17:0] word_uncorrectable;

  // flit words
  for (genvar word = 0; word < 17; word++) begin : g_word
    logic [63:0] data;
    logic [7:0]  check;
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic [7:0]  check_flip;

    assign data = code[72*word +: 64];
    assign check = code[72*word + 64 +: 8];

    for (genvar check_bit = 0; check_bit < 8; check_bit++) begin : g_syndrome
      localparam logic [63:0] MASK = check_mask(check_bit, 8, 64);

      assign syndrome[check_bit] = ^(data & MASK) ^ check[check_bit];
      assign check_flip[check_bit] = syndrome == 8'(1 << check_bit);
    end

    for (genvar data_bit = 0; data_bit < 64; data_bit++) begin : g_flip
      localparam logic [7:0] COLUMN = data_column(data_bit, 8);

      assign flip[data_bit] = syndrome == COLUMN;
    end

    assign flit[64*word +: 64] = data ^ flip;
    assign word_error[word] = syndrome != 8'b0;
    assign word_corrected[word] = |{flip, check_flip};
    assign word_uncorrectable[word] = word_error[word] && !word_corrected[word];
  end

  // wait word
  logic [5:0] wait_data;
  logic [4:0] wait_check;
  logic [4:0] wait_syndrome;
  logic [5:0] wait_flip;
  logic [4:0] wait_check_flip;

  assign wait_data = code[1229:1224];
  assign wait_check = code[1234:1230];

  for (genvar check_bit = 0; check_bit < 5; check_bit++) begin : g_wait_syndrome
    localparam logic [63:0] MASK = check_mask(check_bit, 5, 6);

    assign wait_syndrome[check_bit] = ^(wait_data & MASK[5:0]) ^ wait_check[check_bit];
    assign wait_check_flip[check_bit] = wait_syndrome == 5'(1 << check_bit);
  end

  for (genvar data_bit = 0; data_bit < 6; data_bit++) begin : g_wait_flip
    localparam logic [7:0] COLUMN = data_column(data_bit, 5);

    assign wait_flip[data_bit] = wait_syndrome == COLUMN[4:0];
  end

  assign wait_cycles = wait_data ^ wait_flip;
  assign word_error[17] = wait_syndrome != 5'b0;
  assign word_corrected[17] = |{wait_flip, wait_check_flip};
  assign word_uncorrectable[17] = word_error[17] && !word_corrected[17];

  // the count of corrected words and the drop are formed a stage later
  assign error_words = word_error;
  assign uncorrectable_words = word_uncorrectable;

endmodule
