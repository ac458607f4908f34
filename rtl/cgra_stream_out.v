// Result stream output

module cgra_stream_out #(
    parameter ORDER_BITS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    output reg  [127:0] m_axis_tdata,
    output reg          m_axis_tuser,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire [3:0]   column_write,
    input  wire [27:0]  write_pointers,
    input  wire         result_advance,
    input  wire         result_last,
    output reg  [3:0]   read_enable,
    output reg  [27:0]  read_addresses,
    input  wire [255:0] read_data,
    output reg          result_empty,
    output reg  [1:0]   result_retire,
    output reg          output_idle
);

    localparam ORDER_DEPTH = 1 << ORDER_BITS;

    // Order queue: one entry for each cycle that wrote a word, with the kernel's end marked
    reg [4:0] order [0:ORDER_DEPTH-1];
    reg [ORDER_BITS-1:0] order_write;
    reg [ORDER_BITS-1:0] order_read;
    reg [ORDER_BITS:0] order_count;
    wire order_push = (column_write != 4'd0) | result_last;
    wire order_pop;
    wire [4:0] order_head = order[order_read];
    wire order_available = (order_count != {(ORDER_BITS + 1){1'b0}});

    always @(posedge clk) begin
        if (order_push) begin
            order[order_write] <= {result_last, column_write};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order_write <= {ORDER_BITS{1'b0}};
            order_read <= {ORDER_BITS{1'b0}};
            order_count <= {(ORDER_BITS + 1){1'b0}};
            result_empty <= 1'b0;
        end else begin
            order_write <= order_write + {{(ORDER_BITS - 1){1'b0}}, order_push};
            order_read <= order_read + {{(ORDER_BITS - 1){1'b0}}, order_pop};
            order_count <= order_count + {{ORDER_BITS{1'b0}}, order_push} - {{ORDER_BITS{1'b0}}, order_pop};
            result_empty <= result_advance & !order_push;
        end
    end

    // Read-ahead queues, one for each result buffer
    reg [63:0] queue [0:15];
    reg [1:0] queue_write [0:3];
    reg [1:0] queue_read [0:3];
    reg [2:0] queue_count [0:3];
    reg [6:0] buffer_read [0:3];
    reg [3:0] data_valid;
    wire [1:0] queue_pop [0:3];
    reg [3:0] has_one;
    reg [3:0] has_two;
    integer column;

    always @(*) begin
        for (column = 0; column < 4; column = column + 1) begin
            has_one[column] = (queue_count[column] != 3'd0);
            has_two[column] = (queue_count[column] > 3'd1);
        end
    end

    // Read a result buffer while words wait in it and its queue has room for every read in flight
    // The words that this cycle's beat pops count as free, so that one column can feed a pair every cycle. The
    // queue never counts more than four, so only a full queue needs the late pop.
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            wire waiting = (buffer_read[c] != write_pointers[7*c +: 7]);
            wire full = (queue_count[c] + {2'd0, read_enable[c]} + {2'd0, data_valid[c]} == 3'd4);
            wire issue = waiting & (!full | (queue_pop[c] != 2'd0));

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_enable[c] <= 1'b0;
                    data_valid[c] <= 1'b0;
                    buffer_read[c] <= 7'd0;
                    queue_write[c] <= 2'd0;
                    queue_read[c] <= 2'd0;
                    queue_count[c] <= 3'd0;
                end else begin
                    read_enable[c] <= issue;
                    data_valid[c] <= read_enable[c];
                    buffer_read[c] <= buffer_read[c] + {6'd0, issue};
                    queue_write[c] <= queue_write[c] + {1'b0, data_valid[c]};
                    queue_read[c] <= queue_read[c] + queue_pop[c];
                    queue_count[c] <= queue_count[c] + {2'd0, data_valid[c]} - {1'b0, queue_pop[c]};
                end
            end

            always @(posedge clk) begin
                if (issue) begin
                    read_addresses[7*c +: 7] <= buffer_read[c];
                end
            end

            always @(posedge clk) begin
                if (data_valid[c]) begin
                    queue[{c[1:0], queue_write[c]}] <= read_data[64*c +: 64];
                end
            end
        end
    endgenerate

    // Sequencer state: the head entry's words still to send, and the entry after it
    reg head_valid;
    reg head_end;
    reg [3:0] head_mask;
    reg next_valid;
    reg next_end;
    reg [3:0] next_mask;

    // Lowest and second lowest columns left in the head, lowest in the next entry
    wire [3:0] head_less_one = head_mask & (head_mask - 4'd1);
    wire [3:0] head_less_two = head_less_one & (head_less_one - 4'd1);
    wire [3:0] next_less_one = next_mask & (next_mask - 4'd1);
    wire [1:0] head_first = lowest(head_mask[2:0]);
    wire [1:0] head_second = lowest(head_less_one[2:0]);
    wire [1:0] next_first = lowest(next_mask[2:0]);
    wire head_none = (head_mask == 4'd0);
    wire head_single = !head_none & (head_less_one == 4'd0);

    // Beat cases
    wire discard = head_valid & head_none;
    wire pair_in_head = head_valid & !head_none & !head_single;
    wire single_at_end = head_valid & head_single & head_end;
    wire pair_across = head_valid & head_single & !head_end & next_valid & (next_mask != 4'd0);
    wire single_before_end = head_valid & head_single & !head_end & next_valid & (next_mask == 4'd0);
    wire single = single_at_end | single_before_end;
    wire pair = pair_in_head | pair_across;
    wire [1:0] first_column = head_first;
    wire [1:0] second_column = pair_in_head ? head_second : next_first;
    wire same_column = pair_across & (head_first == next_first);

    // Words present in the queues, and room in the beat queue
    reg [1:0] beat_count;
    wire words_present = single ? has_one[first_column] :
                         same_column ? has_two[first_column] :
                         has_one[first_column] & has_one[second_column];
    wire send = (single | pair) & words_present & (beat_count != 2'd3);

    // Queue pops
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pop
            assign queue_pop[p] = {1'b0, send & (first_column == p)} + {1'b0, send & pair & (second_column == p)};
        end
    endgenerate

    // Entries retired in this cycle
    wire retire_head = discard | (send & (single | pair_across | (head_less_two == 4'd0)));
    wire retire_next = send & (single_before_end | (pair_across & (next_less_one == 4'd0)));
    wire keep_head = head_valid & !retire_head;
    wire keep_next = next_valid & !retire_next;
    wire [3:0] head_left = (send & pair_in_head) ? head_less_two : head_mask;
    wire [3:0] next_left = (send & pair_across) ? next_less_one : next_mask;
    assign order_pop = order_available & !(keep_head & keep_next);

    // Compact the two entries and refill from the order queue
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_end <= 1'b0;
            head_mask <= 4'd0;
            next_valid <= 1'b0;
            next_end <= 1'b0;
            next_mask <= 4'd0;
            result_retire <= 2'd0;
        end else begin
            result_retire <= {1'b0, retire_head} + {1'b0, retire_next};
            if (keep_head) begin
                head_mask <= head_left;
                if (keep_next) begin
                    next_mask <= next_left;
                end else begin
                    next_valid <= order_available;
                    next_end <= order_head[4];
                    next_mask <= order_head[3:0];
                end
            end else if (keep_next) begin
                head_valid <= 1'b1;
                head_end <= next_end;
                head_mask <= next_left;
                next_valid <= order_available;
                next_end <= order_head[4];
                next_mask <= order_head[3:0];
            end else begin
                head_valid <= order_available;
                head_end <= order_head[4];
                head_mask <= order_head[3:0];
                next_valid <= 1'b0;
            end
        end
    end

    // Queue entries of the beat, the earlier word first
    wire [3:0] low_entry = {first_column, queue_read[first_column]};
    wire [3:0] high_entry = same_column ? {first_column, queue_read[first_column] + 2'd1} :
                            {second_column, queue_read[second_column]};

    // Beat assembly, a cycle after the send
    // A popped queue entry is refilled three cycles later at the earliest, so it still holds its word here.
    reg assemble;
    reg assemble_single;
    reg [3:0] assemble_low;
    reg [3:0] assemble_high;
    reg [1:0] assemble_slot;
    reg [1:0] beat_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            assemble <= 1'b0;
        end else begin
            assemble <= send;
        end
    end

    always @(posedge clk) begin
        assemble_single <= single;
        assemble_low <= low_entry;
        assemble_high <= high_entry;
        assemble_slot <= beat_write;
    end

    wire [63:0] low_word = queue[assemble_low];
    wire [63:0] high_word = assemble_single ? 64'd0 : queue[assemble_high];

    // Beat queue ahead of the output register
    // It holds three beats, because a beat is counted at its send and written a cycle later.
    reg [127:0] beat_data [0:2];
    reg beat_user [0:2];
    reg [1:0] beat_read;
    reg [1:0] beat_ready;
    wire load = m_axis_tready | !m_axis_tvalid;
    wire beat_available = (beat_ready != 2'd0);
    wire beat_pop = load & beat_available;

    always @(posedge clk) begin
        if (assemble) begin
            beat_data[assemble_slot] <= {high_word, low_word};
            beat_user[assemble_slot] <= assemble_single;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_write <= 2'd0;
            beat_read <= 2'd0;
            beat_count <= 2'd0;
            beat_ready <= 2'd0;
        end else begin
            beat_write <= send ? following(beat_write) : beat_write;
            beat_read <= beat_pop ? following(beat_read) : beat_read;
            beat_count <= beat_count + {1'b0, send} - {1'b0, beat_pop};
            beat_ready <= beat_ready + {1'b0, assemble} - {1'b0, beat_pop};
        end
    end

    // Output register, loaded straight from the ready input
    // The port reset clears valid at its first low sample, ahead of the registered reset.
    always @(posedge clk) begin
        if (load) begin
            m_axis_tdata <= beat_data[beat_read];
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n | !rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser <= 1'b0;
        end else if (load) begin
            m_axis_tvalid <= beat_available;
            m_axis_tuser <= beat_available & beat_user[beat_read];
        end
    end

    // Nothing left to send
    always @(posedge clk) begin
        if (!rst_n) begin
            output_idle <= 1'b1;
        end else begin
            output_idle <= !order_available & !head_valid & !next_valid & (beat_count == 2'd0) & !m_axis_tvalid;
        end
    end

    // Next entry of the beat queue
    function [1:0] following;
        input [1:0] slot;
        begin
            following = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
    endfunction

    // Index of the lowest set bit, 3 when none of the lower three is set
    function [1:0] lowest;
        input [2:0] mask;
        begin
            lowest = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
        end
    endfunction

endmodule
