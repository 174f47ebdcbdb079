// Rigaudon-TBU top: Gaussian binning front end, crossbar and the eight sort slices.
module tbu_top (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         proj_valid,
    output logic         proj_ready,
    input  logic [167:0] proj_data,
    input  logic         proj_last,

    output logic [7:0]   te_valid,
    input  logic [7:0]   te_ready,
    output logic [383:0] te_data,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [7:0]   ring_in_data,
    output logic         ring_out_valid,
    output logic [7:0]   ring_out_data,

    input  logic         scan_en,
    input  logic [56:0]  scan_in,
    output logic [56:0]  scan_out
);

    // RESETS
    logic       rst_sync_n;
    logic       te_rst_sync_n;
    logic       core_rst_n;
    logic [7:0] slice_rst_n;

    tbu_reset_ctrl u_reset_ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .rst_sync_n    (rst_sync_n),
        .te_rst_sync_n (te_rst_sync_n),
        .core_rst_n    (core_rst_n),
        .slice_rst_n   (slice_rst_n)
    );

    // PROJECTION INPUT
    logic [167:0] port_data;
    logic         setup_load;
    logic         finish_load;
    logic         walk_load;
    logic         next_valid;
    logic         next_last;
    logic         walk_take;
    logic         batch_done;
    logic         slices_ready;
    logic         config_offer;
    logic         config_loaded;
    logic         config_take;
    logic [7:0]   tiles_x_m1;
    logic [6:0]   tiles_y_m1;

    tbu_proj_in u_proj_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rst_sync_n    (rst_sync_n),
        .scan_en       (scan_en),
        .proj_valid    (proj_valid),
        .proj_ready    (proj_ready),
        .proj_data     (proj_data),
        .proj_last     (proj_last),
        .port_data     (port_data),
        .setup_load    (setup_load),
        .finish_load   (finish_load),
        .walk_load     (walk_load),
        .next_valid    (next_valid),
        .next_last     (next_last),
        .walk_take     (walk_take),
        .batch_done    (batch_done),
        .slices_ready  (slices_ready),
        .config_offer  (config_offer),
        .config_loaded (config_loaded),
        .config_take   (config_take)
    );

    // GAUSSIAN SETUP
    logic              [17:0] next_key;
    logic signed       [12:0] next_mean_x;
    logic signed       [12:0] next_mean_y;
    logic              [7:0]  next_lo_x;
    logic              [6:0]  next_lo_y;
    logic              [7:0]  next_width_m1;
    logic              [7:0]  next_anchor_x;
    logic              [6:0]  next_anchor_y;
    logic              [14:0] next_distance;
    logic              [12:0] next_distance_high_less;
    logic [3:0]        [7:0]  next_tile_x;
    logic [3:0]        [6:0]  next_tile_y;
    logic [4:1]        [7:0]  next_after_x;
    logic [4:1]        [6:0]  next_after_y;
    logic [4:1]        [7:0]  next_after_left;
    logic              [15:0] next_count;
    logic              [11:0] next_count_high_less;
    logic                     next_count_at_most_8;
    logic                     next_count_above_4;
    logic              [2:0]  next_count_small;
    logic              [9:0]  next_a;
    logic signed       [11:0] next_b;
    logic              [9:0]  next_c;
    logic              [2:0]  next_k;
    logic              [26:0] next_threshold;
    logic                     next_untested;
    logic              [31:0] next_id;

    tbu_depth_key u_depth_key (
        .clk         (clk),
        .setup_load  (setup_load),
        .finish_load (finish_load),
        .walk_load   (walk_load),
        .id          (port_data[31:0]),
        .depth       (port_data[167:136]),
        .next_id     (next_id),
        .next_key    (next_key)
    );

    tbu_tile_rect u_tile_rect (
        .clk                     (clk),
        .setup_load              (setup_load),
        .finish_load             (finish_load),
        .walk_load               (walk_load),
        .mean_x                  (port_data[47:32]),
        .mean_y                  (port_data[63:48]),
        .extent_x                (port_data[71:64]),
        .extent_y                (port_data[79:72]),
        .opacity_zero            (port_data[135:128] == 8'd0),
        .tiles_x_m1              (tiles_x_m1),
        .tiles_y_m1              (tiles_y_m1),
        .next_mean_x             (next_mean_x),
        .next_mean_y             (next_mean_y),
        .next_lo_x               (next_lo_x),
        .next_lo_y               (next_lo_y),
        .next_width_m1           (next_width_m1),
        .next_anchor_x           (next_anchor_x),
        .next_anchor_y           (next_anchor_y),
        .next_distance           (next_distance),
        .next_distance_high_less (next_distance_high_less),
        .next_tile_x             (next_tile_x),
        .next_tile_y             (next_tile_y),
        .next_after_x            (next_after_x),
        .next_after_y            (next_after_y),
        .next_after_left         (next_after_left),
        .next_count              (next_count),
        .next_count_high_less    (next_count_high_less),
        .next_count_at_most_8    (next_count_at_most_8),
        .next_count_above_4      (next_count_above_4),
        .next_count_small        (next_count_small)
    );

    tbu_ellipse_setup u_ellipse_setup (
        .clk            (clk),
        .setup_load     (setup_load),
        .finish_load    (finish_load),
        .walk_load      (walk_load),
        .conic_a        (port_data[95:80]),
        .conic_b        (port_data[111:96]),
        .conic_c        (port_data[127:112]),
        .opacity        (port_data[135:128]),
        .extent_x       (port_data[71:64]),
        .extent_y       (port_data[79:72]),
        .next_a         (next_a),
        .next_b         (next_b),
        .next_c         (next_c),
        .next_k         (next_k),
        .next_threshold (next_threshold),
        .next_untested  (next_untested)
    );

    // TILE WALK
    logic                credit_ok;
    logic [3:0]          slot_valid;
    logic [3:0]          slot_anchor;
    logic [3:0]          slot_next;
    logic [3:0][7:0]     slot_x;
    logic [3:0][6:0]     slot_y;
    logic [3:0][14:0]    slot_offset_low_x;
    logic [3:0][14:0]    slot_offset_high_x;
    logic [3:0][14:0]    slot_offset_low_y;
    logic [3:0][14:0]    slot_offset_high_y;
    logic [3:0][9:0]     slot_a;
    logic [3:0][11:0]    slot_b;
    logic [3:0][9:0]     slot_c;
    logic [3:0][2:0]     slot_k;
    logic [3:0][26:0]    slot_threshold;
    logic [3:0]          slot_untested;
    logic [1:0][31:0]    group_id;
    logic [1:0][17:0]    group_key;
    logic                group_last;

    tbu_tile_walk u_tile_walk (
        .clk                     (clk),
        .rst_n                   (core_rst_n),
        .credit_ok               (credit_ok),
        .next_valid              (next_valid),
        .next_last               (next_last),
        .walk_take               (walk_take),
        .next_lo_x               (next_lo_x),
        .next_lo_y               (next_lo_y),
        .next_width_m1           (next_width_m1),
        .next_anchor_x           (next_anchor_x),
        .next_anchor_y           (next_anchor_y),
        .next_distance           (next_distance),
        .next_distance_high_less (next_distance_high_less),
        .next_tile_x             (next_tile_x),
        .next_tile_y             (next_tile_y),
        .next_after_x            (next_after_x),
        .next_after_y            (next_after_y),
        .next_after_left         (next_after_left),
        .next_count              (next_count),
        .next_count_high_less    (next_count_high_less),
        .next_count_at_most_8    (next_count_at_most_8),
        .next_count_above_4      (next_count_above_4),
        .next_count_small        (next_count_small),
        .next_mean_x             (next_mean_x),
        .next_mean_y             (next_mean_y),
        .next_a                  (next_a),
        .next_b                  (next_b),
        .next_c                  (next_c),
        .next_k                  (next_k),
        .next_threshold          (next_threshold),
        .next_untested           (next_untested),
        .next_id                 (next_id),
        .next_key                (next_key),
        .slot_valid              (slot_valid),
        .slot_anchor             (slot_anchor),
        .slot_next               (slot_next),
        .slot_x                  (slot_x),
        .slot_y                  (slot_y),
        .slot_offset_low_x       (slot_offset_low_x),
        .slot_offset_high_x      (slot_offset_high_x),
        .slot_offset_low_y       (slot_offset_low_y),
        .slot_offset_high_y      (slot_offset_high_y),
        .slot_a                  (slot_a),
        .slot_b                  (slot_b),
        .slot_c                  (slot_c),
        .slot_k                  (slot_k),
        .slot_threshold          (slot_threshold),
        .slot_untested           (slot_untested),
        .group_id                (group_id),
        .group_key               (group_key),
        .group_last              (group_last)
    );

    // TILE TESTS
    logic [3:0]      hit;
    logic [3:0]      hit_next;
    logic [3:0][7:0] hit_x;
    logic [3:0][6:0] hit_y;

    for (genvar slot = 0; slot < 4; slot++) begin : g_test
        tbu_tile_test u_tile_test (
            .clk        (clk),
            .rst_n      (core_rst_n),
            .in_valid   (slot_valid[slot]),
            .in_anchor  (slot_anchor[slot]),
            .in_next    (slot_next[slot]),
            .tile_x     (slot_x[slot]),
            .tile_y     (slot_y[slot]),
            .offset_low_x  (slot_offset_low_x[slot]),
            .offset_high_x (slot_offset_high_x[slot]),
            .offset_low_y  (slot_offset_low_y[slot]),
            .offset_high_y (slot_offset_high_y[slot]),
            .a          (slot_a[slot]),
            .b          (slot_b[slot]),
            .c          (slot_c[slot]),
            .k          (slot_k[slot]),
            .threshold  (slot_threshold[slot]),
            .untested   (slot_untested[slot]),
            .out_hit    (hit[slot]),
            .out_next   (hit_next[slot]),
            .out_tile_x (hit_x[slot]),
            .out_tile_y (hit_y[slot])
        );
    end

    // PAIR QUEUE
    logic [1:0]       head_valid;
    logic [1:0][2:0]  head_slice;
    logic [1:0][61:0] head_pair;
    logic [1:0]       head_take;
    logic             end_pending;
    logic             end_taken;

    tbu_pair_pack u_pair_pack (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .credit_ok   (credit_ok),
        .group_id    (group_id),
        .group_key   (group_key),
        .group_last  (group_last),
        .hit         (hit),
        .hit_next    (hit_next),
        .hit_x       (hit_x),
        .hit_y       (hit_y),
        .head_valid  (head_valid),
        .head_slice  (head_slice),
        .head_pair   (head_pair),
        .head_take   (head_take),
        .end_pending (end_pending),
        .end_taken   (end_taken)
    );

    // CROSSBAR
    logic [7:0]        key_ready;
    logic [7:0][1:0]   key_valid;
    logic [3:0][127:0] column_data;
    logic [7:0]        key_end;

    tbu_xbar u_xbar (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .head_valid   (head_valid),
        .head_slice   (head_slice),
        .head_pair    (head_pair),
        .head_take    (head_take),
        .end_pending  (end_pending),
        .end_taken    (end_taken),
        .key_ready    (key_ready),
        .key_valid    (key_valid),
        .column_data  (column_data),
        .key_end      (key_end),
        .slices_ready (slices_ready),
        .batch_done   (batch_done)
    );

    // SORT SLICES
    logic [7:0]  slice_te_valid;
    logic [7:0]  port_te_valid;
    logic [7:0]  slice_te_ready;      // each slice through its edge register slice
    logic [47:0] slice_te_data [8];
    logic [7:0] stat_drop;
    logic [7:0] stat_busy;

    tbu_slice u_slice_0 (
        .clk       (clk),
        .rst_n     (slice_rst_n[0]),
        .key_valid (key_valid[0]),
        .key_data  (column_data[0]),
        .key_end   (key_end[0]),
        .key_ready (key_ready[0]),
        .te_valid  (slice_te_valid[0]),
        .te_ready  (slice_te_ready[0]),
        .te_data   (slice_te_data[0]),
        .stat_drop (stat_drop[0]),
        .stat_busy (stat_busy[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[5:0]),
        .scan_out  (scan_out[5:0])
    );

    tbu_slice u_slice_1 (
        .clk       (clk),
        .rst_n     (slice_rst_n[1]),
        .key_valid (key_valid[1]),
        .key_data  (column_data[1]),
        .key_end   (key_end[1]),
        .key_ready (key_ready[1]),
        .te_valid  (slice_te_valid[1]),
        .te_ready  (slice_te_ready[1]),
        .te_data   (slice_te_data[1]),
        .stat_drop (stat_drop[1]),
        .stat_busy (stat_busy[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:6]),
        .scan_out  (scan_out[11:6])
    );

    tbu_slice u_slice_2 (
        .clk       (clk),
        .rst_n     (slice_rst_n[2]),
        .key_valid (key_valid[2]),
        .key_data  (column_data[2]),
        .key_end   (key_end[2]),
        .key_ready (key_ready[2]),
        .te_valid  (slice_te_valid[2]),
        .te_ready  (slice_te_ready[2]),
        .te_data   (slice_te_data[2]),
        .stat_drop (stat_drop[2]),
        .stat_busy (stat_busy[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[17:12]),
        .scan_out  (scan_out[17:12])
    );

    tbu_slice u_slice_3 (
        .clk       (clk),
        .rst_n     (slice_rst_n[3]),
        .key_valid (key_valid[3]),
        .key_data  (column_data[3]),
        .key_end   (key_end[3]),
        .key_ready (key_ready[3]),
        .te_valid  (slice_te_valid[3]),
        .te_ready  (slice_te_ready[3]),
        .te_data   (slice_te_data[3]),
        .stat_drop (stat_drop[3]),
        .stat_busy (stat_busy[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[23:18]),
        .scan_out  (scan_out[23:18])
    );

    tbu_slice u_slice_4 (
        .clk       (clk),
        .rst_n     (slice_rst_n[4]),
        .key_valid (key_valid[4]),
        .key_data  (column_data[0]),
        .key_end   (key_end[4]),
        .key_ready (key_ready[4]),
        .te_valid  (slice_te_valid[4]),
        .te_ready  (slice_te_ready[4]),
        .te_data   (slice_te_data[4]),
        .stat_drop (stat_drop[4]),
        .stat_busy (stat_busy[4]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[29:24]),
        .scan_out  (scan_out[29:24])
    );

    tbu_slice u_slice_5 (
        .clk       (clk),
        .rst_n     (slice_rst_n[5]),
        .key_valid (key_valid[5]),
        .key_data  (column_data[1]),
        .key_end   (key_end[5]),
        .key_ready (key_ready[5]),
        .te_valid  (slice_te_valid[5]),
        .te_ready  (slice_te_ready[5]),
        .te_data   (slice_te_data[5]),
        .stat_drop (stat_drop[5]),
        .stat_busy (stat_busy[5]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[35:30]),
        .scan_out  (scan_out[35:30])
    );

    tbu_slice u_slice_6 (
        .clk       (clk),
        .rst_n     (slice_rst_n[6]),
        .key_valid (key_valid[6]),
        .key_data  (column_data[2]),
        .key_end   (key_end[6]),
        .key_ready (key_ready[6]),
        .te_valid  (slice_te_valid[6]),
        .te_ready  (slice_te_ready[6]),
        .te_data   (slice_te_data[6]),
        .stat_drop (stat_drop[6]),
        .stat_busy (stat_busy[6]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[41:36]),
        .scan_out  (scan_out[41:36])
    );

    tbu_slice u_slice_7 (
        .clk       (clk),
        .rst_n     (slice_rst_n[7]),
        .key_valid (key_valid[7]),
        .key_data  (column_data[3]),
        .key_end   (key_end[7]),
        .key_ready (key_ready[7]),
        .te_valid  (slice_te_valid[7]),
        .te_ready  (slice_te_ready[7]),
        .te_data   (slice_te_data[7]),
        .stat_drop (stat_drop[7]),
        .stat_busy (stat_busy[7]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[47:42]),
        .scan_out  (scan_out[47:42])
    );

    // TILE-ENGINE PORTS
    // Every slice's port has a register slice in the channel west of the
    // east column: the outputs leave from its flops, te_ready ends at its
    // flops, and the ready back to the slice is a register.
    // A register slice leaves reset only after its slice has, since a short
    // core reset otherwise lets it take one word of the cut batch from the
    // slice's output register before that register clears.
    logic [7:0] te_skid_rst_n;

    always_ff @(posedge clk) begin
        te_skid_rst_n <= slice_rst_n & {8{core_rst_n}};
    end

    tbu_te_skid u_te_skid_0 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[0] & core_rst_n),
        .in_valid  (slice_te_valid[0]),
        .in_ready  (slice_te_ready[0]),
        .in_data   (slice_te_data[0]),
        .out_valid (port_te_valid[0]),
        .out_ready (te_ready[0]),
        .out_data  (te_data[47:0])
    );

    tbu_te_skid u_te_skid_1 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[1] & core_rst_n),
        .in_valid  (slice_te_valid[1]),
        .in_ready  (slice_te_ready[1]),
        .in_data   (slice_te_data[1]),
        .out_valid (port_te_valid[1]),
        .out_ready (te_ready[1]),
        .out_data  (te_data[95:48])
    );

    tbu_te_skid u_te_skid_2 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[2] & core_rst_n),
        .in_valid  (slice_te_valid[2]),
        .in_ready  (slice_te_ready[2]),
        .in_data   (slice_te_data[2]),
        .out_valid (port_te_valid[2]),
        .out_ready (te_ready[2]),
        .out_data  (te_data[143:96])
    );

    tbu_te_skid u_te_skid_3 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[3] & core_rst_n),
        .in_valid  (slice_te_valid[3]),
        .in_ready  (slice_te_ready[3]),
        .in_data   (slice_te_data[3]),
        .out_valid (port_te_valid[3]),
        .out_ready (te_ready[3]),
        .out_data  (te_data[191:144])
    );

    tbu_te_skid u_te_skid_4 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[4] & core_rst_n),
        .in_valid  (slice_te_valid[4]),
        .in_ready  (slice_te_ready[4]),
        .in_data   (slice_te_data[4]),
        .out_valid (port_te_valid[4]),
        .out_ready (te_ready[4]),
        .out_data  (te_data[239:192])
    );

    tbu_te_skid u_te_skid_5 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[5] & core_rst_n),
        .in_valid  (slice_te_valid[5]),
        .in_ready  (slice_te_ready[5]),
        .in_data   (slice_te_data[5]),
        .out_valid (port_te_valid[5]),
        .out_ready (te_ready[5]),
        .out_data  (te_data[287:240])
    );

    tbu_te_skid u_te_skid_6 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[6] & core_rst_n),
        .in_valid  (slice_te_valid[6]),
        .in_ready  (slice_te_ready[6]),
        .in_data   (slice_te_data[6]),
        .out_valid (port_te_valid[6]),
        .out_ready (te_ready[6]),
        .out_data  (te_data[335:288])
    );

    tbu_te_skid u_te_skid_7 (
        .clk       (clk),
        .rst_n     (te_skid_rst_n[7] & core_rst_n),
        .in_valid  (slice_te_valid[7]),
        .in_ready  (slice_te_ready[7]),
        .in_data   (slice_te_data[7]),
        .out_valid (port_te_valid[7]),
        .out_ready (te_ready[7]),
        .out_data  (te_data[383:336])
    );

    // No tile-engine word shows from the moment rst_n falls.
    assign te_valid = port_te_valid & {8{te_rst_sync_n}};

    // The top's own chains are stitched in the flow.
    assign scan_out[56:48] = 9'b000000000;

    // CONFIGURATION RING
    logic       send;
    logic [7:0] send_tiles_x_m1;
    logic [6:0] send_tiles_y_m1;
    logic       send_idle;
    logic       send_taken;
    logic       reload_request;
    logic       core_reset;
    logic [7:0] core_drop;
    logic       core_busy;

    tbu_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .send            (send),
        .send_tiles_x_m1 (send_tiles_x_m1),
        .send_tiles_y_m1 (send_tiles_y_m1),
        .send_idle       (send_idle),
        .send_taken      (send_taken),
        .reload_request  (reload_request),
        .core_reset      (core_reset),
        .core_drop       (core_drop),
        .core_busy       (core_busy)
    );

    tbu_ring_cdc u_ring_cdc (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .rst_sync_n      (rst_sync_n),
        .send            (send),
        .send_tiles_x_m1 (send_tiles_x_m1),
        .send_tiles_y_m1 (send_tiles_y_m1),
        .send_idle       (send_idle),
        .send_taken      (send_taken),
        .reload_request  (reload_request),
        .core_reset      (core_reset),
        .core_drop       (core_drop),
        .core_busy       (core_busy),
        .config_offer    (config_offer),
        .config_take     (config_take),
        .config_loaded   (config_loaded),
        .tiles_x_m1      (tiles_x_m1),
        .tiles_y_m1      (tiles_y_m1),
        .stat_drop       (stat_drop),
        .stat_busy       (stat_busy)
    );

endmodule
