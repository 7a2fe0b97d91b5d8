// Amazonite-NCE encoder top level

module nce #(
    parameter int LANES = 16
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Weight stream
    input  logic         wgt_valid,
    output logic         wgt_ready,
    input  logic [127:0] wgt_data,

    // Code output
    output logic         code_valid,
    input  logic         code_ready,
    output logic [31:0]  code_data,

    // PCM input
    input  logic         pcm_clk,
    input  logic         pcm_rst_n,
    input  logic         pcm_valid,
    output logic         pcm_ready,
    input  logic [31:0]  pcm_data,

    // APB
    input  logic         apb_pclk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         irq,

    // Scan
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Resets
    logic reset;
    logic core_stop;
    logic core_closing;
    logic core_apb_reset;
    logic core_pcm_reset;
    logic pcm_reset;
    logic apb_reset;
    logic apb_core_reset;

    nce_resets u_resets (
        .core_clk(core_clk),
        .apb_pclk(apb_pclk),
        .pcm_clk(pcm_clk),
        .core_rst_n(core_rst_n),
        .apb_presetn(apb_presetn),
        .pcm_rst_n(pcm_rst_n),
        .scan_mode(scan_mode),
        .core_reset(reset),
        .core_stop(core_stop),
        .core_closing(core_closing),
        .core_apb_reset(core_apb_reset),
        .core_pcm_reset(core_pcm_reset),
        .pcm_reset(pcm_reset),
        .apb_reset(apb_reset),
        .apb_core_reset(apb_core_reset)
    );

    // Registers
    logic        request;
    logic        request_write;
    logic [11:2] request_address;
    logic [31:0] request_wdata;
    logic [3:0]  request_strobe;
    logic        answer;
    logic [31:0] answer_rdata;
    logic        answer_error;
    logic        answer_irq;
    logic        irq_level;
    logic        run;
    logic [3:0]  pcm_shift;
    logic [3:0]  desc_index_a;
    logic [63:0] desc_a;
    logic [3:0]  desc_index_b;
    logic [63:0] desc_b;
    logic        busy;
    logic        ready;
    logic        frame_waiting;
    logic        frame_buffer;
    logic        frame_release;
    logic        tag_error;
    logic        ev_frame_start;
    logic        ev_frame_end;
    logic        ev_desc_error;
    logic        ev_conv_pass;
    logic        ev_conv_first;
    logic        ev_conv_last;
    logic [1:0]  ev_layer;
    logic        ev_rvq_first;
    logic        ev_rvq_last;
    logic        ev_rvq_index;
    logic [1:0]  ev_stage;

    nce_apb_bridge u_apb_bridge (
        .scan_en(scan_en),
        .apb_pclk(apb_pclk),
        .apb_reset(apb_reset),
        .apb_core_reset(apb_core_reset),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_pstrb(apb_pstrb),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq(irq),
        .core_clk(core_clk),
        .reset(reset),
        .core_closing(core_closing),
        .core_apb_reset(core_apb_reset),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_wdata(request_wdata),
        .request_strobe(request_strobe),
        .answer(answer),
        .answer_rdata(answer_rdata),
        .answer_error(answer_error),
        .answer_irq(answer_irq),
        .irq_level(irq_level)
    );

    nce_regs #(
        .LANES(LANES)
    ) u_regs (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_wdata(request_wdata),
        .request_strobe(request_strobe),
        .answer(answer),
        .answer_rdata(answer_rdata),
        .answer_error(answer_error),
        .answer_irq(answer_irq),
        .irq_level(irq_level),
        .run(run),
        .pcm_shift(pcm_shift),
        .desc_index_a(desc_index_a),
        .desc_a(desc_a),
        .desc_index_b(desc_index_b),
        .desc_b(desc_b),
        .busy(busy),
        .ready(ready),
        .frame_waiting(frame_waiting),
        .ev_frame_start(ev_frame_start),
        .ev_frame_end(ev_frame_end),
        .ev_tag_error(tag_error),
        .ev_desc_error(ev_desc_error),
        .ev_conv_pass(ev_conv_pass),
        .ev_conv_first(ev_conv_first),
        .ev_conv_last(ev_conv_last),
        .ev_layer(ev_layer),
        .ev_rvq_first(ev_rvq_first),
        .ev_rvq_last(ev_rvq_last),
        .ev_rvq_index(ev_rvq_index),
        .ev_stage(ev_stage)
    );

    // Framer
    logic         framer_request;
    logic [7:0]   framer_address;
    logic [127:0] framer_data;
    logic         framer_grant;

    nce_framer u_framer (
        .core_clk(core_clk),
        .reset(reset),
        .core_closing(core_closing),
        .core_pcm_reset(core_pcm_reset),
        .scan_en(scan_en),
        .pcm_clk(pcm_clk),
        .pcm_reset(pcm_reset),
        .pcm_valid(pcm_valid),
        .pcm_ready(pcm_ready),
        .pcm_data(pcm_data),
        .pcm_shift(pcm_shift),
        .write_request(framer_request),
        .write_address(framer_address),
        .write_data(framer_data),
        .write_grant(framer_grant),
        .frame_waiting(frame_waiting),
        .frame_buffer(frame_buffer),
        .frame_release(frame_release),
        .tag_error(tag_error)
    );

    // Weight stream
    logic         load_start;
    logic [2:0]   load_memory;
    logic [8:0]   load_words;
    logic         load_done;
    logic         stream_write;
    logic [2:0]   stream_memory;
    logic [7:0]   stream_address;
    logic [255:0] stream_data;

    nce_wstream u_wstream (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .ready(ready),
        .stop(core_stop),
        .wgt_valid(wgt_valid),
        .wgt_ready(wgt_ready),
        .wgt_data(wgt_data),
        .load_start(load_start),
        .load_memory(load_memory),
        .load_words(load_words),
        .load_done(load_done),
        .write(stream_write),
        .write_memory(stream_memory),
        .write_address(stream_address),
        .write_data(stream_data)
    );

    // Memory system
    logic         b_read;
    logic [2:0]   b_memory;
    logic [7:0]   b_address;
    logic [255:0] b_data;
    logic [1:0]   act_enable;
    logic [1:0]   act_write;
    logic [1:0]   act_copy;
    logic [1:0]   act_high;
    logic [7:0]   act0_address;
    logic [7:0]   act1_address;
    logic         window_load;
    logic         window_memory;
    logic         window_slot;
    logic         pass_lane;
    logic         pass_slot;
    logic [3:0]   pass_byte;
    logic [7:0]   a_byte;
    logic [255:0] a_vector;
    logic         cache_write;
    logic         cache_value;
    logic [7:0]   cache_address;
    logic         rq_valid;
    logic [255:0] rq_data;
    logic         prob_valid;
    logic [255:0] prob_data;

    nce_mem u_mem (
        .clk(core_clk),
        .reset(reset),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .ready(ready),
        .b_read(b_read),
        .b_memory(b_memory),
        .b_address(b_address),
        .b_data(b_data),
        .act_enable(act_enable),
        .act_write(act_write),
        .act_copy(act_copy),
        .act_high(act_high),
        .act0_address(act0_address),
        .act1_address(act1_address),
        .window_load(window_load),
        .window_memory(window_memory),
        .window_slot(window_slot),
        .pass_lane(pass_lane),
        .pass_slot(pass_slot),
        .pass_byte(pass_byte),
        .a_byte(a_byte),
        .a_vector(a_vector),
        .cache_write(cache_write),
        .cache_value(cache_value),
        .cache_address(cache_address),
        .rq_valid(rq_valid),
        .rq_data(rq_data),
        .prob_valid(prob_valid),
        .prob_data(prob_data),
        .stream_write(stream_write),
        .stream_memory(stream_memory),
        .stream_address(stream_address),
        .stream_data(stream_data),
        .framer_request(framer_request),
        .framer_address(framer_address),
        .framer_data(framer_data),
        .framer_grant(framer_grant)
    );

    // Sequencer
    logic         in_valid;
    logic [1:0]   in_mode;
    logic         in_first;
    logic         in_last;
    logic [4:0]   in_shift;
    logic         in_relu;
    logic         dot_valid;
    logic         dot_first;
    logic         dot_last;
    logic [31:0]  dot_sum;
    logic [255:0] dot_diff;
    logic         score_valid;
    logic [4:0]   softmax_shift;
    logic         softmax_busy;
    logic         res_load;
    logic [255:0] res_vec;
    logic         dist_valid;
    logic         index_valid;
    logic [1:0]   index_stage;
    logic         rvq_code_valid;
    logic [31:0]  rvq_code_word;
    logic         code_full;
    logic         code_accepted;

    nce_seq #(
        .LANES(LANES)
    ) u_seq (
        .clk(core_clk),
        .reset(reset),
        .run(run),
        .ready(ready),
        .desc_index_a(desc_index_a),
        .desc_a(desc_a),
        .desc_index_b(desc_index_b),
        .desc_b(desc_b),
        .busy(busy),
        .ev_frame_start(ev_frame_start),
        .ev_frame_end(ev_frame_end),
        .ev_desc_error(ev_desc_error),
        .ev_conv_pass(ev_conv_pass),
        .ev_conv_first(ev_conv_first),
        .ev_conv_last(ev_conv_last),
        .ev_layer(ev_layer),
        .ev_rvq_first(ev_rvq_first),
        .ev_rvq_last(ev_rvq_last),
        .ev_rvq_index(ev_rvq_index),
        .ev_stage(ev_stage),
        .frame_waiting(frame_waiting),
        .frame_buffer(frame_buffer),
        .frame_release(frame_release),
        .load_start(load_start),
        .load_memory(load_memory),
        .load_words(load_words),
        .load_done(load_done),
        .b_read(b_read),
        .b_memory(b_memory),
        .b_address(b_address),
        .act_enable(act_enable),
        .act_write(act_write),
        .act_copy(act_copy),
        .act_high(act_high),
        .act0_address(act0_address),
        .act1_address(act1_address),
        .window_load(window_load),
        .window_memory(window_memory),
        .window_slot(window_slot),
        .pass_lane(pass_lane),
        .pass_slot(pass_slot),
        .pass_byte(pass_byte),
        .cache_write(cache_write),
        .cache_value(cache_value),
        .cache_address(cache_address),
        .in_valid(in_valid),
        .in_mode(in_mode),
        .in_first(in_first),
        .in_last(in_last),
        .in_shift(in_shift),
        .in_relu(in_relu),
        .dot_valid(dot_valid),
        .rq_valid(rq_valid),
        .score_valid(score_valid),
        .softmax_shift(softmax_shift),
        .softmax_busy(softmax_busy),
        .prob_valid(prob_valid),
        .res_load(res_load),
        .dist_valid(dist_valid),
        .index_valid(index_valid),
        .index_stage(index_stage),
        .code_valid(rvq_code_valid),
        .code_full(code_full),
        .code_accepted(code_accepted)
    );

    // Array
    nce_mac_array #(
        .LANES(LANES)
    ) u_array (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_mode(in_mode),
        .in_first(in_first),
        .in_last(in_last),
        .in_bcast(a_byte),
        .in_avec(a_vector),
        .in_b(b_data),
        .in_shift(in_shift),
        .in_relu(in_relu),
        .res_vec(res_vec),
        .dot_valid(dot_valid),
        .dot_first(dot_first),
        .dot_last(dot_last),
        .dot_sum(dot_sum),
        .dot_diff(dot_diff),
        .rq_valid(rq_valid),
        .rq_data(rq_data)
    );

    // Softmax
    nce_softmax u_softmax (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .score_valid(score_valid),
        .score_last(dot_last),
        .score(dot_sum),
        .shift(softmax_shift),
        .busy(softmax_busy),
        .prob_valid(prob_valid),
        .prob_data(prob_data)
    );

    // Quantizer
    nce_rvq u_rvq (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .res_load(res_load),
        .res_data(a_vector),
        .res_vec(res_vec),
        .dist_valid(dist_valid),
        .dist_first(dot_first),
        .dist_last(dot_last),
        .dist_sum(dot_sum),
        .dist_diff(dot_diff),
        .index_valid(index_valid),
        .index(),
        .stage(index_stage),
        .code_valid(rvq_code_valid),
        .code_word(rvq_code_word)
    );

    // Code output
    nce_code_out u_code_out (
        .clk(core_clk),
        .reset(reset),
        .scan_en(scan_en),
        .stop(core_stop),
        .push(rvq_code_valid),
        .push_data(rvq_code_word),
        .full(code_full),
        .accepted(code_accepted),
        .code_valid(code_valid),
        .code_ready(code_ready),
        .code_data(code_data)
    );

endmodule
