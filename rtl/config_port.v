`default_nettype none

// Register port front end on the configuration clock. A host request is
// forwarded to the core as a level only once the core's acknowledge level has
// been seen low, and the access is held in registers until the core answers.
// The forwarded level drops as soon as the answer is seen, and cfg_ack rises
// one cycle later, only for a request that has stayed up, with the read data
// taken at that edge.

module config_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,

    // host side
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    // core side
    output reg         request,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_write_data,
    input  wire        ack_level,
    input  wire [31:0] read_data
);

    // The core can still start an access in the two clk cycles after it last
    // saw the request, for instance after a core reset. Two cfg_clk cycles
    // after a drop, and after a reset, the synchronizer shows a level that was
    // sampled once that is over.
    localparam [1:0] SETTLE_CYCLES = 2'd2;

    wire ack_sync;
    reg  abandoned;
    reg  taking;
    reg  [1:0] settle;

    wire forward = cfg_req && !cfg_ack && !request && !taking && !ack_sync && (settle == 2'd0);
    wire answered = request && ack_sync;

    sync_2ff u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (ack_level),
        .q     (ack_sync)
    );

    // forwarded request
    // A request that the host drops before its answer, which only a reset can
    // cause, is still seen through to the core's acknowledge, but never
    // acknowledged to the host.
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request <= 1'b0;
            abandoned <= 1'b0;
            taking <= 1'b0;
            settle <= SETTLE_CYCLES;
        end else begin
            if (forward) begin
                request <= 1'b1;
                abandoned <= 1'b0;
            end else if (answered) begin
                request <= 1'b0;
            end else if (request && !cfg_req) begin
                abandoned <= 1'b1;
            end

            taking <= answered && cfg_req && !abandoned;

            if (answered) begin
                settle <= SETTLE_CYCLES;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    // The access registers have no reset. A configuration reset can land
    // while the core still sees the old request, and the core must then read
    // a whole, unchanged access rather than one that is half cleared.
    always @(posedge cfg_clk) begin
        if (forward) begin
            access_write <= cfg_write;
            access_address <= cfg_addr;
            access_write_data <= cfg_wdata;
        end
    end

    // acknowledge
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            if (taking && cfg_req) begin
                cfg_ack <= 1'b1;
            end else if (!cfg_req) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    // The read data has no reset. A host outside the configuration reset
    // samples it with cfg_ack at every edge, and a reset that cleared both
    // would clear their bits at different times, so the host could complete a
    // read with part of the word cleared.
    always @(posedge cfg_clk) begin
        if (taking && cfg_req && !access_write) begin
            cfg_rdata <= read_data;
        end
    end

endmodule

`default_nettype wire
