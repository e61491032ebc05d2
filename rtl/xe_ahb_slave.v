module xe_ahb_slave (
    input  wire        fclk,
    input  wire        frst_n,
    input  wire        scan_en,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    input  wire [31:0] hwdata,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,

    output reg         request,
    output reg  [9:0]  request_index,
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        ack,
    input  wire [31:0] response_data,
    input  wire        response_error,
    input  wire        compute_rst_n
);

    localparam [23:0] ID_BASE = 24'h58_4500;
    localparam [7:0] REVISION = 8'h01;

    wire [7:0] revision;

    xe_revision #(
        .VALUE (REVISION)
    ) u_revision (
        .revision (revision)
    );

    wire ack_seen;
    wire compute_running;

    // set by frst_n, so that no transfer starts before the compute side shows ack low
    xe_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_sync_ack (
        .clk   (fclk),
        .rst_n (frst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    xe_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_sync_crst (
        .clk   (fclk),
        .rst_n (frst_n),
        .d     (compute_rst_n),
        .q     (compute_running)
    );

    // address phase
    reg pending;
    reg done;
    reg done_error;

    wire busy = pending || request || done;
    wire error_first = hresp && !hreadyout;
    wire address_phase = !busy && !error_first && hsel && hready && htrans[1];
    wire bad_shape = hsize != 3'b010 || haddr[1:0] != 2'b00;
    wire to_id = haddr[11:2] == 10'd0;
    wire reject = bad_shape || (to_id && hwrite);
    wire read_id = address_phase && !reject && to_id;
    wire accept = address_phase && !reject && !to_id;

    // handshake
    wire launch = pending && !ack_seen && compute_running;
    wire abandon = (pending || request) && !ack_seen && !compute_running;
    wire finish = request && ack_seen;

    always @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            pending    <= 1'b0;
            request    <= 1'b0;
            done       <= 1'b0;
            done_error <= 1'b0;
            hreadyout  <= 1'b1;
            hresp      <= 1'b0;
        end else begin
            pending <= accept || (pending && !launch && !abandon);
            request <= launch || (request && !finish && !abandon);
            done    <= finish;
            if (finish) begin
                done_error <= response_error;
            end
            if (address_phase) begin
                hreadyout <= !(reject || accept);
                hresp     <= reject;
            end else if (error_first) begin
                hreadyout <= 1'b1;
            end else if (abandon || (done && done_error)) begin
                hreadyout <= 1'b0;
                hresp     <= 1'b1;
            end else if (done) begin
                hreadyout <= 1'b1;
            end else if (!busy) begin
                hreadyout <= 1'b1;
                hresp     <= 1'b0;
            end
        end
    end

    // read data
    wire data_clk;

    // open in reset, so that simulators that see no reset edge at time zero still clear the registers behind it
    xe_clock_gate u_gate_data (
        .clk         (fclk),
        .enable      (read_id || finish || !frst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge frst_n) begin
        if (!frst_n) begin
            hrdata <= 32'd0;
        end else begin
            hrdata <= finish ? response_data : {ID_BASE, revision};
        end
    end

    // request register, held by the handshake and left without reset
    wire address_clk;
    wire wdata_clk;

    xe_clock_gate u_gate_address (
        .clk         (fclk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    xe_clock_gate u_gate_wdata (
        .clk         (fclk),
        .enable      (launch && request_write),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge address_clk) begin
        request_index <= haddr[11:2];
        request_write <= hwrite;
    end

    always @(posedge wdata_clk) begin
        request_wdata <= hwdata;
    end

endmodule
