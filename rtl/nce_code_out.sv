// Code word FIFO and the valid/ready port. Words shift toward entry 0, which
// is the port register, so code_data and code_valid leave straight from flops.

module nce_code_out (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        stop,

    input  logic        push,
    input  logic [31:0] push_data,
    output logic        full,
    output logic        accepted,

    output logic        code_valid,
    input  logic        code_ready,
    output logic [31:0] code_data
);

    localparam int DEPTH = 4;

    logic [31:0] entry [DEPTH];
    logic [2:0]  count;
    logic        take;
    logic        put;
    logic [2:0]  put_index;

    // The port falls at once when core_rst_n arrives
    assign code_valid = (count != 3'd0) & !stop;
    assign take = code_valid & code_ready;
    assign full = count == 3'(DEPTH);
    assign put = push & (!full | take);
    assign put_index = count - 3'(take);

    always_ff @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            accepted <= 1'b0;
        end else begin
            count <= count + 3'(put) - 3'(take);
            accepted <= take;
        end
    end

    // Entries
    for (genvar i = 0; i < DEPTH; i++) begin : fifo
        logic        load;
        logic        entry_clk;
        logic [31:0] next_word;
        logic [31:0] word;

        assign load = put & (put_index == 3'(i));

        if (i == DEPTH - 1) begin : tail
            assign next_word = push_data;
        end else begin : body
            assign next_word = load ? push_data : entry[i+1];
        end

        nce_clock_gate u_gate (
            .clk(clk),
            .enable(reset | take | load),
            .test_enable(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= next_word;
        end

        assign entry[i] = word;
    end

    assign code_data = entry[0];

endmodule
