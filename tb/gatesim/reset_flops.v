// Asynchronous set/reset flop models for gate simulation in Verilator

// Yosys turns the Liberty's clear and preset into edges, which miss a reset
// that is already low when the run starts, because Verilator sees no edge at
// time 0. The output therefore follows the asynchronous inputs as a level,
// and the stored bit takes them on their edges and on every clock edge while
// they are held. QN low wins when both are low, as in the Liberty.
`define NCE_RESET_FLOP_MODEL(name) \
module name (input CLK, input D, input RESETN, input SETN, output QN); \
    reg stored; \
    always @(posedge CLK or negedge SETN or negedge RESETN) begin \
        if (!SETN) begin \
            stored <= 1'b0; \
        end else if (!RESETN) begin \
            stored <= 1'b1; \
        end else begin \
            stored <= !D; \
        end \
    end \
    assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : stored; \
endmodule

`NCE_RESET_FLOP_MODEL(DFFASRHQNx1_ASAP7_75t_L)
`NCE_RESET_FLOP_MODEL(DFFASRHQNx1_ASAP7_75t_R)
`NCE_RESET_FLOP_MODEL(DFFASRHQNx1_ASAP7_75t_SL)
