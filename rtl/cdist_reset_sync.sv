// Reset synchronizer, asserted asynchronously and released after two clock edges
module cdist_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 2'b00;
    end else begin
      released <= {released[0], 1'b1};
    end
  end

  assign rst = ~released[1];

endmodule
