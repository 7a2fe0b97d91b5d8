// Output writer. The generator queues the destination of every output when
// it generates that output's last pass, and each requantized vector or set of
// probabilities takes the oldest entry. An activation destination gets two
// writes (bytes 0 to 15, then 16 to 31) and a cache row one, starting three
// cycles after the result, so the generator's counters learn two cycles
// ahead that the port is taken.

module nce_seq_output (
    input  logic       clk,
    input  logic       reset,

    // Destination queue
    input  logic       push,
    input  logic [1:0] push_kind,
    input  logic       push_memory,
    input  logic [7:0] push_address,
    output logic       full,
    output logic       idle,

    // Results
    input  logic       result_valid,

    // Writes
    output logic [1:0] act_write,
    output logic       act_high,
    output logic [7:0] act_address,
    output logic       cache_write,
    output logic       cache_value,
    output logic [7:0] cache_address,
    output logic [1:0] port_busy
);

    localparam logic [1:0] DEST_NONE = 2'd0;
    localparam logic [1:0] DEST_ACT = 2'd1;
    localparam logic [1:0] DEST_KEY = 2'd2;

    localparam int DEPTH = 4;

    // Queue
    logic [1:0] queue_kind [DEPTH];
    logic       queue_memory [DEPTH];
    logic [7:0] queue_address [DEPTH];
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (result_valid) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push & !result_valid) begin
                count <= count + 3'd1;
            end else if (!push & result_valid) begin
                count <= count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_kind[write_pointer] <= push_kind;
            queue_memory[write_pointer] <= push_memory;
            queue_address[write_pointer] <= push_address;
        end
    end

    // Outputs are at least eight passes apart, so no other destination is on
    // its way when the counters take an output's last pass.
    assign full = count == 3'(DEPTH);

    // Write sequence
    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        PENDING,
        LOW,
        HIGH
    } state_t;

    state_t     state;
    logic [1:0] kind;
    logic       memory;
    logic [7:0] address;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            act_write <= 2'b00;
            cache_write <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (result_valid & (queue_kind[read_pointer] != DEST_NONE)) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    state <= PENDING;
                end
                PENDING: begin
                    state <= LOW;
                    act_write[0] <= (kind == DEST_ACT) & !memory;
                    act_write[1] <= (kind == DEST_ACT) & memory;
                    cache_write <= kind != DEST_ACT;
                end
                LOW: begin
                    if (kind == DEST_ACT) begin
                        state <= HIGH;
                    end else begin
                        state <= IDLE;
                    end
                    cache_write <= 1'b0;
                    if (kind != DEST_ACT) begin
                        act_write <= 2'b00;
                    end
                end
                default: begin
                    state <= IDLE;
                    act_write <= 2'b00;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((state == IDLE) & result_valid) begin
            kind <= queue_kind[read_pointer];
            memory <= queue_memory[read_pointer];
            address <= queue_address[read_pointer];
        end
    end

    always_ff @(posedge clk) begin
        if (state == PENDING) begin
            act_high <= 1'b0;
            act_address <= address;
            cache_value <= kind != DEST_KEY;
            cache_address <= address;
        end else if (state == LOW) begin
            act_high <= 1'b1;
            act_address <= address + 8'd1;
        end
    end

    assign port_busy[0] = ((state == WAIT) | (state == PENDING)) & (kind == DEST_ACT) & !memory;
    assign port_busy[1] = ((state == WAIT) | (state == PENDING)) & (kind == DEST_ACT) & memory;
    assign idle = (state == IDLE) & (count == 3'd0);

endmodule
