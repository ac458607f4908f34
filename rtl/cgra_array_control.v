// Array control

module cgra_array_control #(
    parameter ORDER_BITS = 5,
    parameter UNITS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    output reg  [UNITS-1:0] unit_rst_n,
    output reg  [3:0]  tile_rst_n,
    input  wire        start,
    input  wire        stop,
    input  wire [3:0]  last_context,
    input  wire [31:0] run_cycles,
    input  wire [7:0]  feed_ready_one,
    input  wire [7:0]  feed_ready_two,
    input  wire        room_blocked,
    input  wire        result_empty,
    input  wire [1:0]  result_retire,
    input  wire        output_idle,
    output reg         kernel_start,
    output reg         run_issue,
    output reg         accepting,
    output wire        result_advance,
    output wire        result_last,
    output reg  [27:0] control_top,
    output reg  [27:0] control_bottom,
    output reg         running,
    output reg         done_set,
    output reg         window_error_set
);

    localparam IDLE = 3'd0;
    localparam PRIME = 3'd1;
    localparam RUN = 3'd2;
    localparam DRAIN = 3'd3;
    localparam COLLECT = 3'd4;

    // Result words in flight or queued, at most one a column in each granted cycle
    localparam RESULT_SLOTS = 1 << ORDER_BITS;

    // Stages from the grant to the collectors' write registers
    localparam RESULT_STAGES = 9;

    // Reset registers
    // Each unit and each bottom tile has its own copy, kept through synthesis, so that no copy fans out
    // beyond one unit.
    reg reset_port;
    reg control_rst_n;

    always @(posedge clk) begin
        reset_port <= rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        control_rst_n <= reset_port;
    end

    genvar u;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : g_unit_reset
            (* keep *)
            always @(posedge clk) begin
                unit_rst_n[u] <= reset_port;
            end
        end

        for (u = 0; u < 4; u = u + 1) begin : g_tile_reset
            (* keep *)
            always @(posedge clk) begin
                tile_rst_n[u] <= reset_port;
            end
        end
    endgenerate

    // Kernel state
    reg [2:0] state;
    reg [31:0] remaining;
    reg limited;
    reg [3:0] kernel_last_context;
    reg first_drain_done;
    reg prime_issue;
    reg drain_issue;
    reg last_issue;
    reg [ORDER_BITS:0] reserved;
    reg [RESULT_STAGES:0] advance_pipe;
    reg [RESULT_STAGES:0] last_pipe;

    // Slots left after the slot granted in this cycle
    wire slots_left = !limited | (|remaining[31:1]) | (remaining[0] & !run_issue);

    // Every enabled feeder has the word for the next grant
    wire feeders_ready = run_issue ? &feed_ready_two : &feed_ready_one;

    // Result room for every cycle granted so far and the next one
    wire advance = run_issue | drain_issue;
    wire result_room = (reserved <= RESULT_SLOTS - 2);

    // Kernel sequence and run decision
    wire end_run = (state == RUN) & (stop | !slots_left);
    wire grant = (state == RUN) & !end_run & feeders_ready & result_room;
    wire grant_drain = (state == DRAIN) & result_room;

    always @(posedge clk) begin
        if (!control_rst_n) begin
            state <= IDLE;
            kernel_start <= 1'b0;
            run_issue <= 1'b0;
            prime_issue <= 1'b0;
            drain_issue <= 1'b0;
            last_issue <= 1'b0;
            first_drain_done <= 1'b0;
            accepting <= 1'b0;
            running <= 1'b0;
            remaining <= 32'd0;
            limited <= 1'b0;
            kernel_last_context <= 4'd0;
        end else begin
            kernel_start <= (state == IDLE) & start;
            run_issue <= grant;
            prime_issue <= (state == PRIME);
            drain_issue <= grant_drain;
            last_issue <= grant_drain & first_drain_done;
            remaining <= remaining - {31'd0, run_issue};
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= PRIME;
                        remaining <= run_cycles;
                        limited <= (run_cycles != 32'd0);
                        kernel_last_context <= last_context;
                        first_drain_done <= 1'b0;
                        accepting <= 1'b1;
                        running <= 1'b1;
                    end
                end
                PRIME: begin
                    state <= stop ? DRAIN : RUN;
                    accepting <= !stop;
                end
                RUN: begin
                    if (end_run) begin
                        state <= DRAIN;
                        accepting <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (grant_drain) begin
                        first_drain_done <= 1'b1;
                        if (first_drain_done) begin
                            state <= COLLECT;
                        end
                    end
                end
                COLLECT: begin
                    if (last_pipe[RESULT_STAGES]) begin
                        state <= IDLE;
                        running <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Control bus pipeline, two stages ahead of the per-column registers
    // The top row's bits leave a cycle early, because the bottom tile registers them once more.
    wire [6:0] control_issue = {kernel_last_context, drain_issue, prime_issue, run_issue};
    reg [6:0] control_first;
    reg [6:0] control_second;

    always @(posedge clk) begin
        if (!control_rst_n) begin
            control_first <= 7'd0;
            control_second <= 7'd0;
            control_top <= 28'd0;
            control_bottom <= 28'd0;
        end else begin
            control_first <= control_issue;
            control_second <= control_first;
            control_top <= {4{control_second}};
            control_bottom <= control_top;
        end
    end

    // Granted cycles on their way to the collectors
    always @(posedge clk) begin
        if (!control_rst_n) begin
            advance_pipe <= {(RESULT_STAGES + 1){1'b0}};
            last_pipe <= {(RESULT_STAGES + 1){1'b0}};
        end else begin
            advance_pipe <= {advance_pipe[RESULT_STAGES-1:0], advance};
            last_pipe <= {last_pipe[RESULT_STAGES-1:0], last_issue};
        end
    end

    assign result_advance = advance_pipe[RESULT_STAGES-1];
    assign result_last = last_pipe[RESULT_STAGES-1];

    // Result slots reserved from the grant until the stream output retires them
    always @(posedge clk) begin
        if (!control_rst_n) begin
            reserved <= {(ORDER_BITS + 1){1'b0}};
        end else begin
            reserved <= reserved + {{ORDER_BITS{1'b0}}, advance} - {{ORDER_BITS{1'b0}}, result_empty} - {{(ORDER_BITS - 1){1'b0}}, result_retire};
        end
    end

    // Kernel end, once the last word is collected and the output has taken it
    // A START drops the previous kernel's pending end, and no done leaves in the START's own cycle.
    reg ended;

    always @(posedge clk) begin
        if (!control_rst_n) begin
            ended <= 1'b0;
            done_set <= 1'b0;
        end else begin
            done_set <= ended & output_idle & !start;
            if (start | (ended & output_idle)) begin
                ended <= 1'b0;
            end else if (last_pipe[RESULT_STAGES]) begin
                ended <= 1'b1;
            end
        end
    end

    // Window error: the input waits for room while the array waits for data
    reg [4:0] deadlock_count;
    wire deadlock = (state == RUN) & room_blocked & !(&feed_ready_one);

    always @(posedge clk) begin
        if (!control_rst_n) begin
            deadlock_count <= 5'd0;
            window_error_set <= 1'b0;
        end else begin
            window_error_set <= deadlock & (deadlock_count == 5'd15);
            if (!deadlock) begin
                deadlock_count <= 5'd0;
            end else if (deadlock_count != 5'd16) begin
                deadlock_count <= deadlock_count + 5'd1;
            end
        end
    end

endmodule
