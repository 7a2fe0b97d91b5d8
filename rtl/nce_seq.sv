// Sequencer. When a complete frame buffer waits and RUN is set, it runs the
// descriptor table once for each channel. Every operation is one or more
// phases of the address generator, each followed by a drain until its outputs
// are written, and a convolution then copies its input tail into the history
// slot. Generated passes go down a fixed pipeline: operand A words are read
// two cycles ahead of operand B (cycle 0), and the array's controls leave in
// cycle 2 beside the captured operands.

module nce_seq #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         reset,

    // Registers
    input  logic         run,
    input  logic         ready,
    output logic [3:0]   desc_index_a,
    input  logic [63:0]  desc_a,
    output logic [3:0]   desc_index_b,
    input  logic [63:0]  desc_b,
    output logic         busy,

    // Events
    output logic         ev_frame_start,
    output logic         ev_frame_end,
    output logic         ev_desc_error,
    output logic         ev_conv_pass,
    output logic         ev_conv_first,
    output logic         ev_conv_last,
    output logic [1:0]   ev_layer,
    output logic         ev_rvq_first,
    output logic         ev_rvq_last,
    output logic         ev_rvq_index,
    output logic [1:0]   ev_stage,

    // Framer
    input  logic         frame_waiting,
    input  logic         frame_buffer,
    output logic         frame_release,

    // Weight stream
    output logic         load_start,
    output logic [2:0]   load_memory,
    output logic [8:0]   load_words,
    input  logic         load_done,

    // Memory system
    output logic         b_read,
    output logic [2:0]   b_memory,
    output logic [7:0]   b_address,
    output logic [1:0]   act_enable,
    output logic [1:0]   act_write,
    output logic [1:0]   act_copy,
    output logic [1:0]   act_high,
    output logic [7:0]   act0_address,
    output logic [7:0]   act1_address,
    output logic         window_load,
    output logic         window_memory,
    output logic         window_slot,
    output logic         pass_lane,
    output logic         pass_slot,
    output logic [3:0]   pass_byte,
    output logic         cache_write,
    output logic         cache_value,
    output logic [7:0]   cache_address,

    // Array
    output logic         in_valid,
    output logic [1:0]   in_mode,
    output logic         in_first,
    output logic         in_last,
    output logic [4:0]   in_shift,
    output logic         in_relu,
    input  logic         dot_valid,
    input  logic         rq_valid,

    // Softmax
    output logic         score_valid,
    output logic [4:0]   softmax_shift,
    input  logic         softmax_busy,
    input  logic         prob_valid,

    // Quantizer
    output logic         res_load,
    output logic         dist_valid,
    input  logic         index_valid,
    input  logic [1:0]   index_stage,
    input  logic         code_valid,

    // Code output
    input  logic         code_full,
    input  logic         code_accepted
);

    localparam logic [3:0] OP_END = 4'd0;
    localparam logic [3:0] OP_CONV = 4'd1;
    localparam logic [3:0] OP_PROJ = 4'd2;
    localparam logic [3:0] OP_ATTN = 4'd3;
    localparam logic [3:0] OP_RVQ = 4'd4;
    localparam logic [3:0] OP_LOAD = 4'd5;

    localparam logic [2:0] KIND_SAMPLES = 3'd0;
    localparam logic [2:0] KIND_CONV = 3'd1;
    localparam logic [2:0] KIND_PROJ = 3'd2;
    localparam logic [2:0] KIND_SCORES = 3'd3;
    localparam logic [2:0] KIND_VALUES = 3'd4;
    localparam logic [2:0] KIND_RVQ = 3'd5;
    localparam logic [2:0] KIND_VECTOR = 3'd6;

    localparam logic [1:0] DEST_NONE = 2'd0;
    localparam logic [1:0] DEST_ACT = 2'd1;

    localparam logic [2:0] MEM_KEY = 3'd6;
    localparam logic [2:0] MEM_VALUE = 3'd7;

    localparam logic [1:0] MODE_LANE = 2'd0;

    typedef enum logic [3:0] {
        IDLE,
        FETCH,
        DECODE,
        TILE,
        START,
        PHASE,
        DRAIN,
        COPY,
        CODE,
        NEXT,
        CHANNEL_END,
        FRAME_END
    } state_t;

    state_t state;

    // Frame and channel
    logic       buffer;
    logic [1:0] channel;
    logic [4:0] slot;
    logic       released;
    logic [3:0] index;
    logic [2:0] step;
    logic [1:0] layer;
    logic [2:0] codes_waiting;
    logic       code_seen;

    // Descriptor of the running operation
    logic [3:0] op;
    logic       wtile;
    logic [8:0] wwords;
    logic [4:0] shift;
    logic       relu;
    logic       samples;
    logic       in_mem;
    logic [1:0] stride;
    logic [6:0] nout;
    logic [7:0] in_base;
    logic [7:0] hist_base;
    logic [7:0] out_base;
    logic [7:0] tail;

    always_ff @(posedge clk) begin
        if (state == FETCH) begin
            op <= desc_a[3:0];
            wtile <= desc_a[4];
            wwords <= desc_a[13:5];
            shift <= desc_a[18:14];
            relu <= desc_a[19];
            samples <= desc_a[20];
            in_mem <= desc_a[21];
            stride <= desc_a[23:22];
            nout <= desc_a[30:24];
            in_base <= desc_a[38:31];
            hist_base <= desc_a[46:39];
            out_base <= desc_a[54:47];
            tail <= desc_a[62:55];
        end
    end

    assign desc_index_a = index;

    // Bases of the channel
    // Sample frames: buffer b, channel c at 80*b + 20*c. A history slot holds
    // 2*(8-S) words a channel, and the generator addresses history position p
    // (p < 0) at the slot plus 2*(8-S) + 2*p.
    logic [7:0] frame_base;
    logic [7:0] sample_history;
    logic [7:0] overlap_words;
    logic [7:0] channel_offset;
    logic [7:0] channel_history;
    logic [7:0] history_adjusted;
    logic [7:0] copy_source;
    logic [7:0] copy_target;
    logic [3:0] copy_words;

    always_ff @(posedge clk) begin
        if (state == DECODE) begin
            frame_base <= in_base + (buffer ? 8'd80 : 8'd0) + {2'b00, channel, 4'b0000} + {4'b0000, channel, 2'b00};
            sample_history <= hist_base + {6'd0, channel};
            overlap_words <= stride[0] ? 8'd6 : 8'd8;
            channel_offset <= stride[0] ? {4'd0, channel, 2'b00} + {5'd0, channel, 1'b0} : {3'd0, channel, 3'b000};
        end
    end

    assign channel_history = hist_base + channel_offset;
    assign history_adjusted = channel_history + overlap_words;
    assign copy_source = (samples ? frame_base : in_base) + tail;
    assign copy_target = samples ? sample_history : channel_history;
    assign copy_words = samples ? 4'd1 : overlap_words[3:0];

    // Phase of the generator
    logic       phase_start;
    logic       phase_start_q;
    logic [2:0] phase_kind;
    logic       phase_nin64;
    logic [6:0] phase_outer_last;
    logic       phase_a_memory;
    logic [7:0] phase_a_base;
    logic [7:0] phase_history;
    logic [2:0] phase_b_memory;
    logic [2:0] phase_row;
    logic [1:0] phase_dest;
    logic       phase_dest_memory;
    logic [7:0] phase_dest_base;
    logic       head;
    logic [1:0] attn_part;

    assign head = step >= 3'd3;
    assign attn_part = (step >= 3'd3) ? 2'(step - 3'd3) : step[1:0];

    always_ff @(posedge clk) begin
        if (phase_start) begin
            phase_nin64 <= stride[0];
            phase_a_memory <= 1'b0;
            phase_history <= history_adjusted;
            phase_b_memory <= {2'b00, wtile};
            phase_row <= {channel, head};
            phase_dest <= DEST_ACT;
            phase_dest_memory <= 1'b0;
            phase_outer_last <= 7'd0;
            case (op)
                OP_CONV: begin
                    phase_kind <= samples ? KIND_SAMPLES : KIND_CONV;
                    phase_outer_last <= nout - 7'd1;
                    phase_a_memory <= in_mem;
                    phase_a_base <= samples ? frame_base : in_base;
                    phase_history <= samples ? sample_history : history_adjusted;
                    phase_dest_memory <= !in_mem;
                    phase_dest_base <= out_base;
                end
                OP_PROJ: begin
                    // DEST 0 to 2 become the act0, key and value destinations
                    phase_kind <= KIND_PROJ;
                    phase_outer_last <= {6'd0, stride[1]};
                    phase_a_base <= in_base;
                    phase_dest <= nout[1:0] + 2'd1;
                    phase_dest_base <= (nout[1:0] == 2'd0) ? out_base : {slot, channel, 1'b0};
                end
                OP_ATTN: begin
                    case (attn_part)
                        2'd0: begin
                            phase_kind <= KIND_VECTOR;
                            phase_a_base <= in_base + {6'd0, head, 1'b0};
                        end
                        2'd1: begin
                            phase_kind <= KIND_SCORES;
                            phase_b_memory <= MEM_KEY;
                            phase_dest_base <= hist_base + {6'd0, head, 1'b0};
                        end
                        default: begin
                            phase_kind <= KIND_VALUES;
                            phase_a_base <= hist_base + {6'd0, head, 1'b0};
                            phase_b_memory <= MEM_VALUE;
                            phase_dest_base <= out_base + {6'd0, head, 1'b0};
                        end
                    endcase
                end
                default: begin
                    phase_kind <= (step == 3'd0) ? KIND_VECTOR : KIND_RVQ;
                    phase_outer_last <= (step == 3'd0) ? 7'd0 : 7'd3;
                    phase_a_base <= in_base;
                    phase_dest <= DEST_NONE;
                end
            endcase
        end
    end

    // Loader
    logic [1:0] tile_full;
    logic [3:0] bank_loaded;
    logic       tile_free;

    // A frame in progress keeps the loader going after RUN is cleared, since
    // its later layers still need their weights.
    nce_seq_loader u_loader (
        .clk(clk),
        .reset(reset),
        .run(run | busy),
        .ready(ready),
        .desc_index(desc_index_b),
        .desc(desc_b[23:0]),
        .load_start(load_start),
        .load_memory(load_memory),
        .load_words(load_words),
        .load_done(load_done),
        .tile_free(tile_free),
        .tile_free_index(wtile),
        .tile_full(tile_full),
        .bank_loaded(bank_loaded)
    );

    // Address generator
    logic       passes_busy;
    logic [1:0] port_busy;
    logic       dest_full;
    logic       entry_valid;
    logic       entry_pass;
    logic       entry_end;
    logic [1:0] entry_mode;
    logic       entry_first;
    logic       entry_last;
    logic       entry_slot;
    logic [3:0] entry_byte;
    logic [2:0] entry_b_memory;
    logic [7:0] entry_b_address;
    logic       entry_layer_first;
    logic       entry_layer_last;
    logic [1:0] entry_stage;
    logic       read_valid;
    logic       read_memory;
    logic [7:0] read_address;
    logic       read_slot;
    logic       dest_push;
    logic [1:0] dest_push_kind;
    logic       dest_push_memory;
    logic [7:0] dest_push_address;

    nce_seq_passes #(
        .LANES(LANES)
    ) u_passes (
        .clk(clk),
        .reset(reset),
        .start(phase_start_q),
        .kind(phase_kind),
        .stride5(stride[0]),
        .nin64(phase_nin64),
        .outer_last(phase_outer_last),
        .a_memory(phase_a_memory),
        .a_base(phase_a_base),
        .history_base(phase_history),
        .b_memory(phase_b_memory),
        .row_select(phase_row),
        .dest_kind(phase_dest),
        .dest_memory(phase_dest_memory),
        .dest_base(phase_dest_base),
        .bank_loaded(bank_loaded),
        .busy(passes_busy),
        .port_busy(port_busy),
        .dest_full(dest_full),
        .entry_valid(entry_valid),
        .entry_pass(entry_pass),
        .entry_end(entry_end),
        .entry_mode(entry_mode),
        .entry_first(entry_first),
        .entry_last(entry_last),
        .entry_slot(entry_slot),
        .entry_byte(entry_byte),
        .entry_b_memory(entry_b_memory),
        .entry_b_address(entry_b_address),
        .entry_layer_first(entry_layer_first),
        .entry_layer_last(entry_layer_last),
        .entry_stage(entry_stage),
        .read_valid(read_valid),
        .read_memory(read_memory),
        .read_address(read_address),
        .read_slot(read_slot),
        .dest_push(dest_push),
        .dest_push_kind(dest_push_kind),
        .dest_push_memory(dest_push_memory),
        .dest_push_address(dest_push_address)
    );

    // The phase registers settle in the cycle of phase_start, so the
    // generator starts one cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            phase_start_q <= 1'b0;
        end else begin
            phase_start_q <= phase_start;
        end
    end

    // Output writer
    logic       writer_idle;
    logic [1:0] writer_act;
    logic       writer_high;
    logic [7:0] writer_address;

    nce_seq_output u_output (
        .clk(clk),
        .reset(reset),
        .push(dest_push),
        .push_kind(dest_push_kind),
        .push_memory(dest_push_memory),
        .push_address(dest_push_address),
        .full(dest_full),
        .idle(writer_idle),
        .result_valid(rq_valid | prob_valid),
        .act_write(writer_act),
        .act_high(writer_high),
        .act_address(writer_address),
        .cache_write(cache_write),
        .cache_value(cache_value),
        .cache_address(cache_address),
        .port_busy(port_busy)
    );

    // Copy path
    logic       copy_start;
    logic       copy_busy;
    logic [1:0] copy_enable;
    logic       copy_write;
    logic [7:0] copy_address;

    nce_seq_copy u_copy (
        .clk(clk),
        .reset(reset),
        .start(copy_start),
        .memory(in_mem),
        .source(copy_source),
        .target(copy_target),
        .words(copy_words),
        .busy(copy_busy),
        .act_enable(copy_enable),
        .act_write(copy_write),
        .act_address(copy_address)
    );

    // Pass pipeline: lead (cycle -1), issue (0), select (1), operand (2)
    logic       lead_valid;
    logic       lead_pass;
    logic       lead_end;
    logic [1:0] lead_mode;
    logic       lead_first;
    logic       lead_last;
    logic       lead_slot;
    logic [3:0] lead_byte;
    logic [2:0] lead_b_memory;
    logic [7:0] lead_b_address;
    logic       lead_layer_first;
    logic       lead_layer_last;
    logic [1:0] lead_stage;
    logic       issue_valid;
    logic       issue_pass;
    logic       issue_end;
    logic [1:0] issue_mode;
    logic       issue_first;
    logic       issue_last;
    logic       issue_slot;
    logic [3:0] issue_byte;
    logic       issue_layer_first;
    logic       issue_layer_last;
    logic [1:0] issue_stage;
    logic       select_valid;
    logic       select_pass;
    logic       select_end;
    logic [1:0] select_mode;
    logic       select_first;
    logic       select_last;
    logic       operand_valid;
    logic       operand_end;
    logic       pipeline_busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            lead_valid <= 1'b0;
            lead_pass <= 1'b0;
            issue_valid <= 1'b0;
            issue_pass <= 1'b0;
            select_valid <= 1'b0;
            select_pass <= 1'b0;
            operand_valid <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            lead_valid <= entry_valid;
            lead_pass <= entry_pass;
            issue_valid <= lead_valid;
            issue_pass <= lead_pass;
            select_valid <= issue_valid;
            select_pass <= issue_pass;
            operand_valid <= select_valid;
            in_valid <= select_pass;
        end
    end

    always_ff @(posedge clk) begin
        lead_end <= entry_end;
        lead_mode <= entry_mode;
        lead_first <= entry_first;
        lead_last <= entry_last;
        lead_slot <= entry_slot;
        lead_byte <= entry_byte;
        lead_b_memory <= entry_b_memory;
        lead_b_address <= entry_b_address;
        lead_layer_first <= entry_layer_first;
        lead_layer_last <= entry_layer_last;
        lead_stage <= entry_stage;

        issue_end <= lead_end;
        issue_mode <= lead_mode;
        issue_first <= lead_first;
        issue_last <= lead_last;
        issue_slot <= lead_slot;
        issue_byte <= lead_byte;
        b_memory <= lead_b_memory;
        b_address <= lead_b_address;
        issue_layer_first <= lead_layer_first;
        issue_layer_last <= lead_layer_last;
        issue_stage <= lead_stage;

        select_end <= issue_end;
        select_mode <= issue_mode;
        select_first <= issue_first;
        select_last <= issue_last;
        pass_slot <= issue_slot;
        pass_byte <= issue_byte;

        operand_end <= select_end;
        in_mode <= select_mode;
        in_first <= select_first;
        in_last <= select_last;
    end

    assign b_read = issue_pass;
    assign pass_lane = select_pass & (select_mode == MODE_LANE);
    assign pipeline_busy = passes_busy | entry_valid | lead_valid | issue_valid | select_valid | operand_valid;

    // Array controls
    assign in_shift = (op == OP_ATTN) ? tail[4:0] : shift;
    assign in_relu = relu;

    // Result routing
    assign score_valid = dot_valid & (op == OP_ATTN);
    assign dist_valid = dot_valid & (op == OP_RVQ);
    assign softmax_shift = shift;
    assign res_load = operand_valid & operand_end & (op == OP_RVQ) & (phase_kind == KIND_VECTOR);

    // Activation ports
    // The output writer and the copy path never meet the generator's reads:
    // the generator holds for the writer, and the copy runs alone.
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            act_enable[m] = writer_act[m] | copy_enable[m] | (read_valid & (read_memory == m[0]));
            act_write[m] = writer_act[m] | (copy_enable[m] & copy_write);
            act_copy[m] = !writer_act[m] & copy_enable[m];
            act_high[m] = writer_high;
        end
    end

    assign act0_address = writer_act[0] ? writer_address : (copy_enable[0] ? copy_address : read_address);
    assign act1_address = writer_act[1] ? writer_address : (copy_enable[1] ? copy_address : read_address);
    assign window_load = read_valid;
    assign window_memory = read_memory;
    assign window_slot = read_slot;

    // Events
    logic op_conv;
    logic op_rvq;

    assign op_conv = op == OP_CONV;
    assign op_rvq = op == OP_RVQ;
    // At 16 lanes the counters see both halves of a pass, and a layer ends
    // with the second half of its last pass.
    logic issue_pass_q;
    logic issue_layer_last_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_pass_q <= 1'b0;
            issue_layer_last_q <= 1'b0;
        end else begin
            issue_pass_q <= issue_pass & (LANES != 32);
            issue_layer_last_q <= issue_pass & issue_layer_last & (LANES != 32);
        end
    end

    assign ev_conv_pass = (issue_pass | issue_pass_q) & op_conv;
    assign ev_conv_first = issue_pass & op_conv & issue_layer_first;
    assign ev_conv_last = ((LANES == 32) ? issue_pass & issue_layer_last : issue_layer_last_q) & op_conv;
    assign ev_layer = layer;
    assign ev_rvq_first = issue_pass & op_rvq & issue_first;
    assign ev_rvq_last = issue_pass & op_rvq & issue_last;
    assign ev_rvq_index = index_valid;
    assign ev_stage = index_valid ? index_stage : issue_stage;

    // Tile release with the last pass at the SRAM
    logic weighted;

    assign weighted = ((op == OP_CONV) | (op == OP_PROJ)) & (wwords != 9'd0);
    assign tile_free = weighted & ((issue_valid & issue_end) | ((state == TILE) & (nout == 7'd0) & op_conv & tile_full[wtile]));

    // Operation steps
    logic tile_ready;
    logic channel_last;
    logic frame_done;

    assign tile_ready = (wwords == 9'd0) | tile_full[wtile];
    assign channel_last = channel == 2'd3;
    assign frame_done = (codes_waiting == 3'd0) | ((codes_waiting == 3'd1) & code_accepted & !code_valid);

    // The frame ends with the acceptance of its last code word
    assign ev_frame_end = (state == FRAME_END) & frame_done;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            busy <= 1'b0;
            buffer <= 1'b0;
            channel <= 2'd0;
            slot <= 5'd0;
            released <= 1'b0;
            index <= 4'd0;
            step <= 3'd0;
            layer <= 2'd0;
            phase_start <= 1'b0;
            copy_start <= 1'b0;
            frame_release <= 1'b0;
            ev_frame_start <= 1'b0;
            ev_desc_error <= 1'b0;
        end else begin
            phase_start <= 1'b0;
            copy_start <= 1'b0;
            frame_release <= 1'b0;
            ev_frame_start <= 1'b0;
            ev_desc_error <= 1'b0;

            case (state)
                IDLE: begin
                    if (frame_waiting & run & ready) begin
                        state <= FETCH;
                        busy <= 1'b1;
                        buffer <= frame_buffer;
                        channel <= 2'd0;
                        index <= 4'd0;
                        layer <= 2'd0;
                        released <= 1'b0;
                        ev_frame_start <= 1'b1;
                    end
                end
                FETCH: begin
                    state <= DECODE;
                    step <= 3'd0;
                end
                DECODE: begin
                    case (op)
                        OP_END: begin
                            state <= CHANNEL_END;
                        end
                        OP_CONV, OP_PROJ: begin
                            state <= TILE;
                        end
                        OP_ATTN, OP_RVQ: begin
                            state <= START;
                        end
                        OP_LOAD: begin
                            state <= NEXT;
                        end
                        default: begin
                            state <= CHANNEL_END;
                            ev_desc_error <= 1'b1;
                        end
                    endcase
                end
                TILE: begin
                    if (tile_ready) begin
                        if (op_conv & (nout == 7'd0)) begin
                            state <= COPY;
                            copy_start <= 1'b1;
                        end else begin
                            state <= START;
                        end
                    end
                end
                START: begin
                    // The quantizer waits for room for its code word
                    if (!(op_rvq & code_full)) begin
                        state <= PHASE;
                        phase_start <= 1'b1;
                    end
                end
                PHASE: begin
                    if (!phase_start & !phase_start_q & !passes_busy) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!pipeline_busy & writer_idle & !softmax_busy) begin
                        case (op)
                            OP_CONV: begin
                                state <= COPY;
                                copy_start <= 1'b1;
                            end
                            OP_ATTN: begin
                                step <= step + 3'd1;
                                if (step == 3'd5) begin
                                    state <= NEXT;
                                end else begin
                                    state <= START;
                                end
                            end
                            OP_RVQ: begin
                                step <= step + 3'd1;
                                if (step == 3'd0) begin
                                    state <= START;
                                end else begin
                                    state <= CODE;
                                end
                            end
                            default: begin
                                state <= NEXT;
                            end
                        endcase
                    end
                end
                COPY: begin
                    if (!copy_start & !copy_busy) begin
                        state <= NEXT;
                        if (layer != 2'd3) begin
                            layer <= layer + 2'd1;
                        end
                        if (samples & channel_last & !released) begin
                            frame_release <= 1'b1;
                            released <= 1'b1;
                        end
                    end
                end
                CODE: begin
                    if (code_seen) begin
                        state <= NEXT;
                    end
                end
                NEXT: begin
                    index <= index + 4'd1;
                    if (index == 4'd15) begin
                        state <= CHANNEL_END;
                    end else begin
                        state <= FETCH;
                    end
                end
                CHANNEL_END: begin
                    index <= 4'd0;
                    layer <= 2'd0;
                    if (channel_last) begin
                        state <= FRAME_END;
                        if (!released) begin
                            frame_release <= 1'b1;
                            released <= 1'b1;
                        end
                    end else begin
                        state <= FETCH;
                        channel <= channel + 2'd1;
                    end
                end
                default: begin
                    if (frame_done) begin
                        state <= IDLE;
                        busy <= 1'b0;
                        slot <= slot + 5'd1;
                    end
                end
            endcase
        end
    end

    // Code words of the frame not yet accepted
    always_ff @(posedge clk) begin
        if (reset) begin
            codes_waiting <= 3'd0;
            code_seen <= 1'b0;
        end else begin
            if (code_valid & !code_accepted) begin
                codes_waiting <= codes_waiting + 3'd1;
            end else if (!code_valid & code_accepted) begin
                codes_waiting <= codes_waiting - 3'd1;
            end

            if (code_valid) begin
                code_seen <= 1'b1;
            end else if (state == FETCH) begin
                code_seen <= 1'b0;
            end
        end
    end

endmodule
