// Tile ports as a black box for synthesis of the top

(* blackbox *)
module hist_tile #(
    parameter int WINDOWS = 4
) (
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        stream_valid,
    input  logic        stream_close,
    input  logic [10:0] stream_xpair,
    input  logic [11:0] stream_y,
    input  logic [29:0] stream_data0,
    input  logic [29:0] stream_data1,
    input  logic        cfg_valid,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_data,
    input  logic        cfg_copy,
    input  logic        read_valid,
    input  logic [7:0]  read_addr,
    output logic        read_data_valid,
    output logic [31:0] read_data,
    output logic        status_busy,
    output logic        status_ready,
    output logic        status_swap,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

endmodule
