// Moorhen-HIST top level

module moorhen_hist (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        pix_valid,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_eof,
    input  logic [29:0] pix_data0,
    input  logic [29:0] pix_data1,
    input  logic        pkt_valid,
    input  logic        pkt_sop,
    input  logic        pkt_eop,
    input  logic [7:0]  pkt_data,
    input  logic        mcu_clk,
    input  logic        mcu_rst_n,
    input  logic        mcu_req_valid,
    output logic        mcu_req_ready,
    input  logic [10:0] mcu_req_addr,
    output logic        mcu_rsp_valid,
    input  logic        mcu_rsp_ready,
    output logic [31:0] mcu_rsp_data,
    output logic        mcu_rsp_error,
    output logic        mcu_irq,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [10:0] scan_in,
    output logic [10:0] scan_out
);

    localparam int TILES        = 4;
    localparam int TILE_WINDOWS = 4;

    logic                   pix_rst;
    logic                   mcu_rst;
    logic                   mcu_up;
    logic                   pix_up;
    logic                   pixel_ready;

    logic                   slot_valid;
    logic                   slot_close;
    logic                   slot_copy;
    logic [10:0]            slot_xpair;
    logic [11:0]            slot_y;
    logic [29:0]            slot_data0;
    logic [29:0]            slot_data1;
    logic                   close_missing_eof;
    logic                   close_short_blanking;
    logic [1:0]             dropped_frames;
    logic                   stray_pair;
    logic                   slot_ahead;
    logic [3:0]             copy_stage;

    logic                   cfg_valid;
    logic [TILES-1:0]       cfg_mask;
    logic [3:0]             cfg_addr;
    logic [31:0]            cfg_data;
    logic                   config_active;
    logic [15:0]            accepted_count;
    logic [15:0]            rejected_count;

    logic [TILES-1:0]       tile_clk;
    logic [TILES-1:0]       tile_valid;
    logic [TILES-1:0]       tile_close;
    logic [10:0]            tile_xpair [TILES];
    logic [11:0]            tile_y [TILES];
    logic [29:0]            tile_data0 [TILES];
    logic [29:0]            tile_data1 [TILES];
    logic [TILES-1:0]       tile_cfg_valid;
    logic [3:0]             tile_cfg_addr [TILES];
    logic [31:0]            tile_cfg_data [TILES];
    logic [TILES-1:0]       tile_cfg_copy;
    logic [TILES-1:0]       tile_busy;
    logic [TILES-1:0]       tile_ready;
    logic [TILES-1:0]       tile_swap;

    logic [TILES-1:0]       read_valid;
    logic [7:0]             read_addr;
    logic [TILES-1:0]       read_active;
    logic [TILES-1:0]       read_data_valid;
    logic [TILES-1:0][31:0] read_data;
    logic [31:0]            frame_word;
    logic [31:0]            stream_word;
    logic [31:0]            info_word;

    logic                   request;
    logic [10:0]            request_addr;
    logic                   response;
    logic [31:0]            response_data;
    logic                   response_error;
    logic                   irq_request;
    logic                   irq_ack;

    // Synchronize the resets
    reset_sync u_pix_reset_sync (
        .clk        (pix_clk),
        .port_rst_n (pix_rst_n),
        .other_rst_n(mcu_rst),
        .scan_mode  (scan_mode),
        .rst_n      (pix_rst),
        .other_up   (mcu_up)
    );

    reset_sync u_mcu_reset_sync (
        .clk        (mcu_clk),
        .port_rst_n (mcu_rst_n),
        .other_rst_n(pix_rst),
        .scan_mode  (scan_mode),
        .rst_n      (mcu_rst),
        .other_up   (pix_up)
    );

    // Take pairs and track frames
    pixel_input u_pixel_input (
        .clk                 (pix_clk),
        .rst_n               (pix_rst),
        .scan_en             (scan_en),
        .ready               (pixel_ready),
        .pix_valid           (pix_valid),
        .pix_sof             (pix_sof),
        .pix_eol             (pix_eol),
        .pix_eof             (pix_eof),
        .pix_data0           (pix_data0),
        .pix_data1           (pix_data1),
        .slot_valid          (slot_valid),
        .slot_close          (slot_close),
        .slot_copy           (slot_copy),
        .slot_xpair          (slot_xpair),
        .slot_y              (slot_y),
        .slot_data0          (slot_data0),
        .slot_data1          (slot_data1),
        .close_missing_eof   (close_missing_eof),
        .close_short_blanking(close_short_blanking),
        .dropped_frames      (dropped_frames),
        .stray_pair          (stray_pair)
    );

    // Decode configuration packets
    packet_decoder #(
        .TILES(TILES)
    ) u_packet_decoder (
        .clk           (pix_clk),
        .rst_n         (pix_rst),
        .scan_en       (scan_en),
        .ready         (pixel_ready),
        .pkt_valid     (pkt_valid),
        .pkt_sop       (pkt_sop),
        .pkt_eop       (pkt_eop),
        .pkt_data      (pkt_data),
        .copy_stage    (copy_stage),
        .cfg_valid     (cfg_valid),
        .cfg_mask      (cfg_mask),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .config_active (config_active),
        .accepted_count(accepted_count),
        .rejected_count(rejected_count)
    );

    // Delay the slot and copy it to each tile
    stream_broadcast #(
        .TILES(TILES)
    ) u_stream_broadcast (
        .clk           (pix_clk),
        .rst_n         (pix_rst),
        .scan_en       (scan_en),
        .slot_valid    (slot_valid),
        .slot_close    (slot_close),
        .slot_copy     (slot_copy),
        .slot_xpair    (slot_xpair),
        .slot_y        (slot_y),
        .slot_data0    (slot_data0),
        .slot_data1    (slot_data1),
        .cfg_valid     (cfg_valid),
        .cfg_mask      (cfg_mask),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .slot_ahead    (slot_ahead),
        .copy_stage    (copy_stage),
        .tile_valid    (tile_valid),
        .tile_close    (tile_close),
        .tile_xpair    (tile_xpair),
        .tile_y        (tile_y),
        .tile_data0    (tile_data0),
        .tile_data1    (tile_data1),
        .tile_cfg_valid(tile_cfg_valid),
        .tile_cfg_addr (tile_cfg_addr),
        .tile_cfg_data (tile_cfg_data),
        .tile_cfg_copy (tile_cfg_copy)
    );

    // Gate each tile clock at its root
    tile_clock_control #(
        .TILES(TILES)
    ) u_tile_clock_control (
        .clk          (pix_clk),
        .rst_n        (pix_rst),
        .scan_en      (scan_en),
        .pixel_ready  (pixel_ready),
        .slot_ahead   (slot_ahead),
        .config_active(config_active),
        .read_active  (read_active),
        .tile_busy    (tile_busy),
        .tile_clk     (tile_clk)
    );

    // Instantiate the tiles
    hist_tile u_tile0 (
        .pix_clk        (tile_clk[0]),
        .pix_rst_n      (pix_rst),
        .stream_valid   (tile_valid[0]),
        .stream_close   (tile_close[0]),
        .stream_xpair   (tile_xpair[0]),
        .stream_y       (tile_y[0]),
        .stream_data0   (tile_data0[0]),
        .stream_data1   (tile_data1[0]),
        .cfg_valid      (tile_cfg_valid[0]),
        .cfg_addr       (tile_cfg_addr[0]),
        .cfg_data       (tile_cfg_data[0]),
        .cfg_copy       (tile_cfg_copy[0]),
        .read_valid     (read_valid[0]),
        .read_addr      (read_addr),
        .read_data_valid(read_data_valid[0]),
        .read_data      (read_data[0]),
        .status_busy    (tile_busy[0]),
        .status_ready   (tile_ready[0]),
        .status_swap    (tile_swap[0]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[1:0]),
        .scan_out       (scan_out[1:0])
    );

    hist_tile u_tile1 (
        .pix_clk        (tile_clk[1]),
        .pix_rst_n      (pix_rst),
        .stream_valid   (tile_valid[1]),
        .stream_close   (tile_close[1]),
        .stream_xpair   (tile_xpair[1]),
        .stream_y       (tile_y[1]),
        .stream_data0   (tile_data0[1]),
        .stream_data1   (tile_data1[1]),
        .cfg_valid      (tile_cfg_valid[1]),
        .cfg_addr       (tile_cfg_addr[1]),
        .cfg_data       (tile_cfg_data[1]),
        .cfg_copy       (tile_cfg_copy[1]),
        .read_valid     (read_valid[1]),
        .read_addr      (read_addr),
        .read_data_valid(read_data_valid[1]),
        .read_data      (read_data[1]),
        .status_busy    (tile_busy[1]),
        .status_ready   (tile_ready[1]),
        .status_swap    (tile_swap[1]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2])
    );

    hist_tile u_tile2 (
        .pix_clk        (tile_clk[2]),
        .pix_rst_n      (pix_rst),
        .stream_valid   (tile_valid[2]),
        .stream_close   (tile_close[2]),
        .stream_xpair   (tile_xpair[2]),
        .stream_y       (tile_y[2]),
        .stream_data0   (tile_data0[2]),
        .stream_data1   (tile_data1[2]),
        .cfg_valid      (tile_cfg_valid[2]),
        .cfg_addr       (tile_cfg_addr[2]),
        .cfg_data       (tile_cfg_data[2]),
        .cfg_copy       (tile_cfg_copy[2]),
        .read_valid     (read_valid[2]),
        .read_addr      (read_addr),
        .read_data_valid(read_data_valid[2]),
        .read_data      (read_data[2]),
        .status_busy    (tile_busy[2]),
        .status_ready   (tile_ready[2]),
        .status_swap    (tile_swap[2]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4])
    );

    hist_tile u_tile3 (
        .pix_clk        (tile_clk[3]),
        .pix_rst_n      (pix_rst),
        .stream_valid   (tile_valid[3]),
        .stream_close   (tile_close[3]),
        .stream_xpair   (tile_xpair[3]),
        .stream_y       (tile_y[3]),
        .stream_data0   (tile_data0[3]),
        .stream_data1   (tile_data1[3]),
        .cfg_valid      (tile_cfg_valid[3]),
        .cfg_addr       (tile_cfg_addr[3]),
        .cfg_data       (tile_cfg_data[3]),
        .cfg_copy       (tile_cfg_copy[3]),
        .read_valid     (read_valid[3]),
        .read_addr      (read_addr),
        .read_data_valid(read_data_valid[3]),
        .read_data      (read_data[3]),
        .status_busy    (tile_busy[3]),
        .status_ready   (tile_ready[3]),
        .status_swap    (tile_swap[3]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6])
    );

    // Keep the frame status and counts
    status #(
        .TILES  (TILES),
        .WINDOWS(TILE_WINDOWS)
    ) u_status (
        .clk                 (pix_clk),
        .rst_n               (pix_rst),
        .scan_en             (scan_en),
        .mcu_up              (mcu_up),
        .close               (slot_close),
        .close_missing_eof   (close_missing_eof),
        .close_short_blanking(close_short_blanking),
        .dropped_frames      (dropped_frames),
        .stray_pair          (stray_pair),
        .tile_swap           (tile_swap[0]),
        .tile_ready          (tile_ready),
        .irq_ack             (irq_ack),
        .pixel_ready         (pixel_ready),
        .frame_word          (frame_word),
        .stream_word         (stream_word),
        .info_word           (info_word),
        .irq_request         (irq_request)
    );

    // Serve reads on the pixel side
    read_router #(
        .TILES(TILES)
    ) u_read_router (
        .clk            (pix_clk),
        .rst_n          (pix_rst),
        .scan_en        (scan_en),
        .mcu_up         (mcu_up),
        .request        (request),
        .request_addr   (request_addr),
        .tile_data_valid(read_data_valid),
        .tile_data      (read_data),
        .frame_word     (frame_word),
        .packet_word    ({rejected_count, accepted_count}),
        .stream_word    (stream_word),
        .info_word      (info_word),
        .read_valid     (read_valid),
        .read_addr      (read_addr),
        .read_active    (read_active),
        .response       (response),
        .response_data  (response_data),
        .response_error (response_error)
    );

    // Run the read channel on the mcu clock
    read_channel u_read_channel (
        .clk           (mcu_clk),
        .rst_n         (mcu_rst),
        .scan_en       (scan_en),
        .pix_up        (pix_up),
        .pixel_ready   (pixel_ready),
        .mcu_req_valid (mcu_req_valid),
        .mcu_req_ready (mcu_req_ready),
        .mcu_req_addr  (mcu_req_addr),
        .mcu_rsp_valid (mcu_rsp_valid),
        .mcu_rsp_ready (mcu_rsp_ready),
        .mcu_rsp_data  (mcu_rsp_data),
        .mcu_rsp_error (mcu_rsp_error),
        .mcu_irq       (mcu_irq),
        .request       (request),
        .request_addr  (request_addr),
        .response      (response),
        .response_data (response_data),
        .response_error(response_error),
        .irq_request   (irq_request),
        .irq_ack       (irq_ack)
    );

    // Tie the top chains off until scan insertion stitches them
    assign scan_out[10:8] = 3'b000;

endmodule
