// Both resets together inside a register access
//
// A bench of its own around the top's RTL, for tests/bench/reset_overlap.sh. The interface's rule for
// overlapping resets: an access that the host had in flight gets no cfg_ack. It may have been performed before
// rst_n, with its effect cleared like any other state (a bank word that it wrote stays written), or once after
// rst_n on the reset state, or not at all, and the first access after both resets is served normally.
//
// The host starts an access a quarter cfg_clk period after a cfg_clk edge. Both resets fall near clk edge
// j + 1 after that edge, for j = 0, step, 2 step, ... below count, in one of three orders: rst_n a quarter clk
// period after the edge and cfg_rst_n three tenths of a cfg_clk period after the next cfg_clk edge; cfg_rst_n
// first and rst_n at the next quarter clk point; or rst_n first and cfg_rst_n 4 cfg_clk edges later, still
// inside rst_n, so that the front end's request can outlast rst_n and the access be performed once after it.
// Each is held for the specification's minimum at the period of the run (rst_n for 2 clk plus 4 cfg_clk
// cycles rounded up, cfg_rst_n for 3 cfg_clk cycles), with cfg_clk at 200 MHz, and the host holds cfg_req at 0
// while cfg_rst_n is low, as the interface asks. The probe then checks:
// - cfg_ack stays 0 from the first cfg_clk edge that samples cfg_rst_n low until the next access starts, 20
//   cfg_clk cycles after both resets have ended;
// - a register write left the register at its reset value 0 (performed before, or not at all) or at the value
//   written (once after);
// - an odd bank write left the bank word and STATUS.odd_write in one of the three outcomes: {odd, even} and 0
//   (before), {odd, 0} and 1 (once after), or the word from before the access and 0 (not at all);
// - a read that was acknowledged before cfg_rst_n fell returned the register's value;
// - the next write and read of a register, and a read of ID, are served normally.
// It prints one OVERLAP line a sweep with the outcomes seen, and PROBE PASS or PROBE FAIL. It fails too unless
// the write sweeps saw both of a register's outcomes and the odd bank write sweeps all three.

