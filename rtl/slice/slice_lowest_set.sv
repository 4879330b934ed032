// Lowest set bit of a 256-bit vector

module slice_lowest_set (
  input  logic [255:0] bits,
  output logic         found,
  output logic [7:0]   index
);

  logic [15:0] group_found;
  logic [3:0]  group_index [16];
  logic [3:0]  group_select;

  // Encode each group of sixteen, then the lowest group
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_found[g] = |bits[g*16 +: 16];
      group_index[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (bits[g*16 + i]) begin
          group_index[g] = 4'(i);
        end
      end
    end
    group_select = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_found[g]) begin
        group_select = 4'(g);
      end
    end
  end

  assign found = |group_found;
  assign index = {group_select, group_index[group_select]};

endmodule
