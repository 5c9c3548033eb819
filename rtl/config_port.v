`default_nettype none

// Register port front end on the configuration clock. The request is
// registered here and crosses to the core as a level, with the access held
// from its rising edge. The core's acknowledge level comes back through a
// synchronizer, and read data is taken when that level rises.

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

    wire ack_sync;

    // request level
    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // The access registers have no reset. A configuration reset can land
    // while the core still sees the old request, and the core must then read
    // a whole, unchanged access rather than one that is half cleared.
    always @(posedge cfg_clk) begin
        if (cfg_req && !request) begin
            access_write <= cfg_write;
            access_address <= cfg_addr;
            access_write_data <= cfg_wdata;
        end
    end

    // acknowledge and read data
    sync_2ff u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (ack_level),
        .q     (ack_sync)
    );

    always @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack <= ack_sync;
            if (ack_sync && !cfg_ack && !access_write) begin
                cfg_rdata <= read_data;
            end
        end
    end

endmodule

`default_nettype wire
