// Cycle counts of the first register accesses, for comparing simulators
//
// Holds the top bench on the RTL as its only instance, for tests/bench/access_cycles.sh. It samples the
// register port in the middle of each cfg_clk cycle, at the falling edge, where no simulator's order of events
// at the rising edge can change what it reads. For each of the first ACCESSES accesses after both resets have
// ended, the second and third starting where the one before ended, it counts cfg_clk cycles from the first
// sample of cfg_req at 1 to the first sample of the front end's request register at 1, to the first of
// cfg_ack at 1, and to the first of cfg_ack at 0 again.

`timescale 1ns/1ps

module access_probe;
    localparam ACCESSES = 3;

    cgra_top_bench bench ();

    int state = 0;
    int done = 0;
    int cycles;
    int to_register;
    int to_ack;

    // start counting an access at a sample of cfg_req at 1
    task automatic start();
        state = 1;
        cycles = 0;
        to_register = bench.dut.u_reg_port.request_in === 1'b1 ? 0 : -1;
        to_ack = -1;
    endtask

    // The next access may start in the sample at which cfg_ack is first seen low, since cfg_req fell earlier.
    always @(negedge bench.cfg_clk) begin
        case (state)
            0: if (bench.rst_n === 1'b1 && bench.cfg_rst_n === 1'b1 && bench.cfg_req === 1'b1)
                   start();
            1: begin
                cycles++;
                if (to_register < 0 && bench.dut.u_reg_port.request_in === 1'b1)
                    to_register = cycles;
                if (to_ack < 0 && bench.cfg_ack === 1'b1)
                    to_ack = cycles;
                if (to_ack >= 0 && bench.cfg_ack === 1'b0) begin
                    done++;
                    $display("ACCESS %0d: cfg_req to request register %0d, to cfg_ack %0d, to cfg_ack low %0d cfg_clk cycles",
                             done, to_register, to_ack, cycles);
                    state = done < ACCESSES ? 0 : 2;
                    if (state == 0 && bench.cfg_req === 1'b1)
                        start();
                end
            end
            default: ;
        endcase
    end
endmodule
