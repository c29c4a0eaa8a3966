// Loop start encoder

module engine_start_encoder (
  input  logic [127:0] set_map,
  output logic [6:0]   first,
  output logic [6:0]   second
);

  // Node state of the tree: at least one and at least two clear bits,
  // with the lowest two clear positions inside the node
  logic [127:0]      has_one [8];
  logic [127:0]      has_two [8];
  logic [6:0]        low_first [8][128];
  logic [6:0]        low_second [8][128];

  // Combine pairs of nodes, lower half first
  always_comb begin
    for (int q = 0; q < 128; q++) begin
      has_one[0][q] = !set_map[q];
      has_two[0][q] = 1'b0;
      low_first[0][q] = '0;
      low_second[0][q] = '0;
    end
    for (int l = 1; l < 8; l++) begin
      for (int q = 0; q < 128; q++) begin
        has_one[l][q] = 1'b0;
        has_two[l][q] = 1'b0;
        low_first[l][q] = '0;
        low_second[l][q] = '0;
        if (q < (128 >> l)) begin
          has_one[l][q] = has_one[l-1][2*q] || has_one[l-1][2*q+1];
          has_two[l][q] = has_two[l-1][2*q] || has_two[l-1][2*q+1]
                          || (has_one[l-1][2*q] && has_one[l-1][2*q+1]);
          if (has_one[l-1][2*q]) begin
            low_first[l][q] = low_first[l-1][2*q];
          end else begin
            low_first[l][q] = low_first[l-1][2*q+1] | 7'(1 << (l - 1));
          end
          if (has_two[l-1][2*q]) begin
            low_second[l][q] = low_second[l-1][2*q];
          end else if (has_one[l-1][2*q]) begin
            low_second[l][q] = low_first[l-1][2*q+1] | 7'(1 << (l - 1));
          end else begin
            low_second[l][q] = low_second[l-1][2*q+1] | 7'(1 << (l - 1));
          end
        end
      end
    end
  end

  assign first = low_first[7][0];
  assign second = low_second[7][0];

endmodule
