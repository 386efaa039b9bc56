// CRC residue of the decoded bits

module eng_crc (
  input  logic        clk,
  input  logic        clear,
  input  logic        bit_valid,
  input  logic        decoded_bit,
  output logic [15:0] residue
);

  logic [15:0] power;

  // Add x^n mod g for every set bit, with the bits arriving last first
  always_ff @(posedge clk) begin
    if (clear) begin
      residue <= 16'd0;
      power <= 16'd1;
    end else if (bit_valid) begin
      if (decoded_bit) begin
        residue <= residue ^ power;
      end
      power <= {power[14:0], 1'b0} ^ (power[15] ? 16'h1021 : 16'h0000);
    end
  end

endmodule
