// Simulation model of the 128 x 64 single-port SRAM macro (pins as in its LEF)
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];

  // ce_in and we_in are active high. A read gives its data after the clock
  // edge and rd_out holds while ce_in is low. After a write rd_out is
  // undefined. An unknown enable or address spoils what it may touch.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b0) begin
        if ($isunknown(addr_in)) begin
          rd_out <= 'x;
        end else begin
          rd_out <= mem[addr_in];
        end
      end else begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 128; i++) begin
            mem[i] <= 'x;
          end
        end else if (we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= 'x;
        end
        rd_out <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 128; i++) begin
            mem[i] <= 'x;
          end
        end else begin
          mem[addr_in] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
