module hop_top_registers (
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        access,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // status and events
  input  logic        ready,
  input  logic [14:0] conflicts,
  input  logic        inject_taken,
  input  logic        eject_valid,
  input  logic [4:0]  eject_corrected,
  input  logic        eject_uncorrectable,

  // ledger commands
  output logic        command_start,
  output logic [1:0]  command_operation,
  output logic [9:0]  command_stream,
  output logic [63:0] command_data,
  input  logic        command_done,
  input  logic [63:0] command_result
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_LEDGER_CMD = 16'h0002;
  localparam logic [15:0] ADDRESS_LEDGER_DATA_LO = 16'h0003;
  localparam logic [15:0] ADDRESS_LEDGER_DATA_HI = 16'h0004;
  localparam logic [15:0] ADDRESS_CONFLICT = 16'h0010;
  localparam logic [15:0] ADDRESS_INJECT_FLITS = 16'h0015;
  localparam logic [15:0] ADDRESS_EJECT_FLITS = 16'h0016;
  localparam logic [15:0] ADDRESS_EJECT_CORRECTED = 16'h0017;
  localparam logic [15:0] ADDRESS_EJECT_UNCORRECTABLE = 16'h0018;

  localparam logic [31:0] IDENTITY = 32'h4852_0001;
  localparam logic [1:0] OPERATION_READ = 2'd1;

  logic write_access;

  assign write_access = access && write;

  // ledger command
  logic busy;
  logic command_write;

  assign command_write = write_access && (address == ADDRESS_LEDGER_CMD) && !busy && (write_data[13:12] != 2'd0);
  assign command_start = command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      command_operation <= '0;
      command_stream <= '0;
    end else if (command_write) begin
      busy <= 1'b1;
      command_operation <= write_data[13:12];
      command_stream <= write_data[9:0];
    end else if (command_done) begin
      busy <= 1'b0;
    end
  end

  // ledger data, loaded by a read command
  logic read_done;

  assign read_done = command_done && (command_operation == OPERATION_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_data <= '0;
    end else if (read_done) begin
      command_data <= command_result;
    end else if (write_access && !busy) begin
      if (address == ADDRESS_LEDGER_DATA_LO) begin
        command_data[31:0] <= write_data;
      end
      if (address == ADDRESS_LEDGER_DATA_HI) begin
        command_data[63:32] <= write_data;
      end
    end
  end

  // counters
  logic [31:0] conflict_count [5];
  logic [31:0] inject_count;
  logic [31:0] eject_count;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;

  for (genvar output_code = 0; output_code < 5; output_code++) begin : g_conflict
    hop_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (write_access && (address == ADDRESS_CONFLICT + 16'(output_code))),
      .increment ({2'd0, conflicts[3*output_code +: 3]}),
      .value     (conflict_count[output_code])
    );
  end

  hop_counter u_inject_flits (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_access && (address == ADDRESS_INJECT_FLITS)),
    .increment ({4'd0, inject_taken}),
    .value     (inject_count)
  );

  hop_counter u_eject_flits (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_access && (address == ADDRESS_EJECT_FLITS)),
    .increment ({4'd0, eject_valid}),
    .value     (eject_count)
  );

  hop_counter u_eject_corrected (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_access && (address == ADDRESS_EJECT_CORRECTED)),
    .increment (eject_corrected),
    .value     (corrected_count)
  );

  hop_counter u_eject_uncorrectable (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (write_access && (address == ADDRESS_EJECT_UNCORRECTABLE)),
    .increment ({4'd0, eject_uncorrectable}),
    .value     (uncorrectable_count)
  );

  // read
  always_comb begin
    case (address)
      ADDRESS_ID: read_data = IDENTITY;
      ADDRESS_STATUS: read_data = {31'd0, ready};
      ADDRESS_LEDGER_CMD: read_data = {busy, 17'd0, command_operation, 2'd0, command_stream};
      ADDRESS_LEDGER_DATA_LO: read_data = command_data[31:0];
      ADDRESS_LEDGER_DATA_HI: read_data = command_data[63:32];
      ADDRESS_CONFLICT: read_data = conflict_count[0];
      ADDRESS_CONFLICT + 16'd1: read_data = conflict_count[1];
      ADDRESS_CONFLICT + 16'd2: read_data = conflict_count[2];
      ADDRESS_CONFLICT + 16'd3: read_data = conflict_count[3];
      ADDRESS_CONFLICT + 16'd4: read_data = conflict_count[4];
      ADDRESS_INJECT_FLITS: read_data = inject_count;
      ADDRESS_EJECT_FLITS: read_data = eject_count;
      ADDRESS_EJECT_CORRECTED: read_data = corrected_count;
      ADDRESS_EJECT_UNCORRECTABLE: read_data = uncorrectable_count;
      default: read_data = '0;
    endcase
  end

endmodule
