// Hsiao (72,64) code
package secded_pkg;

  // Count the ones of a byte
  function automatic int weight(logic [7:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 8; index++) begin
      count += int'(value[index]);
    end
    return count;
  endfunction

  // List the columns of data bits 0 to 63: the 56 weight-3 bytes in increasing order, then the first eight weight-5 bytes
  function automatic logic [511:0] build_columns();
    logic [511:0] columns;
    int           position;
    columns = '0;
    position = 0;
    for (int column_weight = 3; column_weight <= 5; column_weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if (weight(8'(value)) == column_weight && position < 64) begin
          columns[8*position +: 8] = 8'(value);
          position++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [511:0] COLUMNS = build_columns();

  // Data bits covered by one check bit
  function automatic logic [63:0] check_mask(logic [2:0] check_index);
    logic [63:0] mask;
    for (int data_index = 0; data_index < 64; data_index++) begin
      mask[data_index] = COLUMNS[8*data_index + int'(check_index)];
    end
    return mask;
  endfunction

endpackage
