// Register port front end

module cgra_reg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,
    output reg         request,
    output reg         request_write,
    output reg  [11:0] request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] acknowledge_data
);

    localparam IDLE = 2'd0;
    localparam WAIT_ACK = 2'd1;
    localparam WAIT_RELEASE = 2'd2;
    localparam WAIT_ACK_LOW = 2'd3;

    // Reset register
    reg reset_n;

    always @(posedge cfg_clk) begin
        reset_n <= cfg_rst_n;
    end

    // Port reset, taken from the pin at its first low sample
    // The registered copy alone would let the edge that first samples cfg_rst_n low still raise a request.
    wire port_reset = !cfg_rst_n | !reset_n;

    // Input registers
    // The command is taken only at edges that sample cfg_req at 1, while no access is in flight, because the
    // other inputs are free once cfg_req falls, and the request rises an edge after cfg_req is sampled.
    reg [1:0] state;
    reg request_in;

    always @(posedge cfg_clk) begin
        if (port_reset) begin
            request_in <= 1'b0;
        end else begin
            request_in <= cfg_req;
        end
    end

    wire command_open = (state == IDLE) | (state == WAIT_ACK_LOW);

    always @(posedge cfg_clk) begin
        if (cfg_req & command_open) begin
            request_write <= cfg_write;
            request_address <= cfg_addr;
            request_data <= cfg_wdata;
        end
    end

    // Acknowledge from the clk side
    wire acknowledge_sync;

    cgra_sync u_acknowledge_sync (
        .clk   (cfg_clk),
        .rst_n (reset_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // Four-phase handshake
    // A new request waits for the clk side's acknowledge to fall, so that an acknowledge left over
    // from an access cut by a reset is never taken for the next one.
    always @(posedge cfg_clk) begin
        if (port_reset) begin
            state <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_in & !acknowledge_sync) begin
                        request <= 1'b1;
                        state <= WAIT_ACK;
                    end
                end
                WAIT_ACK: begin
                    if (acknowledge_sync) begin
                        state <= WAIT_RELEASE;
                    end
                end
                WAIT_RELEASE: begin
                    if (!request_in) begin
                        request <= 1'b0;
                        state <= WAIT_ACK_LOW;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Acknowledge and read data outputs
    always @(posedge cfg_clk) begin
        if (port_reset) begin
            cfg_ack <= 1'b0;
        end else if ((state == WAIT_ACK) & acknowledge_sync) begin
            cfg_ack <= 1'b1;
        end else if ((state == WAIT_ACK_LOW) & !acknowledge_sync) begin
            cfg_ack <= 1'b0;
        end
    end

    always @(posedge cfg_clk) begin
        if ((state == WAIT_ACK) & acknowledge_sync) begin
            cfg_rdata <= acknowledge_data;
        end
    end

endmodule
