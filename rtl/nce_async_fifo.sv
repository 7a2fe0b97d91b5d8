// Eight-word FIFO from pcm_clk to core_clk. The words stay in write-side
// registers and the Gray pointers cross through four-stage synchronizers, two
// stages more than the resets take, so that a reset of either side holds the
// other side before the cleared pointer reaches it. read_block stops pops
// without moving the read pointer, which read_reset clears.

module nce_async_fifo #(
    parameter int WIDTH = 18
) (
    input  logic             scan_en,

    input  logic             write_clk,
    input  logic             write_reset,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,

    input  logic             read_clk,
    input  logic             read_reset,
    input  logic             read_block,
    input  logic             read_enable,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 8;
    localparam int POINTER_STAGES = 4;

    logic [3:0]       write_binary;
    logic [3:0]       write_binary_next;
    logic [3:0]       write_gray;
    logic [3:0]       write_gray_next;
    logic [3:0]       write_gray_synced;
    logic [3:0]       read_binary;
    logic [3:0]       read_binary_next;
    logic [3:0]       read_gray;
    logic [3:0]       read_gray_synced;
    logic [3:0]       full_pattern;
    logic             ready_q;
    logic             push;
    logic             pop;
    logic [DEPTH-1:0][WIDTH-1:0] storage;

    // Write pointer
    assign push = write_valid & write_ready;
    assign write_binary_next = write_binary + {3'b000, push};
    assign write_gray_next = write_binary_next ^ {1'b0, write_binary_next[3:1]};
    assign full_pattern = {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge write_clk) begin
        if (write_reset) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
            ready_q <= 1'b0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            ready_q <= write_gray_next != full_pattern;
        end
    end

    // The ready register is also gated by the reset, whose own part is
    // asserted asynchronously, so ready falls as soon as the reset arrives.
    assign write_ready = ready_q & !write_reset;

    // Storage
    // The word gates follow the push alone and stay closed in reset. The words
    // carry no reset, and a write in reset could change a word that the read
    // side is still taking before the reset has reached it.
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic             word_enable;
        logic             word_clk;
        logic [WIDTH-1:0] value;

        assign word_enable = push & (write_binary[2:0] == i);

        nce_clock_gate u_gate (
            .clk(write_clk),
            .enable(word_enable),
            .test_enable(scan_en),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            value <= write_data;
        end

        assign storage[i] = value;
    end

    // Pointer crossings
    nce_sync #(
        .WIDTH(4),
        .STAGES(POINTER_STAGES)
    ) u_write_pointer (
        .clk(read_clk),
        .d(write_gray),
        .q(write_gray_synced)
    );

    nce_sync #(
        .WIDTH(4),
        .STAGES(POINTER_STAGES)
    ) u_read_pointer (
        .clk(write_clk),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // Read pointer
    assign read_valid = (read_gray != write_gray_synced) & !read_block & !read_reset;
    assign pop = read_valid & read_enable;
    assign read_binary_next = read_binary + {3'b000, pop};

    always_ff @(posedge read_clk) begin
        if (read_reset) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    assign read_data = storage[read_binary[2:0]];

endmodule
