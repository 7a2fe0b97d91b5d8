// Copy path: moves a layer's input tail into its history slot, one word in
// three cycles (read, capture, write back from the capture register).

module nce_seq_copy (
    input  logic       clk,
    input  logic       reset,

    input  logic       start,
    input  logic       memory,
    input  logic [7:0] source,
    input  logic [7:0] target,
    input  logic [3:0] words,
    output logic       busy,

    output logic [1:0] act_enable,
    output logic       act_write,
    output logic [7:0] act_address
);

    logic [1:0] step;
    logic [3:0] word;
    logic       copy_memory;
    logic [7:0] read_base;
    logic [7:0] write_base;
    logic [3:0] last_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= 2'd0;
            word <= 4'd0;
        end else if (start) begin
            busy <= words != 4'd0;
            step <= 2'd0;
            word <= 4'd0;
        end else if (busy) begin
            if (step == 2'd2) begin
                step <= 2'd0;
                word <= word + 4'd1;
                if (word == last_word) begin
                    busy <= 1'b0;
                end
            end else begin
                step <= step + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            copy_memory <= memory;
            read_base <= source;
            write_base <= target;
            last_word <= words - 4'd1;
        end
    end

    // Requests, registered for the macro
    always_ff @(posedge clk) begin
        if (reset) begin
            act_enable <= 2'b00;
            act_write <= 1'b0;
            act_address <= 8'd0;
        end else begin
            act_enable[0] <= busy & (step != 2'd1) & !copy_memory;
            act_enable[1] <= busy & (step != 2'd1) & copy_memory;
            act_write <= step == 2'd2;
            act_address <= (step == 2'd2) ? write_base + 8'(word) : read_base + 8'(word);
        end
    end

endmodule
