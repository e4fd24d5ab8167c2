module hop_port_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  link_id,
  input  logic        lookup_valid,
  input  logic [9:0]  stream,
  input  logic [31:0] arrival,
  input  logic [5:0]  read_slot,
  input  logic        access_pending,
  input  logic        access_write,
  input  logic [9:0]  access_stream,
  input  logic [31:0] access_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  output logic        ready,
  output logic        table_valid,
  output logic        schedule_valid,
  output logic        place_valid,
  output logic [2:0]  place_output,
  output logic [5:0]  place_wait,
  output logic [5:0]  place_target,
  output logic [63:0] place_target_hot,
  output logic        drop_invalid,
  output logic        drop_route,
  output logic        drop_late,
  output logic        drop_early
);

  localparam int HORIZON = 61;

  // reset sweep
  // Written sweep cycles are counted in unary. A binary count would need a
  // known start, but the sweep runs while reset is asserted, and a shift of
  // ones reaches a known full count from any start state.
  logic         sweep_done;
  logic [255:0] sweep_progress;
  logic [7:0]   sweep_address;
  logic         sweeping;

  assign sweeping = !sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else if (sweep_progress[255]) begin
      sweep_done <= 1'b1;
    end
  end

  // a reset from normal operation starts a whole sweep, one during a sweep extends it
  always_ff @(posedge clk) begin
    if (rst_n && sweep_done) begin
      sweep_progress <= '0;
    end else if (sweeping) begin
      sweep_progress <= {sweep_progress[254:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && sweep_done) begin
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= sweep_done;
    end
  end

  // table port: sweep, then lookup, then register access
  logic        access_fire;
  logic [1:0]  access_bank;
  logic        table_enable [4];
  logic        table_write [4];
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data [4];

  assign access_bank = access_stream[9:8];
  assign access_fire = access_pending && !access_done && !sweeping && !lookup_valid;

  always_comb begin
    if (sweeping) begin
      table_address = sweep_address;
      table_write_data = '0;
    end else if (lookup_valid) begin
      table_address = stream[7:0];
      table_write_data = access_data;
    end else begin
      table_address = access_stream[7:0];
      table_write_data = access_data;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_table
    logic selected;

    assign selected = access_fire && access_bank == 2'(bank);
    assign table_enable[bank] = sweeping || lookup_valid || selected;
    assign table_write[bank] = sweeping || (selected && access_write);

    hop_table_ram u_ram (
      .clk        (clk),
      .enable     (table_enable[bank]),
      .write      (table_write[bank]),
      .address    (table_address),
      .write_data (table_write_data),
      .read_data  (table_read_data[bank])
    );
  end

  // table stage
  logic [1:0] bank_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      table_valid <= lookup_valid;
      access_done <= access_fire;
    end
  end

  always_ff @(posedge clk) begin
    bank_select <= lookup_valid ? stream[9:8] : access_bank;
  end

  // schedule stage: the wait saturates to -64..63 at both ends
  // Bits 31:6 of arrival + offset are tested for all zeros or all ones from
  // the operands, bit by bit, so the test does not wait for the carry chain.
  // Only the direction of a saturated wait takes the carry out of bit 23.
  function automatic logic [7:0] saturated_wait(input logic [31:0] base, input logic [23:0] offset);
    logic [7:0]  low_sum;
    logic        carry_out;
    logic        carry_six;
    logic        low_zero;
    logic        low_ones;
    logic        high_zero;
    logic        high_ones;
    logic        negative;

    low_sum = base[7:0] + offset[7:0];
    carry_out = 1'(({1'b0, base[23:0]} + {1'b0, offset}) >> 24);
    carry_six = low_sum[6] ^ base[6] ^ offset[6];

    low_zero = carry_six == (base[6] ^ offset[6]);
    low_ones = carry_six == !(base[6] ^ offset[6]);
    for (int position = 7; position < 24; position++) begin
      low_zero = low_zero && ((base[position] ^ offset[position])
                              == (base[position-1] | offset[position-1]));
      low_ones = low_ones && (!(base[position] ^ offset[position])
                              == (base[position-1] & offset[position-1]));
    end

    high_zero = (base[23] | offset[23]) ? base[31:24] == 8'hff : base[31:24] == 8'h00;
    high_ones = (base[23] & offset[23]) ? base[31:24] == 8'hfe : base[31:24] == 8'hff;
    negative = base[31] ^ (carry_out && base[30:24] == 7'h7f);

    if ((low_zero && high_zero) || (low_ones && high_ones)) begin
      return low_sum;
    end else if (negative) begin
      return 8'hc0;
    end else begin
      return 8'h3f;
    end
  endfunction

  logic [31:0] entry;
  logic [7:0]  wait_saturated;
  logic        route_allowed;

  assign entry = table_read_data[bank_select];
  assign access_read_data = entry;
  assign wait_saturated = saturated_wait(arrival, entry[23:0]);

  // dimension order by link of arrival (0 X+, 1 X-, 2 Y+, 3 Y-)
  always_comb begin
    case (link_id)
      2'd0: route_allowed = entry[26:24] inside {3'd1, 3'd2, 3'd3, 3'd4};
      2'd1: route_allowed = entry[26:24] inside {3'd0, 3'd2, 3'd3, 3'd4};
      2'd2: route_allowed = entry[26:24] inside {3'd3, 3'd4};
      default: route_allowed = entry[26:24] inside {3'd2, 3'd4};
    endcase
  end

  logic [7:0] schedule_wait;
  logic [2:0] schedule_output;
  logic       schedule_entry_valid;
  logic       schedule_route_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid <= 1'b0;
    end else begin
      schedule_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    schedule_wait <= wait_saturated;
    schedule_output <= entry[26:24];
    schedule_entry_valid <= entry[27];
    schedule_route_allowed <= route_allowed;
  end

  // trim stage: checks and target slot prepared for the place stage
  logic [7:0] trimmed_wait;
  logic       entry_usable;
  logic       late;
  logic       early;
  logic [5:0] target;

  assign trimmed_wait = schedule_wait;
  assign entry_usable = schedule_valid && schedule_entry_valid && schedule_route_allowed;
  assign late = trimmed_wait[7];
  assign early = !trimmed_wait[7] && trimmed_wait > 8'(HORIZON);

  // the place edge reads slot read_slot + 1, and the flit leaves with the
  // slot read 2 + w edges after it
  assign target = read_slot + 6'd3 + trimmed_wait[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      drop_invalid <= 1'b0;
      drop_route <= 1'b0;
      drop_late <= 1'b0;
      drop_early <= 1'b0;
    end else begin
      place_valid <= entry_usable && !late && !early;
      drop_invalid <= schedule_valid && !schedule_entry_valid;
      drop_route <= schedule_valid && schedule_entry_valid && !schedule_route_allowed;
      drop_late <= entry_usable && late;
      drop_early <= entry_usable && early;
    end
  end

  always_ff @(posedge clk) begin
    place_output <= schedule_output;
    place_wait <= trimmed_wait[5:0];
    place_target <= target;
    place_target_hot <= 64'd1 << target;
  end

endmodule
