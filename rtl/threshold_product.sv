// Threshold times frames sent plus good frames times 2^18, reduced to a carry-save pair.
module threshold_product (
  input  logic [17:0] threshold,
  input  logic [19:0] threshold_triple,   // 3 x threshold, formed at trial start
  input  logic [31:0] sent,
  input  logic [31:0] good,
  output logic [50:0] product_sum,
  output logic [50:0] product_carry
);

  logic [50:0] rows0 [17];
  logic [50:0] rows1 [12];
  logic [50:0] rows2 [8];
  logic [50:0] rows3 [6];
  logic [50:0] rows4 [4];
  logic [50:0] rows5 [3];

  // The final addition is left to the next pipeline stage, so that this one
  // holds only the radix-4 partial products, the good-frame row and six
  // levels of full adders. The whole sum is below 2^51, so no carry is lost.

  // PARTIAL PRODUCTS
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      case (sent[2 * k +: 2])
        2'd0: rows0[k] = 51'b0;
        2'd1: rows0[k] = 51'(threshold) << (2 * k);
        2'd2: rows0[k] = 51'(threshold) << (2 * k + 1);
        default: rows0[k] = 51'(threshold_triple) << (2 * k);
      endcase
    end
    rows0[16] = 51'(good) << 18;
  end

  // FULL ADDER LEVELS
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      rows1[2 * g] = rows0[3 * g] ^ rows0[3 * g + 1] ^ rows0[3 * g + 2];
      rows1[2 * g + 1] = ((rows0[3 * g] & rows0[3 * g + 1]) | (rows0[3 * g] & rows0[3 * g + 2])
                          | (rows0[3 * g + 1] & rows0[3 * g + 2])) << 1;
    end
    rows1[10] = rows0[15];
    rows1[11] = rows0[16];
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      rows2[2 * g] = rows1[3 * g] ^ rows1[3 * g + 1] ^ rows1[3 * g + 2];
      rows2[2 * g + 1] = ((rows1[3 * g] & rows1[3 * g + 1]) | (rows1[3 * g] & rows1[3 * g + 2])
                          | (rows1[3 * g + 1] & rows1[3 * g + 2])) << 1;
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      rows3[2 * g] = rows2[3 * g] ^ rows2[3 * g + 1] ^ rows2[3 * g + 2];
      rows3[2 * g + 1] = ((rows2[3 * g] & rows2[3 * g + 1]) | (rows2[3 * g] & rows2[3 * g + 2])
                          | (rows2[3 * g + 1] & rows2[3 * g + 2])) << 1;
    end
    rows3[4] = rows2[6];
    rows3[5] = rows2[7];
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      rows4[2 * g] = rows3[3 * g] ^ rows3[3 * g + 1] ^ rows3[3 * g + 2];
      rows4[2 * g + 1] = ((rows3[3 * g] & rows3[3 * g + 1]) | (rows3[3 * g] & rows3[3 * g + 2])
                          | (rows3[3 * g + 1] & rows3[3 * g + 2])) << 1;
    end
  end

  always_comb begin
    rows5[0] = rows4[0] ^ rows4[1] ^ rows4[2];
    rows5[1] = ((rows4[0] & rows4[1]) | (rows4[0] & rows4[2]) | (rows4[1] & rows4[2])) << 1;
    rows5[2] = rows4[3];
  end

  assign product_sum = rows5[0] ^ rows5[1] ^ rows5[2];
  assign product_carry = ((rows5[0] & rows5[1]) | (rows5[0] & rows5[2]) | (rows5[1] & rows5[2])) << 1;

endmodule
