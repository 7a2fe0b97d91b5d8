// Weight loader. It walks the descriptor table in the sequencer's order, over
// channels and frames, and starts a stream load for every CONV or PROJ that
// brings weights, once that tile is free, and for every LOAD on its first
// walk after reset. A tile is marked full when its load is done and free
// again when the operation has issued its last pass.

module nce_seq_loader (
    input  logic        clk,
    input  logic        reset,
    input  logic        run,
    input  logic        ready,

    // Descriptor port
    output logic [3:0]  desc_index,
    input  logic [23:0] desc,

    // Weight stream
    output logic        load_start,
    output logic [2:0]  load_memory,
    output logic [8:0]  load_words,
    input  logic        load_done,

    // Tiles and banks
    input  logic        tile_free,
    input  logic        tile_free_index,
    output logic [1:0]  tile_full,
    output logic [3:0]  bank_loaded
);

    localparam logic [3:0] OP_CONV = 4'd1;
    localparam logic [3:0] OP_PROJ = 4'd2;
    localparam logic [3:0] OP_ATTN = 4'd3;
    localparam logic [3:0] OP_RVQ = 4'd4;
    localparam logic [3:0] OP_LOAD = 4'd5;

    localparam logic [2:0] CB0 = 3'd2;

    typedef enum logic [2:0] {
        FETCH,
        DECODE,
        WAIT_TILE,
        START,
        LOADING,
        NEXT
    } state_t;

    state_t     state;
    logic       first_walk;
    logic [3:0] op;
    logic       tile;
    logic [8:0] words;
    logic [1:0] bank;
    logic       to_bank;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= FETCH;
            desc_index <= 4'd0;
            first_walk <= 1'b1;
            load_start <= 1'b0;
            to_bank <= 1'b0;
        end else begin
            load_start <= 1'b0;
            case (state)
                FETCH: begin
                    if (run & ready) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    case (op)
                        OP_CONV, OP_PROJ: begin
                            if (words != 9'd0) begin
                                state <= WAIT_TILE;
                            end else begin
                                state <= NEXT;
                            end
                            to_bank <= 1'b0;
                        end
                        OP_LOAD: begin
                            if (first_walk & (words != 9'd0)) begin
                                state <= START;
                            end else begin
                                state <= NEXT;
                            end
                            to_bank <= 1'b1;
                        end
                        OP_ATTN, OP_RVQ: begin
                            state <= NEXT;
                        end
                        default: begin
                            // END, or an unknown operation that ends the channel
                            state <= FETCH;
                            desc_index <= 4'd0;
                            first_walk <= 1'b0;
                        end
                    endcase
                end
                WAIT_TILE: begin
                    if (run & !tile_full[tile]) begin
                        state <= START;
                    end
                end
                START: begin
                    if (run) begin
                        state <= LOADING;
                        load_start <= 1'b1;
                    end
                end
                LOADING: begin
                    if (load_done) begin
                        state <= NEXT;
                    end
                end
                default: begin
                    state <= FETCH;
                    desc_index <= desc_index + 4'd1;
                    if (desc_index == 4'd15) begin
                        first_walk <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Descriptor fields, taken when the walk reaches the descriptor
    always_ff @(posedge clk) begin
        if (state == FETCH) begin
            op <= desc[3:0];
            tile <= desc[4];
            words <= desc[13:5];
            bank <= desc[23:22];
        end
    end

    always_ff @(posedge clk) begin
        if (state == START) begin
            load_memory <= to_bank ? CB0 + {1'b0, bank} : {2'b00, tile};
            load_words <= words;
        end
    end

    // Tile and bank flags
    always_ff @(posedge clk) begin
        if (reset) begin
            tile_full <= 2'b00;
            bank_loaded <= 4'b0000;
        end else begin
            if (load_done & !to_bank) begin
                tile_full[tile] <= 1'b1;
            end
            if (tile_free) begin
                tile_full[tile_free_index] <= 1'b0;
            end
            if (load_done & to_bank) begin
                bank_loaded[bank] <= 1'b1;
            end
            if ((state == DECODE) & (op == OP_LOAD) & first_walk & (words == 9'd0)) begin
                bank_loaded[bank] <= 1'b1;
            end
        end
    end

endmodule
