module itm #(
    parameter int LANES = 2,
    parameter int SCAN_CHAINS = 8,
    parameter logic [7:0] RING_PAGE = 8'h40
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    ring_clk,
    input  logic                    ring_rst_n,

    input  logic                    pix_in_valid,
    input  logic                    pix_in_sof,
    input  logic                    pix_in_eol,
    input  logic                    pix_in_eof,
    input  logic [10*LANES-1:0]     pix_in_y,
    input  logic [10*LANES-1:0]     pix_in_cb,
    input  logic [10*LANES-1:0]     pix_in_cr,

    output logic                    pix_out_valid,
    output logic                    pix_out_sof,
    output logic                    pix_out_eol,
    output logic                    pix_out_eof,
    output logic [12*LANES-1:0]     pix_out_y,
    output logic [12*LANES-1:0]     pix_out_cb,
    output logic [12*LANES-1:0]     pix_out_cr,

    input  logic                    fab_in_valid,
    input  logic [287:0]            fab_in_data,
    output logic                    fab_out_valid,
    output logic [287:0]            fab_out_data,

    input  logic                    ring_in_valid,
    input  logic                    ring_in_write,
    input  logic                    ring_in_ack,
    input  logic [15:0]             ring_in_addr,
    input  logic [31:0]             ring_in_data,
    output logic                    ring_out_valid,
    output logic                    ring_out_write,
    output logic                    ring_out_ack,
    output logic [15:0]             ring_out_addr,
    output logic [31:0]             ring_out_data,

    input  logic                    scan_en,
    input  logic [SCAN_CHAINS-1:0]  scan_in,
    output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
