// Four-state check support
package xprop_pkg;

  // Repeatable data for header beats and writes
  class random_source;
    bit [31:0] state = 32'h1234_5678;

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction
  endclass

endpackage
