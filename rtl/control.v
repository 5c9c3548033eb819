`default_nettype none

// Core side of the register port and the register map. The request level
// from the configuration clock front end is synchronized here, and each
// request is performed once when it rises while the acknowledge level is
// low. Address, write flag and data are held by the four-phase protocol, so
// they are read as qualified data without synchronizers.

module control #(
    parameter PE_COUNT = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // front end
    input  wire        request,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_write_data,
    output reg         ack_level,
    output reg  [31:0] read_data,

    // engine configuration
    output reg         run,
    output reg         eject_enable,
    output reg         eject_on_match,
    output reg         eject_flat,
    output reg  [13:0] ref_length,
    output reg  [15:0] threshold,
    output reg  [11:0] min_mad,
    output reg  [15:0] timeout,

    // status sources
    input  wire        tile_idle,
    input  wire [16:0] chunk_cycles,
    input  wire [7:0]  slot_busy,
    input  wire [15:0] dropped_count,
    input  wire        flat_result,

    // reference writes into the cluster chain
    output reg         ref_in_valid,
    output reg  [3:0]  ref_in_select,
    output reg  [8:0]  ref_in_address,
    output reg  [31:0] ref_in_data
);

    localparam [15:0] ADDRESS_ID = 16'h0000;
    localparam [15:0] ADDRESS_CONTROL = 16'h0001;
    localparam [15:0] ADDRESS_STATUS = 16'h0002;
    localparam [15:0] ADDRESS_REF_LENGTH = 16'h0003;
    localparam [15:0] ADDRESS_THRESHOLD = 16'h0004;
    localparam [15:0] ADDRESS_MIN_MAD = 16'h0005;
    localparam [15:0] ADDRESS_TIMEOUT = 16'h0006;
    localparam [15:0] ADDRESS_CHUNK_CYCLES = 16'h0007;
    localparam [15:0] ADDRESS_DROPPED = 16'h0008;
    localparam [7:0] PE_COUNT_FIELD = PE_COUNT;
    // control register, four cluster input and three forwarding registers, bank pins and write edge
    localparam [3:0] REFERENCE_SETTLE_CYCLES = 4'd12;

    wire request_sync;
    wire config_clock;

    reg  core_reset_flag;
    reg  ref_error;
    reg  flat_seen;
    reg  [3:0] reference_settle;
    reg        request_dropped;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // access decode
    wire perform = request_sync && !ack_level && (reference_settle == 4'd0);
    wire write_access = perform && access_write;
    wire read_access = perform && !access_write;
    wire engine_idle = !run && tile_idle;
    wire reference_address = (access_address[15:11] == 5'b00001);
    wire length_valid = (access_write_data != 32'd0) && (access_write_data <= 32'd8192) && (access_write_data[1:0] == 2'b00);
    wire write_control = write_access && (access_address == ADDRESS_CONTROL);
    wire write_status = write_access && (access_address == ADDRESS_STATUS);
    wire write_length = write_access && (access_address == ADDRESS_REF_LENGTH);
    wire write_threshold = write_access && (access_address == ADDRESS_THRESHOLD);
    wire write_min_mad = write_access && (access_address == ADDRESS_MIN_MAD);
    wire write_timeout = write_access && (access_address == ADDRESS_TIMEOUT);
    wire write_reference = write_access && reference_address;
    wire length_accepted = write_length && engine_idle && length_valid;
    wire reference_accepted = write_reference && engine_idle;
    wire refused = (write_length && !length_accepted) || (write_reference && !reference_accepted);
    wire config_update = write_control || length_accepted || write_threshold || write_min_mad || write_timeout;

    // reference write settling
    // A reference write is acknowledged only once the word is in its bank, so a
    // core reset can never drop a write that the host has seen acknowledged.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_settle <= 4'd0;
        end else if (reference_accepted) begin
            reference_settle <= REFERENCE_SETTLE_CYCLES;
        end else if (reference_settle != 4'd0) begin
            reference_settle <= reference_settle - 4'd1;
        end
    end

    // A configuration reset during the settle takes the request away. The
    // write still lands, but its acknowledge is dropped, so that it can't
    // answer for no request or for the next access, which is then performed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_dropped <= 1'b0;
        end else if (reference_accepted) begin
            request_dropped <= 1'b0;
        end else if (reference_settle != 4'd0 && !request_sync) begin
            request_dropped <= 1'b1;
        end
    end

    // handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_level <= 1'b0;
        end else if (perform && !reference_accepted) begin
            ack_level <= 1'b1;
        end else if (reference_settle == 4'd1) begin
            ack_level <= request_sync && !request_dropped;
        end else if (!request_sync) begin
            ack_level <= 1'b0;
        end
    end

    // configuration registers
    clock_gate u_config_gate (
        .CLK         (clk),
        .enable      (config_update),
        .test_enable (scan_en),
        .gated_clock (config_clock)
    );

    always @(posedge config_clock or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            eject_enable <= 1'b0;
            eject_on_match <= 1'b0;
            eject_flat <= 1'b0;
            ref_length <= 14'd8192;
            threshold <= 16'd0;
            min_mad <= 12'd1;
            timeout <= 16'h0200;
        end else begin
            if (write_control) begin
                run <= access_write_data[0];
                eject_enable <= access_write_data[1];
                eject_on_match <= access_write_data[2];
                eject_flat <= access_write_data[3];
            end
            if (length_accepted) begin
                ref_length <= access_write_data[13:0];
            end
            if (write_threshold) begin
                threshold <= access_write_data[15:0];
            end
            if (write_min_mad) begin
                min_mad <= access_write_data[11:0];
            end
            if (write_timeout) begin
                timeout <= access_write_data[15:0];
            end
        end
    end

    // sticky status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_flag <= 1'b1;
            ref_error <= 1'b0;
            flat_seen <= 1'b0;
        end else begin
            if (write_status && access_write_data[1]) begin
                core_reset_flag <= 1'b0;
            end
            if (write_status && access_write_data[2]) begin
                ref_error <= 1'b0;
            end else if (refused) begin
                ref_error <= 1'b1;
            end
            // a flat result wins over a clear in the same cycle
            if (flat_result) begin
                flat_seen <= 1'b1;
            end else if (write_status && access_write_data[3]) begin
                flat_seen <= 1'b0;
            end
        end
    end

    // reference write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_in_valid <= 1'b0;
            ref_in_select <= 4'd0;
            ref_in_address <= 9'd0;
            ref_in_data <= 32'd0;
        end else begin
            ref_in_valid <= reference_accepted;
            if (reference_accepted) begin
                ref_in_select <= 4'b0001 << access_address[10:9];
                ref_in_address <= access_address[8:0];
                ref_in_data <= access_write_data;
            end
        end
    end

    // read data
    reg [31:0] register_value;

    always @(*) begin
        case (access_address)
            ADDRESS_ID: register_value = {16'h5255, 8'h03, PE_COUNT_FIELD};
            ADDRESS_CONTROL: register_value = {28'd0, eject_flat, eject_on_match, eject_enable, run};
            ADDRESS_STATUS: register_value = {16'd0, slot_busy, 4'd0, flat_seen, ref_error, core_reset_flag, engine_idle};
            ADDRESS_REF_LENGTH: register_value = {18'd0, ref_length};
            ADDRESS_THRESHOLD: register_value = {16'd0, threshold};
            ADDRESS_MIN_MAD: register_value = {20'd0, min_mad};
            ADDRESS_TIMEOUT: register_value = {16'd0, timeout};
            ADDRESS_CHUNK_CYCLES: register_value = {15'd0, chunk_cycles};
            ADDRESS_DROPPED: register_value = {16'd0, dropped_count};
            default: register_value = 32'd0;
        endcase
    end

    // Read data has no reset. The acknowledge of a read can still be crossing
    // to the front end when a core reset lands, and the front end then takes
    // this word.
    always @(posedge clk) begin
        if (read_access) begin
            read_data <= register_value;
        end
    end

endmodule

`default_nettype wire
