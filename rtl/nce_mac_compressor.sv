// Carry-save reduction of ROWS rows to a sum row and a carry row, modulo 2^WIDTH

module nce_mac_compressor #(
    parameter int ROWS = 32,
    parameter int WIDTH = 22
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      sum_row,
    output logic [WIDTH-1:0]      carry_row
);

    // Each level compresses groups of three rows into two.
    function automatic int rows_after(int count, int levels);
        int remaining;
        remaining = count;
        for (int k = 0; k < levels; k++) begin
            remaining = 2 * (remaining / 3) + remaining % 3;
        end
        return remaining;
    endfunction

    function automatic int level_count(int count);
        int levels;
        levels = 0;
        while (rows_after(count, levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    for (genvar k = 0; k <= LEVELS; k++) begin : level
        localparam int COUNT = rows_after(ROWS, k);

        logic [WIDTH-1:0] row [COUNT];

        if (k == 0) begin : inputs
            for (genvar r = 0; r < ROWS; r++) begin : input_row
                assign row[r] = rows[WIDTH*r +: WIDTH];
            end
        end else begin : compressors
            localparam int ABOVE = rows_after(ROWS, k - 1);
            localparam int GROUPS = ABOVE / 3;

            for (genvar g = 0; g < GROUPS; g++) begin : compress
                logic [WIDTH-1:0] x;
                logic [WIDTH-1:0] y;
                logic [WIDTH-1:0] z;
                logic [WIDTH-1:0] majority;

                assign x = level[k-1].row[3*g];
                assign y = level[k-1].row[3*g+1];
                assign z = level[k-1].row[3*g+2];
                assign majority = (x & y) | (x & z) | (y & z);
                assign row[2*g] = x ^ y ^ z;
                assign row[2*g+1] = {majority[WIDTH-2:0], 1'b0};
            end

            for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : carry_over
                assign row[r-GROUPS] = level[k-1].row[r];
            end
        end
    end

    assign sum_row = level[LEVELS].row[0];
    assign carry_row = level[LEVELS].row[1];

endmodule
