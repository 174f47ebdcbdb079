// Crossings between the ring node and the core: configuration handshake and status.
module tbu_ring_cdc (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       clk,
    input  logic       rst_n,
    input  logic       rst_sync_n,

    // ring side
    input  logic       send,
    input  logic [7:0] send_tiles_x_m1,
    input  logic [6:0] send_tiles_y_m1,
    output logic       send_idle,
    output logic       send_taken,
    output logic       reload_request,
    output logic       core_reset,
    output logic [7:0] core_drop,
    output logic       core_busy,

    // core side
    output logic       config_offer,
    input  logic       config_take,
    output logic       config_loaded,
    output logic [7:0] tiles_x_m1,
    output logic [6:0] tiles_y_m1,
    input  logic [7:0] stat_drop,
    input  logic [7:0] stat_busy
);

    // RING SIDE OF THE HANDSHAKE
    logic       request;
    logic       acknowledge;
    logic       acknowledge_ring;
    logic [7:0] hold_tiles_x_m1;
    logic [6:0] hold_tiles_y_m1;

    tbu_sync u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_ring)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (send) begin
            request <= 1'b1;
        end else if (acknowledge_ring) begin
            request <= 1'b0;
        end
    end

    // The held word has no reset, so that a ring reset cannot change it while
    // the core may still see the request.
    always_ff @(posedge ring_clk) begin
        if (send) begin
            hold_tiles_x_m1 <= send_tiles_x_m1;
            hold_tiles_y_m1 <= send_tiles_y_m1;
        end
    end

    assign send_idle  = !request && !acknowledge_ring;
    assign send_taken = request && acknowledge_ring;

    // CORE SIDE OF THE HANDSHAKE
    logic request_core;

    // The core reset leaves the request synchronizer alone, so that a request
    // still up across the reset is not taken again as a new one.
    tbu_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_core)
    );

    assign config_offer = request_core && !acknowledge;

    // Every transfer carries the applied configuration, so any that the core
    // takes after its reset is the reload, even one started before the reset.
    logic reload_needed;

    // The acknowledge falls only after its request has, in reset too, so that
    // each acknowledge ends exactly the transfer whose request raised it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acknowledge <= acknowledge && request_core;
        end else if (config_take) begin
            acknowledge <= 1'b1;
        end else if (!request_core) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reload_needed <= 1'b1;
        end else if (config_take) begin
            reload_needed <= 1'b0;
        end
    end

    assign config_loaded = !reload_needed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tiles_x_m1 <= 8'h77;
            tiles_y_m1 <= 7'h43;
        end else if (config_take) begin
            tiles_x_m1 <= hold_tiles_x_m1;
            tiles_y_m1 <= hold_tiles_y_m1;
        end
    end

    // CORE STATUS
    // Each slice resets its status flops two clk edges after the core (its
    // slice_rst_n, then its own reset register), so drop_seen stays clear
    // until theirs have cleared.
    logic [1:0] slice_reset_n;
    logic [7:0] drop_seen;
    logic       busy;

    always_ff @(posedge clk) begin
        slice_reset_n <= {slice_reset_n[0], rst_n};
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !slice_reset_n[1]) begin
            drop_seen <= '0;
        end else begin
            drop_seen <= config_take ? 8'd0 : drop_seen | stat_drop;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= |stat_busy;
        end
    end

    // STATUS INTO THE RING DOMAIN
    tbu_sync u_reload_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (reload_needed),
        .q     (reload_request)
    );

    logic core_running;

    tbu_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (rst_sync_n),
        .q     (core_running)
    );

    assign core_reset = !core_running;

    tbu_sync u_busy_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (busy),
        .q     (core_busy)
    );

    for (genvar slice = 0; slice < 8; slice++) begin : g_drop_sync
        tbu_sync u_drop_sync (
            .clk   (ring_clk),
            .rst_n (ring_rst_n),
            .d     (drop_seen[slice]),
            .q     (core_drop[slice])
        );
    end

endmodule
