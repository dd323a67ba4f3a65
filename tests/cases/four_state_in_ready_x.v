// Planted fault for scripts/four_state.tcl (check-four-state-fault): in_ready unknown after the reset
// expect: in_ready
`timescale 1ns / 1ps

module four_state_fault;

    initial begin
        #1000;
        force are_four_state_tb.dut.in_ready = 1'bx;
    end

endmodule
