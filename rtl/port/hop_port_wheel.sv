module hop_port_wheel #(
  parameter int WAYS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 place_valid,
  input  logic [2:0]           place_output,
  input  logic [5:0]           place_target,
  input  logic [63:0]          place_target_hot,
  input  logic [1234:0]        code,
  input  logic [10:0]          error_bit_a,
  input  logic                 error_enable_a,
  input  logic [10:0]          error_bit_b,
  input  logic                 error_enable_b,
  output logic                 placed,
  output logic                 slot_full,
  output logic [5:0]           read_slot,
  output logic [WAYS-1:0]      xb_out_next_valid,
  output logic [3*WAYS-1:0]    xb_out_next_dest,
  output logic [1235*WAYS-1:0] xb_out_code
);

  localparam int SLOTS = 64;
  localparam int SLICES = 20;
  localparam int CODE_BITS = 1235;

  // read slot
  logic [SLOTS-1:0] read_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
    end else begin
      read_slot <= read_slot + 6'd1;
    end
  end

  assign read_hot = 64'd1 << read_slot;

  // slot state
  logic [SLOTS-1:0] occupied [WAYS];
  logic [2:0]       destination [WAYS][SLOTS];

  // way choice: lowest free way, unless an occupied way holds the same output
  logic [WAYS-1:0] target_occupied;
  logic [2:0]      target_destination [WAYS];
  logic [WAYS-1:0] same_output;
  logic [WAYS-1:0] choose;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      target_occupied[way] = |(place_target_hot & occupied[way]);
      target_destination[way] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        target_destination[way] = target_destination[way]
                                  | (destination[way][slot] & {3{place_target_hot[slot]}});
      end
      same_output[way] = target_occupied[way] && target_destination[way] == place_output;
    end
  end

  always_comb begin
    logic lower_occupied;
    lower_occupied = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      choose[way] = place_valid && !(|same_output) && !target_occupied[way] && lower_occupied;
      lower_occupied = lower_occupied && target_occupied[way];
    end
  end

  assign placed = |choose;
  assign slot_full = place_valid && !placed;

  // occupancy set at the place edge, cleared at the read edge
  logic [SLOTS-1:0] set [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      set[way] = place_target_hot & {SLOTS{choose[way]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (!rst_n) begin
        occupied[way] <= '0;
      end else begin
        occupied[way] <= set[way] | (occupied[way] & ~read_hot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (set[way][slot]) begin
          destination[way][slot] <= place_output;
        end
      end
    end
  end

  // read stage
  // the destination flops have no reset, so an empty way launches code zero
  logic [WAYS-1:0] read_occupied;
  logic [2:0]      read_destination [WAYS];
  logic [WAYS-1:0] read_valid;
  logic [2:0]      read_valid_destination [WAYS];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      read_occupied[way] = |(read_hot & occupied[way]);
      read_destination[way] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        read_destination[way] = read_destination[way]
                                | (destination[way][slot] & {3{read_hot[slot] && occupied[way][slot]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= read_occupied;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (!rst_n) begin
        read_valid_destination[way] <= '0;
      end else begin
        read_valid_destination[way] <= read_destination[way];
      end
    end
  end

  // the crossbar grants from the read stage, one edge ahead of the launch
  assign xb_out_next_valid = read_valid;

  for (genvar way = 0; way < WAYS; way++) begin : g_next_dest
    assign xb_out_next_dest[3*way +: 3] = read_valid_destination[way];
  end

  // error injection
  logic [SLICES-1:0] slice_hit_a;
  logic [SLICES-1:0] slice_hit_b;
  logic [63:0]       bit_hit_a;
  logic [63:0]       bit_hit_b;
  logic [CODE_BITS-1:0] error_mask;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_hit_a[slice] = error_enable_a && error_bit_a[10:6] == 5'(slice);
      slice_hit_b[slice] = error_enable_b && error_bit_b[10:6] == 5'(slice);
    end
    for (int position = 0; position < 64; position++) begin
      bit_hit_a[position] = error_bit_a[5:0] == 6'(position);
      bit_hit_b[position] = error_bit_b[5:0] == 6'(position);
    end
    for (int index = 0; index < CODE_BITS; index++) begin
      error_mask[index] = (slice_hit_a[index / 64] && bit_hit_a[index % 64])
                          ^ (slice_hit_b[index / 64] && bit_hit_b[index % 64]);
    end
  end

  // write stage
  logic [WAYS-1:0]      write_enable;
  logic [5:0]           write_address;
  logic [CODE_BITS-1:0] write_code;
  logic [64*SLICES-1:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= choose;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= place_target;
  end

  hop_port_gated_bank #(.WIDTH(CODE_BITS), .GATES(5)) u_write (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (place_valid),
    .d       (code ^ error_mask),
    .q       (write_code)
  );

  // the top 45 bits of the last slice are stored as zero and never read
  assign write_data = {{(64 * SLICES - CODE_BITS){1'b0}}, write_code};

  // ways, launch registers at the crossbar edge
  logic [64*SLICES-1:0] read_data [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      hop_wheel_rf u_rf (
        .clk           (clk),
        .write_enable  (write_enable[way]),
        .write_address (write_address),
        .write_data    (write_data[64*slice +: 64]),
        .read_enable   (read_occupied[way]),
        .read_address  (read_slot),
        .read_data     (read_data[way][64*slice +: 64])
      );
    end

    hop_port_gated_bank #(.WIDTH(CODE_BITS), .GATES(5)) u_launch (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_valid[way]),
      .d       (read_data[way][CODE_BITS-1:0]),
      .q       (xb_out_code[CODE_BITS*way +: CODE_BITS])
    );
  end

endmodule