`timescale 1ns/1ps

module reset_overlap_probe;
    localparam RESET_CLK_TERM = 2;
    localparam RESET_CFG_TERM = 4;
    localparam RESET_CFG_CYCLES = 3;
    localparam real CFG_PERIOD = 5.0;
    localparam CFG_TIMEOUT = 400;
    localparam QUIET_CFG_CYCLES = 20;
    localparam MOST_ERRORS = 8;

    localparam ADDR_ID = 12'h000;
    localparam ADDR_RUN_CYCLES = 12'h003;
    localparam ADDR_STATUS = 12'h004;
    localparam ADDR_BANK_ODD = 12'hDFF;
    localparam IDENTITY = 32'h4B434701;
    localparam STATUS_ODD_WRITE = 6;

    localparam KIND_WRITE = 0;
    localparam KIND_READ = 1;
    localparam KIND_BANK = 2;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    real clk_period = 1.01725;

    reg          cfg_req = 1'b0;
    reg          cfg_write = 1'b0;
    reg  [11:0]  cfg_addr = 12'd0;
    reg  [31:0]  cfg_wdata = 32'd0;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         s_axis_tready;
    wire [127:0] m_axis_tdata;
    wire         m_axis_tuser;
    wire         m_axis_tvalid;
    wire [20:0]  scan_out;

    cgra_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .s_axis_tdata  (256'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .scan_en       (1'b0),
        .scan_in       (21'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;
    int reset_cycles;
    // set from the first quarter cfg_clk point after an edge that sampled cfg_rst_n low until the next access
    bit quiet = 1'b0;
    bit cfg_rst_sampled = 1'b1;
    // outcomes seen over the whole probe, each of which must be seen once for the probe to pass
    int write_zero_total = 0;
    int write_after_total = 0;
    int bank_before_total = 0;
    int bank_after_total = 0;
    int bank_none_total = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR at %0t: %s", $realtime, text);
        if (errors >= MOST_ERRORS) begin
            $display("PROBE FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period))
            clk_period = 1.01725;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #0.371;
        forever begin
            #(CFG_PERIOD / 2.0);
            cfg_clk = ~cfg_clk;
        end
    end

    initial begin
        #1000000;
        $display("PROBE FAIL: watchdog, the probe did not finish in 1 ms");
        $finish;
    end

    // a quarter cfg_clk period after the next edge, where the probe drives and reads the register port
    task automatic cfg_step();
        @(posedge cfg_clk);
        #(CFG_PERIOD / 4.0);
        if (!cfg_rst_sampled)
            quiet = 1'b1;
        if (quiet && cfg_ack)
            fail("cfg_ack is 1 after both resets cut an access, before the host started another");
    endtask

    always @(posedge cfg_clk)
        cfg_rst_sampled = cfg_rst_n;

    task automatic cfg_access(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data);
        int waited;
        string what;
        if (write)
            what = "write";
        else
            what = "read";
        quiet = 1'b0;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        cfg_req = 1'b1;
        waited = 0;
        do begin
            cfg_step();
            waited++;
        end while (!cfg_ack && waited < CFG_TIMEOUT);
        if (!cfg_ack)
            fail($sformatf("no cfg_ack for the %s of address %h", what, address));
        read_data = cfg_rdata;
        cfg_req = 1'b0;
        waited = 0;
        do begin
            cfg_step();
            waited++;
        end while (cfg_ack && waited < CFG_TIMEOUT);
        if (cfg_ack)
            fail($sformatf("cfg_ack stays high after the access to address %h", address));
    endtask

    task automatic write_word(input [11:0] address, input [31:0] data);
        logic [31:0] unused;
        cfg_access(1'b1, address, data, unused);
    endtask

    task automatic read_word(input [11:0] address, output [31:0] data);
        cfg_access(1'b0, address, 32'd0, data);
    endtask

    // 2 clk cycles plus 4 cfg_clk cycles, rounded up to whole clk cycles
    function automatic int reset_clk_cycles();
        return RESET_CLK_TERM + $rtoi($ceil(RESET_CFG_TERM * CFG_PERIOD / clk_period - 1.0e-9));
    endfunction

    // rst_n from a quarter clk period after the next clk edge, for reset_cycles clk cycles
    task automatic hold_rst_n();
        @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b0;
        repeat (reset_cycles) @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
    endtask

    // cfg_rst_n from three tenths of a cfg_clk period after the next cfg_clk edge, for 3 cfg_clk cycles, with
    // cfg_req at 0; it falls after the host's sample at the quarter point, so that every simulator orders the two alike
    task automatic hold_cfg_rst_n();
        @(posedge cfg_clk);
        #(CFG_PERIOD * 0.3);
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
        #(CFG_PERIOD / 4.0);
        cfg_rst_n = 1'b1;
    endtask

    // one sweep: an access of the given kind, with both resets near clk edge j + 1 of it
    task automatic sweep(input int kind, input int order, input int count, input int step, input [31:0] base);
        logic [31:0] value;
        logic [31:0] odd_before;
        logic [31:0] even_before;
        logic [31:0] odd_after;
        logic [31:0] even_after;
        logic [31:0] status;
        logic [31:0] seen;
        logic [11:0] address;
        bit acked;
        bit cut;
        int count_before = 0;
        int count_after = 0;
        int count_none = 0;
        int acked_count = 0;
        string what;
        string moment;
        string first;
        bit cfg_first;
        int lag;
        cfg_first = order == 1;
        lag = order == 2 ? 4 : 0;
        // if and else, since Verilator pads the arms of a conditional string to one length
        if (order == 0)
            first = "rst_n first";
        else if (order == 1)
            first = "cfg_rst_n first";
        else
            first = "cfg_rst_n 4 cfg_clk edges after rst_n";
        if (kind == KIND_WRITE)
            what = "write";
        else if (kind == KIND_READ)
            what = "read";
        else
            what = "odd bank write";
        address = kind == KIND_BANK ? ADDR_BANK_ODD : ADDR_RUN_CYCLES;
        for (int j = 0; j < count; j += step) begin
            moment = $sformatf("%s with both resets, %s, near clk edge %0d after the cfg_clk edge that started it",
                               what, first, j + 1);

            // prepare the value that the access reads, or the bank word before it and the even word
            if (kind == KIND_READ)
                write_word(ADDR_RUN_CYCLES, base + j);
            if (kind == KIND_BANK) begin
                read_word(ADDR_BANK_ODD - 12'd1, even_before);
                read_word(ADDR_BANK_ODD, odd_before);
                write_word(ADDR_BANK_ODD - 12'd1, ~(base + j));
            end

            // the access, and both resets
            @(posedge cfg_clk);
            acked = 1'b0;
            cut = 1'b0;
            seen = 32'd0;
            fork
                begin
                    int waited;
                    #(CFG_PERIOD / 4.0);
                    quiet = 1'b0;
                    cfg_write = kind != KIND_READ;
                    cfg_addr = address;
                    cfg_wdata = base + j;
                    cfg_req = 1'b1;
                    waited = 0;
                    // the host's side of the access until the reset cuts it or it ends
                    while (!cut && waited < CFG_TIMEOUT) begin
                        cfg_step();
                        waited++;
                        if (!cfg_rst_n) begin
                            cut = 1'b1;
                        end else if (cfg_req && cfg_ack) begin
                            acked = 1'b1;
                            seen = cfg_rdata;
                            cfg_req = 1'b0;
                        end else if (!cfg_req && !cfg_ack) begin
                            break;
                        end
                    end
                end
                begin
                    repeat (j) @(posedge clk);
                    if (!cfg_first) begin
                        fork
                            hold_rst_n();
                            begin
                                @(negedge rst_n);
                                repeat (lag) @(posedge cfg_clk);
                                hold_cfg_rst_n();
                            end
                        join
                    end else begin
                        @(posedge clk);
                        #(clk_period / 4.0);
                        fork
                            hold_cfg_rst_n();
                            begin
                                @(negedge cfg_rst_n);
                                hold_rst_n();
                            end
                        join
                    end
                end
            join
            cut = 1'b1;
            cfg_req = 1'b0;

            // both resets have ended: the port stays quiet for a while, then the outcome
            repeat (QUIET_CFG_CYCLES) cfg_step();
            if (acked)
                acked_count++;
            case (kind)
                KIND_WRITE: begin
                    read_word(ADDR_RUN_CYCLES, value);
                    if (value === 32'd0)
                        count_none++;
                    else if (value === base + j)
                        count_after++;
                    else
                        fail($sformatf("a %s: register %h reads %h, neither 0 nor %h", moment, address, value, base + j));
                end
                KIND_READ: begin
                    if (acked && seen !== base + j)
                        fail($sformatf("a %s: acknowledged before the resets, it returned %h, not %h", moment, seen, base + j));
                    read_word(ADDR_RUN_CYCLES, value);
                    if (value !== 32'd0)
                        fail($sformatf("a %s: register %h reads %h after rst_n, not 0", moment, address, value));
                end
                default: begin
                    read_word(ADDR_BANK_ODD - 12'd1, even_after);
                    read_word(ADDR_BANK_ODD, odd_after);
                    read_word(ADDR_STATUS, status);
                    if (even_after === ~(base + j) && odd_after === base + j && status[STATUS_ODD_WRITE] === 1'b0)
                        count_before++;
                    else if (even_after === 32'd0 && odd_after === base + j && status[STATUS_ODD_WRITE] === 1'b1)
                        count_after++;
                    else if (even_after === even_before && odd_after === odd_before && status[STATUS_ODD_WRITE] === 1'b0)
                        count_none++;
                    else
                        fail($sformatf("a %s: the bank word is {%h, %h} with odd_write %b, which is no outcome that the interface allows (before it: {%h, %h})",
                                       moment, odd_after, even_after, status[STATUS_ODD_WRITE], odd_before, even_before));
                    if (status[STATUS_ODD_WRITE])
                        write_word(ADDR_STATUS, 32'd1 << STATUS_ODD_WRITE);
                end
            endcase

            // the port serves the next accesses normally
            write_word(ADDR_RUN_CYCLES, ~(base + j));
            read_word(ADDR_RUN_CYCLES, value);
            if (value !== ~(base + j))
                fail($sformatf("after a %s: the next write and read of %h give %h, not %h", moment, ADDR_RUN_CYCLES, value,
                               ~(base + j)));
            read_word(ADDR_ID, value);
            if (value !== IDENTITY)
                fail($sformatf("after a %s: ID reads %h, not %h", moment, value, IDENTITY));
        end
        if (kind == KIND_WRITE) begin
            write_zero_total += count_none;
            write_after_total += count_after;
        end else if (kind == KIND_BANK) begin
            bank_before_total += count_before;
            bank_after_total += count_after;
            bank_none_total += count_none;
        end
        if (kind == KIND_WRITE)
            $display("OVERLAP %s, %s, both resets near clk edges 1 to %0d in steps of %0d: register at 0 (performed before or not at all) %0d times, at the value written (once after) %0d times, acknowledged before the resets %0d times",
                     what, first, count, step, count_none, count_after, acked_count);
        else if (kind == KIND_READ)
            $display("OVERLAP %s, %s, both resets near clk edges 1 to %0d in steps of %0d: acknowledged before the resets %0d times, each with the register's value",
                     what, first, count, step, acked_count);
        else
            $display("OVERLAP %s, %s, both resets near clk edges 1 to %0d in steps of %0d: performed before %0d times, once after %0d times, not at all %0d times, acknowledged before the resets %0d times",
                     what, first, count, step, count_before, count_after, count_none, acked_count);
    endtask

    initial begin
        logic [31:0] value;
        reset_cycles = reset_clk_cycles();
        $display("RESET rst_n low for %0d clk cycles of %0.6f ns, cfg_rst_n for %0d cfg_clk cycles of %0.3f ns",
                 reset_cycles, clk_period, RESET_CFG_CYCLES, CFG_PERIOD);
        fork
            begin
                repeat (reset_cycles) @(posedge clk);
                #(clk_period / 4.0);
                rst_n = 1'b1;
            end
            begin
                repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
                #(CFG_PERIOD / 4.0);
                cfg_rst_n = 1'b1;
            end
        join
        repeat (4) cfg_step();
        read_word(ADDR_ID, value);
        if (value !== IDENTITY)
            fail($sformatf("ID reads %h after the first resets, not %h", value, IDENTITY));
        for (int order = 0; order < 3; order++) begin
            sweep(KIND_WRITE, order, 48, 1, 32'h5EED0000 + (order << 12));
            sweep(KIND_READ, order, 48, 2, 32'h0BAD0000 + (order << 12));
            sweep(KIND_BANK, order, 48, 1, 32'h600D0000 + (order << 12));
        end
        // a sweep that never reached an outcome would leave its check untried
        if (write_zero_total == 0 || write_after_total == 0)
            fail($sformatf("the write sweeps left the register at 0 %0d times and at the value written %0d times; each outcome must be seen",
                           write_zero_total, write_after_total));
        if (bank_before_total == 0 || bank_after_total == 0 || bank_none_total == 0)
            fail($sformatf("the odd bank write sweeps gave performed before %0d times, once after %0d times, not at all %0d times; each outcome must be seen",
                           bank_before_total, bank_after_total, bank_none_total));
        if (errors == 0)
            $display("PROBE PASS");
        else
            $display("PROBE FAIL: %0d errors", errors);
        $finish;
    end
endmodule
