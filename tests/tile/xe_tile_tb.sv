`timescale 1ns/1ps

module xe_tile_tb #(
    parameter COEF_WIDTH = 8
);

    localparam MAX_LINES = 16384;
    localparam MAX_BEATS = 4096;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [2:0]   tile_index = 3'd0;

    logic         in_valid = 1'b0;
    logic [63:0]  in_data = 64'd0;
    logic [5:0]   in_channel = 6'd0;
    logic         in_burst = 1'b0;
    logic         in_commit = 1'b0;
    logic         in_dump = 1'b0;
    logic         in_emit = 1'b0;
    logic         in_abort = 1'b0;
    logic         in_model_valid = 1'b0;
    logic [5:0]   in_model_baseline = 6'd0;
    logic [1:0]   in_model_word = 2'd0;
    logic [31:0]  in_model_data = 32'd0;

    wire          out_valid;
    wire [63:0]   out_data;
    wire [5:0]    out_channel;
    wire          out_burst;
    wire          out_commit;
    wire          out_dump;
    wire          out_emit;
    wire          out_abort;
    wire          out_model_valid;
    wire [5:0]    out_model_baseline;
    wire [1:0]    out_model_word;
    wire [31:0]   out_model_data;
    wire [3:0]    scan_out;

    wire          result_valid;
    wire [2:0]    result_lane;
    wire [5:0]    result_channel;
    wire          result_dump;
    wire          result_emit;
    wire [15:0]   result_real;
    wire [15:0]   result_imag;

    xe_tile #(
        .COEF_WIDTH (COEF_WIDTH)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .tile_index         (tile_index),
        .scan_en            (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out),
        .in_valid           (in_valid),
        .in_data            (in_data),
        .in_channel         (in_channel),
        .in_burst           (in_burst),
        .in_commit          (in_commit),
        .in_dump            (in_dump),
        .in_emit            (in_emit),
        .in_abort           (in_abort),
        .in_model_valid     (in_model_valid),
        .in_model_baseline  (in_model_baseline),
        .in_model_word      (in_model_word),
        .in_model_data      (in_model_data),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_channel        (out_channel),
        .out_burst          (out_burst),
        .out_commit         (out_commit),
        .out_dump           (out_dump),
        .out_emit           (out_emit),
        .out_abort          (out_abort),
        .out_model_valid    (out_model_valid),
        .out_model_baseline (out_model_baseline),
        .out_model_word     (out_model_word),
        .out_model_data     (out_model_data),
        .result_valid       (result_valid),
        .result_lane        (result_lane),
        .result_channel     (result_channel),
        .result_dump        (result_dump),
        .result_emit        (result_emit),
        .result_real        (result_real),
        .result_imag        (result_imag)
    );

    always #4.255 clk = ~clk;

    logic [119:0] stim [MAX_LINES];
    logic [71:0]  beats [MAX_BEATS];
    int           stim_lines;
    int           beat_count;
    int           next_beat;
    int           failures;
    int           received;

    // chain bus fields of a stimulus line, as the chain register holds them
    function automatic logic [116:0] chain_of(logic [119:0] line);
        return line[117] ? line[116:0] : 117'd0;
    endfunction

    function automatic logic [116:0] chain_seen();
        return {out_valid, out_data, out_channel, out_burst, out_commit, out_dump,
                out_emit, out_abort, out_model_valid, out_model_baseline, out_model_word,
                out_model_data};
    endfunction

    // one hexadecimal word per line, or -1 for a missing file or a line that does not parse
    function automatic int read_lines(string path, bit is_stim);
        int file;
        int count;
        int code;
        logic [119:0] word;
        string text;

        file = $fopen(path, "r");
        if (file == 0)
            return -1;
        count = 0;
        while ($fgets(text, file) > 0) begin
            code = $sscanf(text, "%h", word);
            if (code != 1 || count == (is_stim ? MAX_LINES : MAX_BEATS)) begin
                $fclose(file);
                return -1;
            end
            if (is_stim)
                stim[count] = word;
            else
                beats[count] = word[71:0];
            count++;
        end
        $fclose(file);
        return count;
    endfunction

    task automatic drive(logic [119:0] line);
        rst_n = line[117];
        in_valid = line[116];
        in_data = line[115:52];
        in_channel = line[51:46];
        in_burst = line[45];
        in_commit = line[44];
        in_dump = line[43];
        in_emit = line[42];
        in_abort = line[41];
        in_model_valid = line[40];
        in_model_baseline = line[39:34];
        in_model_word = line[33:32];
        in_model_data = line[31:0];
    endtask

    task automatic miss(string what);
        failures++;
        if (failures <= 20)
            $display("tile bench: %s", what);
    endtask

    // outputs of one cycle against the stimulus and the expected beats
    task automatic check(int cycle);
        logic [71:0] beat;
        logic [116:0] expected;

        expected = chain_of(stim[cycle]);
        if (chain_seen() !== expected)
            miss($sformatf("cycle %0d: chain bus out %h, expected %h", cycle, chain_seen(), expected));

        if (next_beat < beat_count && beats[next_beat][71:48] == 24'(cycle)) begin
            beat = beats[next_beat];
            next_beat++;
            if (result_valid !== 1'b1)
                miss($sformatf("cycle %0d: no beat, expected lane %0d channel %0d",
                               cycle, beat[47:44], beat[43:36]));
            else if ({1'b0, result_lane} !== beat[47:44] || {2'b00, result_channel} !== beat[43:36]
                     || result_dump !== beat[33] || result_emit !== beat[32]
                     || result_real !== beat[31:16] || result_imag !== beat[15:0])
                miss($sformatf("cycle %0d: beat lane %0d channel %0d dump %b emit %b sums %0d %0d, expected lane %0d channel %0d dump %b emit %b sums %0d %0d",
                               cycle, result_lane, result_channel, result_dump, result_emit,
                               $signed(result_real), $signed(result_imag), beat[47:44], beat[43:36],
                               beat[33], beat[32], $signed(beat[31:16]), $signed(beat[15:0])));
            else
                received++;
        end else if (result_valid !== 1'b0) begin
            miss($sformatf("cycle %0d: unexpected beat lane %0d channel %0d", cycle, result_lane,
                           result_channel));
        end
    endtask

    initial begin
        string folder;
        int tile;

        if (!$value$plusargs("cases=%s", folder))
            folder = "tests/cases/tile";
        if (!$value$plusargs("tile=%d", tile))
            tile = 0;
        tile_index = 3'(tile);

        stim_lines = read_lines({folder, "/stim.hex"}, 1);
        beat_count = read_lines($sformatf("%s/result_w%0d_t%0d.hex", folder, COEF_WIDTH, tile), 0);
        if (stim_lines <= 0 || beat_count <= 0) begin
            $display("tile bench: FAIL (%0d stimulus lines, %0d beats read from %s)", stim_lines,
                     beat_count, folder);
            $finish;
        end

        // each line is driven half a cycle before the edge that takes it,
        // and the outputs of the cycle before are read first
        for (int line = 0; line <= stim_lines; line++) begin
            @(negedge clk);
            if (line > 0)
                check(line - 1);
            if (line < stim_lines)
                drive(stim[line]);
        end

        if (next_beat != beat_count)
            miss($sformatf("%0d of %0d beats not reached", beat_count - next_beat, beat_count));
        $display("tile bench: width %0d, tile %0d, %0d cycles, %0d of %0d beats matched",
                 COEF_WIDTH, tile, stim_lines, received, beat_count);
        if (failures == 0)
            $display("tile bench: PASS");
        else
            $display("tile bench: FAIL (%0d mismatches)", failures);
        $finish;
    end

endmodule
