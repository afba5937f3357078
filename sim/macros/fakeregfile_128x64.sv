// Simulation model of the 128 x 64 register file macro (pins as in its LEF)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Enables and mask bits are active high. A mask bit at 1 writes its data
  // bit. An unknown enable, address or mask bit spoils what it may touch.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 128; i++) begin
          mem[i] <= 'x;
        end
      end else if (wen_in === 1'b1) begin
        for (int b = 0; b < 64; b++) begin
          if (wmask_in[b] === 1'b1) begin
            mem[waddr_in][b] <= wdata_in[b];
          end else if (wmask_in[b] !== 1'b0) begin
            mem[waddr_in][b] <= 1'bx;
          end
        end
      end else begin
        mem[waddr_in] <= 'x;
      end
    end
  end

  // Read data follows the clock edge and holds while ren_in is low. A read
  // of the word written at the same edge is undefined.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in))) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // A read and a write of one word at the same edge break the macro's rules,
  // so the model stops the run. The check starts at the ninth edge, because
  // until the block's reset (eight cycles at least) has acted, the enables
  // can come from a random start state.
  int unsigned edges = 0;

  always @(posedge rclk) begin
    if (edges < 8) begin
      edges <= edges + 1;
    end else if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in) begin
      $error("fakeregfile_128x64: read and write of word %0d at one edge", raddr_in);
    end
  end

endmodule
