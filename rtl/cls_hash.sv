// Key hash
module cls_hash #(
  parameter logic [5:0] POLYNOMIAL = 6'h03
) (
  input  logic [255:0] key,
  output logic [5:0]   index
);

  // Key bit j reaches the CRC register as the polynomial shifted j more times
  function automatic logic [5:0][255:0] hash_matrix(logic [5:0] polynomial);
    logic [5:0]        column;
    logic [5:0][255:0] matrix;
    column = polynomial;
    for (int position = 0; position < 256; position++) begin
      for (int row = 0; row < 6; row++)
        matrix[row][position] = column[row];
      column = {column[4:0], 1'b0} ^ ({6{column[5]}} & polynomial);
    end
    return matrix;
  endfunction

  localparam logic [5:0][255:0] MATRIX = hash_matrix(POLYNOMIAL);

  // Reduce each index bit as one XOR tree
  always_comb begin
    for (int row = 0; row < 6; row++)
      index[row] = ^(key & MATRIX[row]);
  end

endmodule
