// Memory system: the ten SRAM wrappers, the operand buses and the write buses.
// After reset we write zero to every word of all macros in parallel, and
// ready rises when that is done. Each macro column has its own clearing
// counter. Operand B is read in cycle 0 and reaches the array from the capture
// register of its spine in cycle 2, while activation words pass through their
// own capture registers into the operand A window or back to their macro on
// the copy path.

module nce_mem (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_mode,
    input  logic         scan_en,
    output logic         ready,

    // Operand B reads
    input  logic         b_read,
    input  logic [2:0]   b_memory,
    input  logic [7:0]   b_address,
    output logic [255:0] b_data,

    // Activation requests of the sequencer
    input  logic [1:0]   act_enable,
    input  logic [1:0]   act_write,
    input  logic [1:0]   act_copy,
    input  logic [1:0]   act_high,
    input  logic [7:0]   act0_address,
    input  logic [7:0]   act1_address,

    // Window fills and operand A
    input  logic         window_load,
    input  logic         window_memory,
    input  logic         window_slot,
    input  logic         pass_lane,
    input  logic         pass_slot,
    input  logic [3:0]   pass_byte,
    output logic [7:0]   a_byte,
    output logic [255:0] a_vector,

    // Cache rows
    input  logic         cache_write,
    input  logic         cache_value,
    input  logic [7:0]   cache_address,

    // Array and softmax results
    input  logic         rq_valid,
    input  logic [255:0] rq_data,
    input  logic         prob_valid,
    input  logic [255:0] prob_data,

    // Weight stream words
    input  logic         stream_write,
    input  logic [2:0]   stream_memory,
    input  logic [7:0]   stream_address,
    input  logic [255:0] stream_data,

    // Framer words
    input  logic         framer_request,
    input  logic [7:0]   framer_address,
    input  logic [127:0] framer_data,
    output logic         framer_grant
);

    localparam int WGT0 = 0;
    localparam int WGT1 = 1;
    localparam int CB0 = 2;
    localparam int KEY = 6;
    localparam int VALUE = 7;

    // Macro columns
    localparam int COLUMN_A = 0;
    localparam int COLUMN_B = 1;
    localparam int COLUMN_C = 2;
    localparam int COLUMN_D = 3;
    function automatic int wide_column(int m);
        case (m)
            WGT0, WGT1, KEY: return COLUMN_A;
            VALUE: return COLUMN_B;
            CB0 + 3: return COLUMN_C;
            default: return COLUMN_D;
        endcase
    endfunction

    // Clearing after reset
    // Each macro column has its own flag and counter, so that they can be
    // placed by its macros. A single flag had to reach about 870 pins across
    // the whole core. The four copies always hold the same value, and keep
    // stops synthesis from merging them.
    (* keep *) logic [3:0]  clearing;
    (* keep *) logic [31:0] clear_address;

    for (genvar c = 0; c < 4; c++) begin : column
        always_ff @(posedge clk) begin
            if (reset) begin
                clearing[c] <= 1'b1;
                clear_address[8*c +: 8] <= 8'd0;
            end else if (clearing[c]) begin
                clear_address[8*c +: 8] <= clear_address[8*c +: 8] + 8'd1;
                if (clear_address[8*c +: 8] == 8'd255) begin
                    clearing[c] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else if (clearing[COLUMN_B] & (clear_address[8*COLUMN_B +: 8] == 8'd255)) begin
            ready <= 1'b1;
        end
    end

    // Result register
    // The requantizer and the softmax share it, since an output waits here
    // for at most four cycles and the two never finish within that time.
    logic         result_enable;
    logic         result_clk;
    logic [255:0] result;

    assign result_enable = reset | rq_valid | prob_valid;

    nce_clock_gate u_result_gate (
        .clk(clk),
        .enable(result_enable),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= rq_valid ? rq_data : prob_data;
    end

    // Wide macro requests
    logic [7:0]   wide_enable;
    logic [7:0]   wide_write;
    logic [7:0]   wide_address [8];
    logic [255:0] wide_rdata [8];
    logic [7:0]   wide_rvalid;
    logic [255:0] wide_wdata [8];

    for (genvar m = 0; m < 8; m++) begin : wide
        localparam int COLUMN = wide_column(m);

        logic read_hit;
        logic write_hit;

        assign read_hit = b_read & (b_memory == 3'(m));

        if (m == KEY || m == VALUE) begin : cache
            assign write_hit = cache_write & (cache_value == (m == VALUE));
        end else begin : streamed
            assign write_hit = stream_write & (stream_memory == 3'(m));
        end

        // Writes win, since the loader and the caches never share a macro
        // with an operation that reads it.
        assign wide_enable[m] = clearing[COLUMN] | read_hit | write_hit;
        assign wide_write[m] = clearing[COLUMN] | write_hit;

        always_comb begin
            if (clearing[COLUMN]) begin
                wide_address[m] = clear_address[8*COLUMN +: 8];
            end else if (write_hit) begin
                wide_address[m] = (m == KEY || m == VALUE) ? cache_address : stream_address;
            end else begin
                wide_address[m] = b_address;
            end
        end

        if (m == KEY || m == VALUE) begin : cache_data
            assign wide_wdata[m] = clearing[COLUMN] ? 256'd0 : result;
        end else begin : stream_data_gate
            assign wide_wdata[m] = clearing[COLUMN] ? 256'd0 : stream_data;
        end
    end

    // Weight tiles
    nce_sram_256x256 u_wgt0 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[WGT0]),
        .write(wide_write[WGT0]),
        .address(wide_address[WGT0]),
        .write_data(wide_wdata[WGT0]),
        .read_data(wide_rdata[WGT0]),
        .read_valid(wide_rvalid[WGT0])
    );

    nce_sram_256x256 u_wgt1 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[WGT1]),
        .write(wide_write[WGT1]),
        .address(wide_address[WGT1]),
        .write_data(wide_wdata[WGT1]),
        .read_data(wide_rdata[WGT1]),
        .read_valid(wide_rvalid[WGT1])
    );

    // Codebook banks
    nce_sram_256x256 u_cb0 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[CB0]),
        .write(wide_write[CB0]),
        .address(wide_address[CB0]),
        .write_data(wide_wdata[CB0]),
        .read_data(wide_rdata[CB0]),
        .read_valid(wide_rvalid[CB0])
    );

    nce_sram_256x256 u_cb1 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[CB0+1]),
        .write(wide_write[CB0+1]),
        .address(wide_address[CB0+1]),
        .write_data(wide_wdata[CB0+1]),
        .read_data(wide_rdata[CB0+1]),
        .read_valid(wide_rvalid[CB0+1])
    );

    nce_sram_256x256 u_cb2 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[CB0+2]),
        .write(wide_write[CB0+2]),
        .address(wide_address[CB0+2]),
        .write_data(wide_wdata[CB0+2]),
        .read_data(wide_rdata[CB0+2]),
        .read_valid(wide_rvalid[CB0+2])
    );

    nce_sram_256x256 u_cb3 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[CB0+3]),
        .write(wide_write[CB0+3]),
        .address(wide_address[CB0+3]),
        .write_data(wide_wdata[CB0+3]),
        .read_data(wide_rdata[CB0+3]),
        .read_valid(wide_rvalid[CB0+3])
    );

    // Key and value caches
    nce_sram_256x256 u_key (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[KEY]),
        .write(wide_write[KEY]),
        .address(wide_address[KEY]),
        .write_data(wide_wdata[KEY]),
        .read_data(wide_rdata[KEY]),
        .read_valid(wide_rvalid[KEY])
    );

    nce_sram_256x256 u_value (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(wide_enable[VALUE]),
        .write(wide_write[VALUE]),
        .address(wide_address[VALUE]),
        .write_data(wide_wdata[VALUE]),
        .read_data(wide_rdata[VALUE]),
        .read_valid(wide_rvalid[VALUE])
    );

    // West spine capture: weights and caches
    logic         west_valid;
    logic         west_clk;
    logic [255:0] west_select;
    logic [255:0] west_capture;

    assign west_valid = wide_rvalid[WGT0] | wide_rvalid[WGT1] | wide_rvalid[KEY] | wide_rvalid[VALUE];

    always_comb begin
        west_select = {256{wide_rvalid[WGT0]}} & wide_rdata[WGT0];
        west_select = west_select | ({256{wide_rvalid[WGT1]}} & wide_rdata[WGT1]);
        west_select = west_select | ({256{wide_rvalid[KEY]}} & wide_rdata[KEY]);
        west_select = west_select | ({256{wide_rvalid[VALUE]}} & wide_rdata[VALUE]);
    end

    nce_clock_gate u_west_gate (
        .clk(clk),
        .enable(reset | west_valid),
        .test_enable(scan_en),
        .gated_clk(west_clk)
    );

    always_ff @(posedge west_clk) begin
        west_capture <= west_select;
    end

    // East spine capture: codebooks
    logic         east_valid;
    logic         east_clk;
    logic [255:0] east_select;
    logic [255:0] east_capture;
    logic         east_last;

    assign east_valid = |wide_rvalid[CB0+3:CB0];

    always_comb begin
        east_select = {256{wide_rvalid[CB0]}} & wide_rdata[CB0];
        east_select = east_select | ({256{wide_rvalid[CB0+1]}} & wide_rdata[CB0+1]);
        east_select = east_select | ({256{wide_rvalid[CB0+2]}} & wide_rdata[CB0+2]);
        east_select = east_select | ({256{wide_rvalid[CB0+3]}} & wide_rdata[CB0+3]);
    end

    nce_clock_gate u_east_gate (
        .clk(clk),
        .enable(reset | east_valid),
        .test_enable(scan_en),
        .gated_clk(east_clk)
    );

    always_ff @(posedge east_clk) begin
        east_capture <= east_select;
    end

    // Operand B, cycle 2
    always_ff @(posedge clk) begin
        if (reset) begin
            east_last <= 1'b0;
        end else if (west_valid | east_valid) begin
            east_last <= east_valid;
        end
    end

    assign b_data = east_last ? east_capture : west_capture;

    // Activation macros
    // The sequencer goes first, and a framer word waits for a free cycle.
    logic [1:0]   narrow_enable;
    logic [1:0]   narrow_write;
    logic [7:0]   narrow_address [2];
    logic [127:0] narrow_wdata [2];
    logic [127:0] narrow_rdata [2];
    logic [1:0]   narrow_rvalid;
    logic [127:0] act_capture [2];
    logic [127:0] result_half [2];

    assign framer_grant = framer_request & !act_enable[0] & ready;

    assign result_half[0] = act_high[0] ? result[255:128] : result[127:0];
    assign result_half[1] = act_high[1] ? result[255:128] : result[127:0];

    always_comb begin
        narrow_enable[0] = clearing[COLUMN_B] | act_enable[0] | framer_grant;
        narrow_write[0] = clearing[COLUMN_B] | (act_enable[0] ? act_write[0] : framer_grant);
        narrow_enable[1] = clearing[COLUMN_C] | act_enable[1];
        narrow_write[1] = clearing[COLUMN_C] | act_write[1];

        if (clearing[COLUMN_B]) begin
            narrow_address[0] = clear_address[8*COLUMN_B +: 8];
        end else begin
            narrow_address[0] = act_enable[0] ? act0_address : framer_address;
        end

        if (clearing[COLUMN_C]) begin
            narrow_address[1] = clear_address[8*COLUMN_C +: 8];
        end else begin
            narrow_address[1] = act1_address;
        end

        if (clearing[COLUMN_B]) begin
            narrow_wdata[0] = 128'd0;
        end else if (!act_enable[0]) begin
            narrow_wdata[0] = framer_data;
        end else if (act_copy[0]) begin
            narrow_wdata[0] = act_capture[0];
        end else begin
            narrow_wdata[0] = result_half[0];
        end

        if (clearing[COLUMN_C]) begin
            narrow_wdata[1] = 128'd0;
        end else if (act_copy[1]) begin
            narrow_wdata[1] = act_capture[1];
        end else begin
            narrow_wdata[1] = result_half[1];
        end
    end

    nce_sram_256x128 u_act0 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(narrow_enable[0]),
        .write(narrow_write[0]),
        .address(narrow_address[0]),
        .write_data(narrow_wdata[0]),
        .read_data(narrow_rdata[0]),
        .read_valid(narrow_rvalid[0])
    );

    nce_sram_256x128 u_act1 (
        .clk(clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .enable(narrow_enable[1]),
        .write(narrow_write[1]),
        .address(narrow_address[1]),
        .write_data(narrow_wdata[1]),
        .read_data(narrow_rdata[1]),
        .read_valid(narrow_rvalid[1])
    );

    // Activation capture, one register in each spine
    for (genvar m = 0; m < 2; m++) begin : narrow
        logic         capture_clk;
        logic [127:0] capture;

        nce_clock_gate u_capture_gate (
            .clk(clk),
            .enable(reset | narrow_rvalid[m]),
            .test_enable(scan_en),
            .gated_clk(capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            capture <= narrow_rdata[m];
        end

        assign act_capture[m] = capture;
    end

    // Window fill tags
    // A fill requested in cycle 0 finds its word in the capture register in
    // cycle 2 and in the window from cycle 3.
    logic [1:0] fill_valid;
    logic [1:0] fill_memory;
    logic [1:0] fill_slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_valid <= 2'b00;
        end else begin
            fill_valid <= {fill_valid[0], window_load};
        end
        fill_memory <= {fill_memory[0], window_memory};
        fill_slot <= {fill_slot[0], window_slot};
    end

    // Window slots
    logic [127:0] slot_word [2];

    for (genvar s = 0; s < 2; s++) begin : slot
        logic         slot_clk;
        logic [127:0] word;

        nce_clock_gate u_slot_gate (
            .clk(clk),
            .enable(reset | (fill_valid[1] & (fill_slot[1] == s[0]))),
            .test_enable(scan_en),
            .gated_clk(slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word <= act_capture[fill_memory[1]];
        end

        assign slot_word[s] = word;
    end

    assign a_vector = {slot_word[1], slot_word[0]};

    // Broadcast byte, chosen in cycle 1 for the operand register in cycle 2
    logic [127:0] pass_word;

    assign pass_word = slot_word[pass_slot];

    always_ff @(posedge clk) begin
        if (pass_lane) begin
            a_byte <= pass_word[8*pass_byte +: 8];
        end
    end

endmodule
