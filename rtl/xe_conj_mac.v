module xe_conj_mac (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [5:0]  rotated_real,
    input  wire [5:0]  rotated_imag,
    input  wire [3:0]  sample_j_real,
    input  wire [3:0]  sample_j_imag,
    input  wire        sample_valid,
    input  wire        sample_burst,
    input  wire        sample_abort,
    input  wire [5:0]  sample_channel,
    input  wire        sample_dump,
    input  wire        sample_emit,
    output wire        done,
    output reg  [15:0] hold_real,
    output reg  [15:0] hold_imag,
    output reg  [5:0]  hold_channel,
    output reg         hold_dump,
    output reg         hold_emit
);

    // y times the conjugate of z
    wire [10:0] cross_real;
    wire [10:0] cross_imag;

    xe_booth_dot #(
        .WIDTH    (6),
        .SUM_BITS (11),
        .SUBTRACT (0)
    ) u_cross_real (
        .a   (sample_j_real),
        .b   (rotated_real),
        .c   (sample_j_imag),
        .d   (rotated_imag),
        .sum (cross_real)
    );

    xe_booth_dot #(
        .WIDTH    (6),
        .SUM_BITS (11),
        .SUBTRACT (1)
    ) u_cross_imag (
        .a   (sample_j_real),
        .b   (rotated_imag),
        .c   (sample_j_imag),
        .d   (rotated_real),
        .sum (cross_imag)
    );

    // invalid cycles add zero to the sums
    reg [10:0] product_real;
    reg [10:0] product_imag;
    reg        product_valid;
    reg        product_burst;
    reg        product_abort;
    reg [5:0]  product_channel;
    reg        product_dump;
    reg        product_emit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= 11'd0;
            product_imag <= 11'd0;
            product_valid <= 1'b0;
            product_burst <= 1'b0;
            product_abort <= 1'b0;
            product_channel <= 6'd0;
            product_dump <= 1'b0;
            product_emit <= 1'b0;
        end else begin
            product_real <= sample_valid ? cross_real : 11'd0;
            product_imag <= sample_valid ? cross_imag : 11'd0;
            product_valid <= sample_valid;
            product_burst <= sample_burst;
            product_abort <= sample_abort;
            product_channel <= sample_channel;
            product_dump <= sample_dump;
            product_emit <= sample_emit;
        end
    end

    // burst sums
    wire start = product_valid && product_burst;

    reg  [15:0] sum_real;
    reg  [15:0] sum_imag;
    reg  [3:0]  count;
    reg  [5:0]  burst_channel;
    reg         burst_dump;
    reg         burst_emit;

    wire [15:0] base_real = start ? 16'd0 : sum_real;
    wire [15:0] base_imag = start ? 16'd0 : sum_imag;
    wire [15:0] sum_real_next = base_real + {{5{product_real[10]}}, product_real};
    wire [15:0] sum_imag_next = base_imag + {{5{product_imag[10]}}, product_imag};

    // count is the number of samples taken, modulo 16, and 0 outside a burst
    assign done = product_valid && !product_burst && !product_abort && count == 4'd15;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real <= 16'd0;
            sum_imag <= 16'd0;
            count <= 4'd0;
        end else begin
            sum_real <= sum_real_next;
            sum_imag <= sum_imag_next;
            if (start) begin
                count <= 4'd1;
            end else if (product_abort) begin
                count <= 4'd0;
            end else if (product_valid && count != 4'd0) begin
                count <= count + 4'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_channel <= 6'd0;
            burst_dump <= 1'b0;
            burst_emit <= 1'b0;
        end else if (start) begin
            burst_channel <= product_channel;
            burst_dump <= product_dump;
            burst_emit <= product_emit;
        end
    end

    // holding register, its gate open in reset as in the lane
    wire hold_clk;

    xe_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (done || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_real <= 16'd0;
            hold_imag <= 16'd0;
            hold_channel <= 6'd0;
            hold_dump <= 1'b0;
            hold_emit <= 1'b0;
        end else begin
            hold_real <= sum_real_next;
            hold_imag <= sum_imag_next;
            hold_channel <= burst_channel;
            hold_dump <= burst_dump;
            hold_emit <= burst_emit;
        end
    end

endmodule
