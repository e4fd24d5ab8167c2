`timescale 1ps/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 8
`endif

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PERIOD = 10000;
  localparam int WINDOW = 64;
  localparam int CHECKED = 512;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: scan enable and test mode held high, resets released
`ifdef SCAN_TOP
  hop_retimer dut (
    .clk        (clk),
    .mgmt_clk   (clk),
    .rst_n      (1'b1),
    .mgmt_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  hop_port dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // The stream of each chain is its own, so that two crossed chains fail.
  // Every run of 64 bits that went in is indexed by the cycle of its last
  // bit, and the last 64 bits out are looked up there, as sent and inverted,
  // which gives the chain's length and polarity.
  bit          sent [CHAINS][$];
  logic [63:0] sent_window [CHAINS];
  logic [63:0] out_window [CHAINS];
  int          known [CHAINS];
  int          index [CHAINS][logic [63:0]];
  int          length [CHAINS];
  bit          inverting [CHAINS];
  int          checked [CHAINS];
  int          faults [CHAINS];

  int          flops = -1;
  int          limit;
  int          cycle;
  int          done;
  int          total;
  int          failed;
  bit          bit_in;

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("FAIL scan: the number of scan flops in the netlist was not given (+flops=N)");
      $fatal(1);
    end
    limit = flops + WINDOW + CHECKED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      known[chain] = 0;
      checked[chain] = 0;
      faults[chain] = 0;
    end

    for (cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk);

      // bits out of every chain
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_window[chain] = {out_window[chain][62:0], scan_out[chain]};
        known[chain] = $isunknown(scan_out[chain]) ? 0 : known[chain] + 1;
        if (length[chain] < 0) begin
          if (known[chain] >= WINDOW && index[chain].exists(out_window[chain])) begin
            length[chain] = cycle - index[chain][out_window[chain]];
            inverting[chain] = 1'b0;
          end else if (known[chain] >= WINDOW && index[chain].exists(~out_window[chain])) begin
            length[chain] = cycle - index[chain][~out_window[chain]];
            inverting[chain] = 1'b1;
          end
        end else begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
            if (faults[chain] < 3) begin
              $display("scan: chain %0d gave %b after %0d edges, %b expected", chain, scan_out[chain], cycle,
                       sent[chain][cycle - length[chain]] ^ inverting[chain]);
            end
            faults[chain]++;
          end
          checked[chain]++;
        end
        if (length[chain] >= 0 && checked[chain] >= CHECKED) begin
          done++;
        end
      end
      if (done == CHAINS) begin
        break;
      end

      // a random bit into every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_in = $urandom & 1;
        sent[chain].push_back(bit_in);
        sent_window[chain] = {sent_window[chain][62:0], bit_in};
        if (cycle + 1 >= WINDOW) begin
          index[chain][sent_window[chain]] = cycle;
        end
        scan_in[chain] = bit_in;
      end
    end

    // lengths against the netlist's scan flops
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("scan: chain %0d gave out no bit that went in, within %0d edges", chain, limit);
        failed++;
      end else begin
        $display("scan: chain %0d %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", checked[chain], faults[chain]);
        total += length[chain];
        if (faults[chain] > 0) begin
          failed++;
        end
      end
    end
    if (failed == 0 && total != flops) begin
      $display("scan: the chains hold %0d flops, the netlist %0d", total, flops);
      failed++;
    end
    if (failed == 0) begin
      $display("PASS scan: %0d chains, %0d flops shifted in %0d edges", CHAINS, total, cycle);
      $finish;
    end
    $display("FAIL scan: %0d of %0d chains wrong, %0d of %0d flops in passing chains", failed, CHAINS, total, flops);
    $fatal(1);
  end

endmodule
