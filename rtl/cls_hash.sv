// Key hash
module cls_hash #(
  parameter logic [5:0] POLYNOMIAL = 6'h03
) (
  input  logic [255:0] key,
  output logic [5:0]   index
);

  // Shift the key through the CRC register, bit 255 first
  logic feedback;

  always_comb begin
    index = 6'd0;
    feedback = 1'b0;
    for (int position = 255; position >= 0; position--) begin
      feedback = index[5] ^ key[position];
      index = {index[4:0], 1'b0} ^ ({6{feedback}} & POLYNOMIAL);
    end
  end

endmodule
