module hop_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [4:0]  increment,
  output logic [31:0] value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + {28'b0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else if (sum[32]) begin
      value <= '1;
    end else begin
      value <= sum[31:0];
    end
  end

endmodule
