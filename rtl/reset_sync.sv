// Reset synchronizer of one clock domain

module reset_sync (
    input  logic clk,
    input  logic port_rst_n,
    input  logic other_rst_n,
    input  logic scan_mode,
    output logic rst_n,
    output logic other_up
);

    logic port_sync_q;

    // Assert at once, release on this clock
    sync_2ff u_port_sync (
        .clk  (clk),
        .rst_n(port_rst_n),
        .d    (1'b1),
        .q    (port_sync_q)
    );

    // Take the reset straight from the port in test mode
    assign rst_n = scan_mode ? port_rst_n : port_sync_q;

    // Follow the other domain's reset state on this clock
    // Both edges of other_rst_n are synchronized, so a reset of the other
    // domain arrives here as a synchronous clear and never as an
    // asynchronous one.
    sync_2ff u_other_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (other_rst_n),
        .q    (other_up)
    );

endmodule
