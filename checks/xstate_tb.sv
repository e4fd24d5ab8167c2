`timescale 1ps/1ps

module xstate_tb;

  localparam int CORE_RESET_CYCLES = 300;
  localparam int MGMT_RESET_CYCLES = 8;

  // partition registers of u_port_xm (output code 1)
  localparam logic [15:0] XM_TABLE_CMD = 16'h1100;
  localparam logic [15:0] XM_TABLE_DATA = 16'h1101;
  localparam logic [15:0] XM_RX_FLITS = 16'h1108;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] EJECT_FLITS = 16'h0016;

  logic           clk = 1'b0;
  logic           mgmt_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           mgmt_rst_n = 1'b0;

  logic [3:0]     rx_valid = '0;
  logic [1087:0]  rx_flit [4];
  logic [3:0]     tx_valid;
  logic [1087:0]  tx_flit [4];
  logic           inject_valid = 1'b0;
  logic [1:0]     inject_port = '0;
  logic [1087:0]  inject_flit = '0;
  logic           eject_valid;
  logic [1087:0]  eject_flit;
  logic [31:0]    sched_count = '0;
  logic           reg_req = 1'b0;
  logic           reg_write = 1'b0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           reg_ack;
  logic [31:0]    reg_rdata;
  logic [39:0]    scan_out;

  initial begin
    foreach (rx_flit[link]) begin
      rx_flit[link] = '0;
    end
  end

  hop_retimer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (mgmt_rst_n),
    .link_xm_rx_valid (rx_valid[0]),
    .link_xm_rx_flit  (rx_flit[0]),
    .link_xm_tx_valid (tx_valid[0]),
    .link_xm_tx_flit  (tx_flit[0]),
    .link_xp_rx_valid (rx_valid[1]),
    .link_xp_rx_flit  (rx_flit[1]),
    .link_xp_tx_valid (tx_valid[1]),
    .link_xp_tx_flit  (tx_flit[1]),
    .link_ym_rx_valid (rx_valid[2]),
    .link_ym_rx_flit  (rx_flit[2]),
    .link_ym_tx_valid (tx_valid[2]),
    .link_ym_tx_flit  (tx_flit[2]),
    .link_yp_rx_valid (rx_valid[3]),
    .link_yp_rx_flit  (rx_flit[3]),
    .link_yp_tx_valid (tx_valid[3]),
    .link_yp_tx_flit  (tx_flit[3]),
    .inject_valid     (inject_valid),
    .inject_port      (inject_port),
    .inject_flit      (inject_flit),
    .eject_valid      (eject_valid),
    .eject_flit       (eject_flit),
    .sched_count      (sched_count),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // clocks
  always begin
    #354 clk = 1'b1;
    #355 clk = 1'b0;
  end

  always begin
    #2500 mgmt_clk = 1'b1;
    #2500 mgmt_clk = 1'b0;
  end

  always @(negedge clk) begin
    sched_count <= sched_count + 1;
  end

  // unknown control outputs
  // the valids are low from the fourth clk edge of the core reset and reg_ack
  // from the third mgmt_clk edge of either reset, so both are watched from there
  int core_edges = 0;
  int mgmt_edges = 0;
  int unknowns = 0;
  int tx_flits = 0;
  int eject_flits = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges > 4 && $isunknown({tx_valid, eject_valid})) begin
      unknowns++;
      if (unknowns <= 5) begin
        $display("xstate: clk edge %0d: tx_valid %b, eject_valid %b", core_edges, tx_valid, eject_valid);
      end
    end
    foreach (tx_valid[link]) begin
      tx_flits += int'(tx_valid[link] === 1'b1);
    end
    eject_flits += int'(eject_valid === 1'b1);
  end

  always @(posedge mgmt_clk) begin
    mgmt_edges++;
    if (mgmt_edges > 3 && ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata)))) begin
      unknowns++;
      if (unknowns <= 5) begin
        $display("xstate: mgmt_clk edge %0d: reg_ack %b, reg_rdata %h", mgmt_edges, reg_ack, reg_rdata);
      end
    end
  end

  // register access, four-phase
  int accesses = 0;

  task automatic finish_run(input string reason);
    if (reason == "" && unknowns == 0) begin
      $display("PASS xstate: %0d clk and %0d mgmt_clk edges, %0d unknown control outputs, %0d register accesses, %0d flits out on links, %0d on eject",
               core_edges, mgmt_edges, unknowns, accesses, tx_flits, eject_flits);
    end else begin
      $display("FAIL xstate: %0d clk and %0d mgmt_clk edges, %0d unknown control outputs, %0d register accesses, %0d flits out on links, %0d on eject%s",
               core_edges, mgmt_edges, unknowns, accesses, tx_flits, eject_flits, reason == "" ? "" : {", ", reason});
      $error("unknown control outputs");
    end
    $finish;
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(negedge mgmt_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1) begin
      finish_run($sformatf("no acknowledge at address %h", address));
    end
    result = reg_rdata;
    @(negedge mgmt_clk);
    reg_req = 1'b0;
    do begin
      @(posedge mgmt_clk);
    end while (reg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic write_entry(input logic [9:0] stream, input logic [31:0] entry);
    logic [31:0] result;
    access(1'b1, XM_TABLE_DATA, entry, result);
    access(1'b1, XM_TABLE_CMD, {15'd0, 1'b1, 6'd0, stream}, result);
    do begin
      access(1'b0, XM_TABLE_CMD, '0, result);
    end while (result[31]);
  endtask

  // flit of one stream whose departure is 12 cycles after its arrival,
  // so it leaves at zero wait
  task automatic send(input logic [9:0] stream);
    @(negedge clk);
    rx_valid[0] = 1'b1;
    rx_flit[0] = {{16{64'h0123_4567_89ab_cdef}}, 6'd0, 16'd0, sched_count + 32'd1, stream};
    @(negedge clk);
    rx_valid[0] = 1'b0;
  endtask

  logic [31:0] result;

  initial begin
    repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // ready, then two schedule entries: stream 5 to X+ and stream 6 to eject
    do begin
      access(1'b0, STATUS, '0, result);
    end while (result[0] !== 1'b1);
    write_entry(10'd5, {4'b0000, 1'b1, 3'd0, 24'd12});
    write_entry(10'd6, {4'b0000, 1'b1, 3'd4, 24'd12});

    send(10'd5);
    send(10'd6);
    repeat (40) @(posedge clk);
    access(1'b0, XM_RX_FLITS, '0, result);
    access(1'b0, EJECT_FLITS, '0, result);
    repeat (200) @(posedge clk);

    if (tx_flits != 1 || eject_flits != 1) begin
      finish_run("the two flits did not both leave");
    end
    finish_run("");
  end

  initial begin
    #5ms;
    finish_run("timed out");
  end

endmodule
