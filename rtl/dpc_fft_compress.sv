// Carry-save reduction of a set of rows to a sum and a carry row.
module dpc_fft_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REDUCED = ROWS - GROUPS;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [REDUCED-1:0][WIDTH-1:0] reduced;

    // FULL ADDER ROWS
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = rows[3*group];
      assign y = rows[3*group+1];
      assign z = rows[3*group+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign reduced[2*group] = x ^ y ^ z;
      assign reduced[2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    // ROWS LEFT OVER
    for (genvar rest = 0; rest < ROWS - 3 * GROUPS; rest++) begin : g_rest
      assign reduced[2*GROUPS+rest] = rows[3*GROUPS+rest];
    end

    dpc_fft_compress #(
      .ROWS(REDUCED),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
