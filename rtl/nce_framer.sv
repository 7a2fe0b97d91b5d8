// Input framer. PCM words cross from pcm_clk through the FIFO, their tags are
// checked for the order 0, 1, 2, 3, and each sample becomes an INT8 byte that
// is shifted into the packing word of its channel. A full word of 16 samples
// is written to the frame buffer in u_act0, and a buffer with all 320 samples
// of four channels waits for the sequencer. While both buffers are taken the
// framer stops popping, so the FIFO fills and pcm_ready falls.

module nce_framer (
    input  logic         core_clk,
    input  logic         reset,
    input  logic         core_closing,
    input  logic         core_pcm_reset,
    input  logic         scan_en,

    input  logic         pcm_clk,
    input  logic         pcm_reset,
    input  logic         pcm_valid,
    output logic         pcm_ready,
    input  logic [31:0]  pcm_data,

    input  logic [3:0]   pcm_shift,
    output logic         write_request,
    output logic [7:0]   write_address,
    output logic [127:0] write_data,
    input  logic         write_grant,
    output logic         frame_waiting,
    output logic         frame_buffer,
    input  logic         frame_release,
    output logic         tag_error
);

    localparam int LAST_SAMPLE = 319;

    logic         stream_reset;
    logic         fifo_valid;
    logic [17:0]  fifo_data;
    logic         pop;
    logic         held_valid;
    logic [15:0]  held_sample;
    logic [1:0]   held_tag;
    logic         can_accept;
    logic         consume;
    logic         hunting;
    logic [1:0]   expected_tag;
    logic [8:0]   sample_time;
    logic         tag_match;
    logic         tag_zero;
    logic         in_order;
    logic         mismatch;
    logic         accept;
    logic         word_done;
    logic         frame_done;
    logic [3:0]   shift_amount;
    logic [15:0]  shifted;
    logic         fits;
    logic [7:0]   sample_byte;
    logic [7:0]   channel_base;
    logic         write_last;
    logic [1:0]   full_count;
    logic         head_buffer;
    logic         fill_buffer;
    logic         buffer_written;
    logic         buffer_freed;
    logic         ring_clk;
    logic [127:0] ring [4];

    assign stream_reset = reset | core_pcm_reset;

    // Crossing from pcm_clk
    nce_async_fifo #(
        .WIDTH(18)
    ) u_fifo (
        .scan_en(scan_en),
        .write_clk(pcm_clk),
        .write_reset(pcm_reset),
        .write_valid(pcm_valid),
        .write_ready(pcm_ready),
        .write_data(pcm_data[17:0]),
        .read_clk(core_clk),
        .read_reset(stream_reset),
        .read_block(core_closing | core_pcm_reset),
        .read_enable(pop),
        .read_valid(fifo_valid),
        .read_data(fifo_data)
    );

    // Held word
    // A pending write or two full buffers stop the pipeline, since the
    // packing ring must not move while its tail word waits for the grant.
    assign can_accept = !write_request & (full_count != 2'd2);
    assign consume = held_valid & can_accept;
    assign pop = fifo_valid & (!held_valid | consume);

    always_ff @(posedge core_clk) begin
        if (stream_reset) begin
            held_valid <= 1'b0;
        end else if (pop) begin
            held_valid <= 1'b1;
        end else if (consume) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (pop) begin
            held_sample <= fifo_data[15:0];
            held_tag <= fifo_data[17:16];
        end
    end

    // Tag order
    // A tag 0 out of order ends the frame being filled and starts the next one.
    assign tag_match = held_tag == expected_tag;
    assign tag_zero = held_tag == 2'd0;
    assign in_order = !hunting & tag_match;
    assign mismatch = consume & !hunting & !tag_match;
    assign accept = consume & (in_order | tag_zero);
    assign word_done = consume & in_order & (sample_time[3:0] == 4'd15);
    assign frame_done = (held_tag == 2'd3) & (sample_time == 9'(LAST_SAMPLE));

    always_ff @(posedge core_clk) begin
        if (stream_reset) begin
            hunting <= 1'b1;
            expected_tag <= 2'd0;
            sample_time <= 9'd0;
            tag_error <= 1'b0;
        end else begin
            tag_error <= mismatch;
            if (accept) begin
                hunting <= 1'b0;
                expected_tag <= held_tag + 2'd1;
            end else if (mismatch) begin
                hunting <= 1'b1;
                expected_tag <= 2'd0;
            end
            if (mismatch) begin
                sample_time <= 9'd0;
            end else if (accept & (held_tag == 2'd3)) begin
                sample_time <= frame_done ? 9'd0 : sample_time + 9'd1;
            end
        end
    end

    // INT8 conversion
    assign shift_amount = (pcm_shift > 4'd8) ? 4'd8 : pcm_shift;
    assign shifted = $signed(held_sample) >>> shift_amount;
    assign fits = (shifted[15:7] == 9'h000) | (shifted[15:7] == 9'h1FF);
    assign sample_byte = fits ? shifted[7:0] : {shifted[15], {7{!shifted[15]}}};

    // Packing ring
    // The four channel words rotate by one place per accepted sample, and the
    // byte enters at the top of the tail word. Tags arrive in order, so each
    // channel always meets its own word at the head, and a finished word sits
    // in the tail until the next sample.
    nce_clock_gate u_ring_gate (
        .clk(core_clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        ring[0] <= ring[1];
        ring[1] <= ring[2];
        ring[2] <= ring[3];
        ring[3] <= {sample_byte, ring[0][127:8]};
    end

    assign write_data = ring[3];

    // Word address
    always_comb begin
        case ({fill_buffer, held_tag})
            3'd0: channel_base = 8'd0;
            3'd1: channel_base = 8'd20;
            3'd2: channel_base = 8'd40;
            3'd3: channel_base = 8'd60;
            3'd4: channel_base = 8'd80;
            3'd5: channel_base = 8'd100;
            3'd6: channel_base = 8'd120;
            default: channel_base = 8'd140;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (word_done) begin
            write_address <= channel_base + {3'b000, sample_time[8:4]};
            write_last <= frame_done;
        end
    end

    always_ff @(posedge core_clk) begin
        if (stream_reset) begin
            write_request <= 1'b0;
        end else if (word_done) begin
            write_request <= 1'b1;
        end else if (write_grant) begin
            write_request <= 1'b0;
        end
    end

    // Frame buffers
    assign buffer_written = write_request & write_grant & write_last;
    assign buffer_freed = frame_release & (full_count != 2'd0);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            full_count <= 2'd0;
            head_buffer <= 1'b0;
            fill_buffer <= 1'b0;
        end else begin
            full_count <= full_count + {1'b0, buffer_written} - {1'b0, buffer_freed};
            head_buffer <= head_buffer ^ buffer_freed;
            fill_buffer <= fill_buffer ^ buffer_written;
        end
    end

    assign frame_waiting = full_count != 2'd0;
    assign frame_buffer = head_buffer;

endmodule
