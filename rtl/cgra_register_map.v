// Register map

module cgra_register_map #(
    parameter CONTEXTS = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         request,
    input  wire         request_write,
    input  wire [11:0]  request_address,
    input  wire [31:0]  request_data,
    output reg          acknowledge,
    output reg  [31:0]  acknowledge_data,
    output reg  [7:0]   config_value,
    output reg  [31:0]  run_cycles,
    output wire [255:0] feed_settings,
    output reg          start,
    output reg          stop,
    output reg          load,
    input  wire         running,
    input  wire         loading,
    input  wire         done_set,
    input  wire         window_error_set,
    input  wire         lane_conflict_set,
    output reg          map_request,
    output reg          map_bank,
    output reg          map_write,
    output reg  [7:0]   map_address,
    output reg  [63:0]  map_write_data,
    input  wire [63:0]  map_read_data,
    input  wire         loading_bank
);

    localparam IDENTITY = 32'h4B43_4701;
    localparam IDLE = 3'd0;
    localparam DECODE = 3'd1;
    localparam BANK_WAIT = 3'd2;
    localparam BANK_READ = 3'd3;
    localparam BANK_SETTLE = 3'd4;
    localparam BANK_DATA = 3'd5;
    localparam DONE = 3'd6;

    // Request from the cfg_clk side
    // The synchronizer is left out of rst_n, so that it shows the request itself when the reset ends.
    wire request_sync;

    cgra_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_sync)
    );

    // Command, captured once the synchronized request shows that it is stable
    reg [2:0] state;
    reg command_write;
    reg [11:0] command_address;
    reg [31:0] command_data;

    always @(posedge clk) begin
        if ((state == IDLE) & request_sync & !acknowledge) begin
            command_write <= request_write;
            command_address <= request_address;
            command_data <= request_data;
        end
    end

    // Address decode
    wire is_bank = command_address[11] & !command_address[9];
    wire command_bank = command_address[10];
    wire [8:0] word_number = command_address[8:0];
    wire odd_word = word_number[0];
    wire is_control = (command_address == 12'h001);
    wire is_config = (command_address == 12'h002);
    wire is_run_cycles = (command_address == 12'h003);
    wire is_status = (command_address == 12'h004);
    wire is_feed = (command_address[11:3] == 9'h002);
    wire bank_busy = loading & (loading_bank == command_bank);

    // Feeder settings
    reg [31:0] feed [0:7];
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_feed
            assign feed_settings[32*t +: 32] = feed[t];
        end
    endgenerate

    // Holding register for the even word of a bank word
    reg [31:0] holding;
    reg holding_valid;
    reg [9:0] holding_word;
    wire [9:0] this_word = {command_bank, word_number};
    wire holding_pairs = holding_valid & (holding_word == this_word - 10'd1);

    // Status bits
    reg done;
    reg window_error;
    reg lane_conflict;
    reg command_error;
    reg odd_write;
    wire [31:0] status = {25'd0, odd_write, command_error, lane_conflict, window_error, done, loading, running};

    // Commands, each checked against the state before the write
    wire start_request = (state == DECODE) & command_write & is_control & command_data[0];
    wire stop_request = (state == DECODE) & command_write & is_control & command_data[1];
    wire load_request = (state == DECODE) & command_write & is_control & command_data[2];
    wire start_accepted = start_request & !command_data[2] & !running & !loading;
    wire load_accepted = load_request & !running & !loading;
    wire command_refused = (start_request & !start_accepted) | (load_request & !load_accepted);

    // Register read
    reg [31:0] read_value;
    always @(*) begin
        read_value = 32'd0;
        case (command_address)
            12'h000: read_value = IDENTITY;
            12'h002: read_value = {24'd0, config_value};
            12'h003: read_value = run_cycles;
            12'h004: read_value = status;
            12'h005: read_value = CONTEXTS;
            default: begin
                if (is_feed) begin
                    read_value = feed[command_address[2:0]];
                end
            end
        endcase
    end

    // Access sequence
    // A bank access waits while a LOAD reads the same bank, and is dropped if its request falls meanwhile.
    // rst_n lowers the acknowledge only once the request has fallen. An access acknowledged before the
    // reset is therefore never performed again, and a late acknowledge is never taken for the next access.
    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge <= acknowledge & request_sync;
            config_value <= 8'd0;
            run_cycles <= 32'd0;
            for (i = 0; i < 8; i = i + 1) begin
                feed[i] <= 32'd0;
            end
            holding <= 32'd0;
            holding_valid <= 1'b0;
            holding_word <= 10'd0;
            map_request <= 1'b0;
            map_bank <= 1'b0;
            map_write <= 1'b0;
            map_address <= 8'd0;
            map_write_data <= 64'd0;
            start <= 1'b0;
            stop <= 1'b0;
            load <= 1'b0;
            command_error <= 1'b0;
            odd_write <= 1'b0;
        end else begin
            map_request <= 1'b0;
            start <= start_accepted;
            stop <= stop_request;
            load <= load_accepted;
            if (command_refused) begin
                command_error <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (request_sync & !acknowledge) begin
                        state <= DECODE;
                    end else if (!request_sync) begin
                        acknowledge <= 1'b0;
                    end
                end
                DECODE: begin
                    if (is_bank) begin
                        state <= BANK_WAIT;
                    end else begin
                        state <= DONE;
                        if (command_write & is_config) begin
                            config_value <= command_data[7:0] & 8'hF1;
                        end
                        if (command_write & is_run_cycles) begin
                            run_cycles <= command_data;
                        end
                        if (command_write & is_status) begin
                            command_error <= command_error & !command_data[5];
                            odd_write <= odd_write & !command_data[6];
                        end
                        if (command_write & is_feed) begin
                            feed[command_address[2:0]] <= command_data & 32'hFF7F_7F7F;
                        end
                    end
                end
                BANK_WAIT: begin
                    if (!request_sync) begin
                        state <= IDLE;
                    end else if (!bank_busy) begin
                        if (command_write & !odd_word) begin
                            holding <= command_data;
                            holding_valid <= 1'b1;
                            holding_word <= this_word;
                            state <= DONE;
                        end else begin
                            map_request <= 1'b1;
                            map_bank <= command_bank;
                            map_write <= command_write;
                            map_address <= word_number[8:1];
                            map_write_data <= {command_data, holding};
                            if (command_write) begin
                                holding_valid <= 1'b0;
                                if (!holding_pairs) begin
                                    odd_write <= 1'b1;
                                end
                                state <= DONE;
                            end else begin
                                state <= BANK_READ;
                            end
                        end
                    end
                end
                BANK_READ: begin
                    state <= BANK_SETTLE;
                end
                BANK_SETTLE: begin
                    state <= BANK_DATA;
                end
                BANK_DATA: begin
                    state <= DONE;
                end
                default: begin
                    acknowledge <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Read data, held under the acknowledge
    // It has no reset, because the cfg_clk side may be taking it when rst_n falls.
    wire bank_go = (state == BANK_WAIT) & request_sync & !bank_busy;

    always @(posedge clk) begin
        if ((state == DECODE) & !is_bank) begin
            acknowledge_data <= command_write ? 32'd0 : read_value;
        end else if (bank_go & command_write) begin
            acknowledge_data <= 32'd0;
        end else if (state == BANK_DATA) begin
            acknowledge_data <= odd_word ? map_read_data[63:32] : map_read_data[31:0];
        end
    end

    // Sticky status bits set by the array, cleared by writing 1
    // A set in the same cycle as the clearing write wins. A done that meets a START, in the cycle of its
    // decode or the next, is the previous kernel's and is dropped, so that done belongs to the new kernel.
    wire status_clear = (state == DECODE) & command_write & is_status;
    wire done_kept = done_set & !start_accepted & !start;

    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            window_error <= 1'b0;
            lane_conflict <= 1'b0;
        end else begin
            done <= (done & !(status_clear & command_data[2]) & !start_accepted) | done_kept;
            window_error <= (window_error & !(status_clear & command_data[3])) | window_error_set;
            lane_conflict <= (lane_conflict & !(status_clear & command_data[4])) | lane_conflict_set;
        end
    end

endmodule
