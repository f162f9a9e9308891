package ecc_pkg;

  // check bits of a Hamming code over data_bits, without the overall parity bit
  function automatic int check_bits(int data_bits);
    int r;
    r = 1;
    while ((1 << r) < data_bits + r + 1)
      r++;
    return r;
  endfunction

  // code position of data bit j: positions from 3 upwards that are not powers of two
  function automatic int data_position(int j);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < j) begin
      position++;
      if ((position & (position - 1)) != 0)
        count++;
    end
    return position;
  endfunction

endpackage
