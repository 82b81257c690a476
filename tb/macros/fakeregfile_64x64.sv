// Two-port register file model, 64 words of 64 bits

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Write the masked bits only
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b]) begin
          memory[waddr_in][b] <= wdata_in[b];
        end
      end
    end
  end

  // A read and a write of one address at the same edge return the old word, and rdata_out holds until the next read.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
