// Address generator of one phase of an operation. Its counters step an outer
// count (output, group, head or quantizer stage) and an inner count (pass of
// that output), and a stage later it forms the operand B address, the operand
// A word and byte and the output's destination. Operand A words are read two
// cycles ahead of the pass, into the window slot that earlier passes no longer
// need. The counters hold for output writes on the same port, a full
// destination queue, and a quantizer stage's turnaround or codebook, and at
// 16 lanes they step every other cycle.

module nce_seq_passes #(
    parameter int LANES = 32
) (
    input  logic       clk,
    input  logic       reset,

    // Phase
    input  logic       start,
    input  logic [2:0] kind,
    input  logic       stride5,
    input  logic       nin64,
    input  logic [6:0] outer_last,
    input  logic       a_memory,
    input  logic [7:0] a_base,
    input  logic [7:0] history_base,
    input  logic [2:0] b_memory,
    input  logic [2:0] row_select,
    input  logic [1:0] dest_kind,
    input  logic       dest_memory,
    input  logic [7:0] dest_base,
    input  logic [3:0] bank_loaded,
    output logic       busy,

    // Holds
    input  logic [1:0] port_busy,
    input  logic       dest_full,

    // Generated entry
    output logic       entry_valid,
    output logic       entry_pass,
    output logic       entry_end,
    output logic [1:0] entry_mode,
    output logic       entry_first,
    output logic       entry_last,
    output logic       entry_slot,
    output logic [3:0] entry_byte,
    output logic [2:0] entry_b_memory,
    output logic [7:0] entry_b_address,
    output logic       entry_layer_first,
    output logic       entry_layer_last,
    output logic [1:0] entry_stage,

    // Window read
    output logic       read_valid,
    output logic       read_memory,
    output logic [7:0] read_address,
    output logic       read_slot,

    // Output destination
    output logic       dest_push,
    output logic [1:0] dest_push_kind,
    output logic       dest_push_memory,
    output logic [7:0] dest_push_address
);

    localparam logic [2:0] SAMPLES = 3'd0;
    localparam logic [2:0] CONV = 3'd1;
    localparam logic [2:0] PROJ = 3'd2;
    localparam logic [2:0] SCORES = 3'd3;
    localparam logic [2:0] VALUES = 3'd4;
    localparam logic [2:0] RVQ = 3'd5;
    localparam logic [2:0] VECTOR = 3'd6;

    localparam logic [1:0] LANE = 2'd0;
    localparam logic [1:0] PRODUCT = 2'd1;
    localparam logic [1:0] DISTANCE = 2'd2;

    localparam logic [1:0] DEST_ACT = 2'd1;
    localparam logic [2:0] CB0 = 3'd2;

    // Cycles without an address between the stages' last and first codebook
    // reads, so that the first distance of a stage meets the new residual
    localparam logic [2:0] TURNAROUND_GAP = (LANES == 32) ? 3'd5 : 3'd7;

    // Kind decode
    logic       broadcast;
    logic       output_pass;
    logic [7:0] inner_last;

    assign broadcast = (kind == SAMPLES) | (kind == CONV) | (kind == PROJ) | (kind == VALUES);
    assign output_pass = broadcast | (kind == SCORES);

    always_comb begin
        case (kind)
            SAMPLES: inner_last = 8'd7;
            PROJ: inner_last = nin64 ? 8'd63 : 8'd31;
            SCORES: inner_last = 8'd31;
            VALUES: inner_last = 8'd31;
            VECTOR: inner_last = 8'd1;
            default: inner_last = 8'd255;
        endcase
    end

    // Counters
    logic               running;
    logic [6:0]         outer;
    logic [7:0]         inner;
    logic signed [10:0] origin;
    logic [7:0]         inner_left;
    logic [2:0]         gap;
    logic               second_half;
    logic               inner_end;
    logic               outer_end;

    // A down count of the passes left keeps the kind decode off the hold path
    assign inner_end = inner_left == 8'd0;
    assign outer_end = outer == outer_last;

    // Holds
    // A window read is taken to be possible on every sample pass and on the
    // first pass of each 16-byte word. The exact test comes a stage later.
    logic maybe_read;
    logic bank_wait;
    logic hold;
    logic advance;

    assign maybe_read = (kind == SAMPLES) | (kind == VECTOR) | (broadcast & (inner[3:0] == 4'd0));
    assign bank_wait = (kind == RVQ) & (inner == 8'd0) & !bank_loaded[outer[1:0]];
    assign hold = (maybe_read & port_busy[a_memory]) | (output_pass & inner_end & dest_full) | bank_wait | (gap != 3'd0) | second_half;
    assign advance = running & !hold;

    always_ff @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            outer <= 7'd0;
            inner <= 8'd0;
            inner_left <= 8'd0;
            origin <= 11'sd0;
            gap <= 3'd0;
        end else if (start) begin
            running <= 1'b1;
            outer <= 7'd0;
            inner <= 8'd0;
            inner_left <= inner_last;
            origin <= stride5 ? -11'sd3 : -11'sd4;
            gap <= 3'd0;
        end else begin
            if (gap != 3'd0) begin
                gap <= gap - 3'd1;
            end

            if (advance) begin
                if (inner_end & outer_end) begin
                    running <= 1'b0;
                end else if (inner_end) begin
                    inner <= 8'd0;
                    inner_left <= inner_last;
                    outer <= outer + 7'd1;
                    origin <= origin + (stride5 ? 11'sd5 : 11'sd4);
                    if (kind == RVQ) begin
                        gap <= TURNAROUND_GAP;
                    end
                end else begin
                    inner <= inner + 8'd1;
                    inner_left <= inner_left - 8'd1;
                end
            end
        end
    end

    // Pace of half passes
    if (LANES == 32) begin : full_pace
        assign second_half = 1'b0;
    end else begin : half_pace
        always_ff @(posedge clk) begin
            if (reset) begin
                second_half <= 1'b0;
            end else begin
                second_half <= advance & (kind != VECTOR);
            end
        end
    end

    // Step register
    logic               step_valid;
    logic               step_first;
    logic               step_last;
    logic               step_end;
    logic               step_layer_first;
    logic               step_fresh;
    logic [6:0]         step_outer;
    logic [7:0]         step_inner;
    logic signed [10:0] step_position;
    logic [2:0]         tap;

    assign tap = (kind == SAMPLES) ? inner[2:0] : inner[7:5];

    always_ff @(posedge clk) begin
        if (reset) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= advance;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            step_first <= inner == 8'd0;
            step_last <= inner_end;
            step_end <= inner_end & outer_end;
            step_layer_first <= (inner == 8'd0) & (outer == 7'd0);
            step_outer <= outer;
            step_inner <= inner;
            step_position <= origin + 11'(tap);
        end
    end

    // The first step of a phase always reads
    always_ff @(posedge clk) begin
        if (reset) begin
            step_fresh <= 1'b0;
        end else if (start) begin
            step_fresh <= 1'b1;
        end else if (step_valid) begin
            step_fresh <= 1'b0;
        end
    end

    // Operand A word and byte
    logic       history;
    logic [7:0] conv_base;
    logic [7:0] address;
    logic [3:0] byte_index;

    assign history = step_position[10];
    assign conv_base = history ? history_base : a_base;

    always_comb begin
        case (kind)
            SAMPLES: begin
                address = history ? history_base : a_base + 8'(step_position[10:4]);
                byte_index = step_position[3:0];
            end
            CONV: begin
                address = conv_base + {step_position[6:0], step_inner[4]};
                byte_index = step_inner[3:0];
            end
            VECTOR: begin
                address = a_base + 8'(step_inner[0]);
                byte_index = 4'd0;
            end
            default: begin
                address = a_base + 8'(step_inner[5:4]);
                byte_index = step_inner[3:0];
            end
        endcase
    end

    // Window slot
    logic       need_read;
    logic       slot;
    logic [7:0] last_address;

    assign need_read = (kind == VECTOR) | (broadcast & (step_fresh | (address != last_address)));

    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 1'b1;
            last_address <= 8'd0;
        end else if (start) begin
            slot <= 1'b1;
        end else if (step_valid & need_read) begin
            slot <= !slot;
            last_address <= address;
        end
    end

    // Operand B
    logic [2:0] b_select;
    logic [7:0] b_address;

    always_comb begin
        b_select = b_memory;
        case (kind)
            PROJ: b_address = nin64 ? {1'b0, step_outer[0], step_inner[5:0]} : {2'b00, step_outer[0], step_inner[4:0]};
            SCORES: b_address = {step_inner[4:0], row_select};
            VALUES: b_address = {step_inner[4:0], row_select};
            RVQ: begin
                b_select = CB0 + {1'b0, step_outer[1:0]};
                b_address = step_inner;
            end
            default: b_address = step_inner;
        endcase
    end

    // Entry register
    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= 1'b0;
            entry_pass <= 1'b0;
            read_valid <= 1'b0;
            dest_push <= 1'b0;
        end else begin
            entry_valid <= step_valid;
            entry_pass <= step_valid & (kind != VECTOR);
            read_valid <= step_valid & need_read;
            dest_push <= step_valid & output_pass & step_last;
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            entry_end <= step_end;
            entry_first <= step_first;
            entry_last <= step_last;
            entry_slot <= need_read ? !slot : slot;
            entry_byte <= byte_index;
            entry_b_memory <= b_select;
            entry_b_address <= b_address;
            entry_layer_first <= step_layer_first;
            entry_layer_last <= step_end;
            entry_stage <= step_outer[1:0];
            read_memory <= a_memory;
            read_address <= address;
            read_slot <= need_read ? !slot : slot;
            dest_push_kind <= dest_kind;
            dest_push_memory <= dest_memory;
            dest_push_address <= dest_base + ((dest_kind == DEST_ACT) ? {step_outer, 1'b0} : {1'b0, step_outer});
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            case (kind)
                SCORES: entry_mode <= PRODUCT;
                RVQ: entry_mode <= DISTANCE;
                default: entry_mode <= LANE;
            endcase
        end
    end

    assign busy = running | step_valid;

endmodule
