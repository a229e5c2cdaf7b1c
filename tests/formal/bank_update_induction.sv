// Bank update invariants for k-induction

module bank_update_induction (
    input logic       update_valid,
    input logic [7:0] update_bin,
    input logic       read_valid,
    input logic [7:0] read_addr
);

    logic        started;
    logic [7:0]  watched_addr;
    logic [31:0] stored;
    logic [31:0] reference;
    logic [3:0]  recent_updates;
    logic [2:0]  expect_write;
    logic [2:0][31:0] expect_value;
    logic        issue_valid;
    logic        issue_read;
    logic [7:0]  issue_bin;
    logic        issue_hit_newest;
    logic        issue_hit_middle;
    logic        issue_hit_oldest;
    logic        data_valid;
    logic [7:0]  data_bin;
    logic        data_hit_sum;
    logic        data_hit_forward;
    logic        sum_valid;
    logic [7:0]  sum_bin;
    logic [31:0] sum_value;
    logic        issue_watched;
    logic        data_watched;
    logic        sum_watched;
    logic [31:0] data_base;
    logic [31:0] issue_base;
    logic [31:0] newest_count;

    bank_update_props harness (
        .update_valid(update_valid),
        .update_bin  (update_bin),
        .read_valid  (read_valid),
        .read_addr   (read_addr)
    );

    function automatic logic [31:0] increment(input logic [31:0] count);
        return (&count) ? count : count + 32'd1;
    endfunction

    // Name the harness and pipeline state
    assign started = harness.reference_started;
    assign watched_addr = harness.watched_addr;
    assign stored = harness.dut.memory.macro.watched_word;
    assign reference = harness.reference;
    assign recent_updates = harness.recent_updates;
    assign expect_write = harness.expect_write;
    assign expect_value = harness.expect_value;

    assign issue_valid = harness.dut.issue_valid;
    assign issue_read = harness.dut.issue_read;
    assign issue_bin = harness.dut.issue_bin;
    assign issue_hit_newest = harness.dut.issue_hit_newest;
    assign issue_hit_middle = harness.dut.issue_hit_middle;
    assign issue_hit_oldest = harness.dut.issue_hit_oldest;
    assign data_valid = harness.dut.data_valid;
    assign data_bin = harness.dut.data_bin;
    assign data_hit_sum = harness.dut.data_hit_sum;
    assign data_hit_forward = harness.dut.data_hit_forward;
    assign sum_valid = harness.dut.sum_valid;
    assign sum_bin = harness.dut.sum_bin;
    assign sum_value = harness.dut.sum_value;

    assign issue_watched = issue_valid && (issue_bin == watched_addr);
    assign data_watched = data_valid && (data_bin == watched_addr);
    assign sum_watched = sum_valid && (sum_bin == watched_addr);

    // Old count of the watched updates in E3 and E2, taken from the newest
    // older update in flight or else from the SRAM word
    assign data_base = expect_write[2] ? expect_value[2] : stored;
    assign issue_base = expect_write[1] ? expect_value[1] : data_base;
    assign newest_count = expect_write[0] ? expect_value[0] : issue_base;

    // Leave reset together with the harness and the SRAM model
    always_comb begin
        reset_aligned : assert (harness.rst_n == started);
        model_aligned : assert (harness.dut.memory.macro.started == started);
    end

    // Tie the valid flags to the updates that the harness saw
    always_comb begin
        if (started) begin
            issue_follows_update : assert (issue_valid == recent_updates[0]);
            data_follows_update : assert (data_valid == recent_updates[1]);
            sum_follows_update : assert (sum_valid == recent_updates[2]);
            write_follows_sum : assert (harness.dut.sum_write == sum_valid);
        end
    end

    // Tie the expected writes to the watched updates in flight
    always_comb begin
        if (started) begin
            issue_expected : assert (expect_write[0] == issue_watched);
            data_expected : assert (expect_write[1] == data_watched);
            sum_expected : assert (expect_write[2] == sum_watched);
        end
    end

    // Check that the match flags still name the stages ahead
    always_comb begin
        if (started && issue_valid) begin
            issue_newest_match : assert (issue_hit_newest == (data_valid && data_bin == issue_bin));
            issue_middle_match : assert (issue_hit_middle == (sum_valid && sum_bin == issue_bin));
            issue_read_on_miss : assert (issue_read == !(issue_hit_newest || issue_hit_middle || issue_hit_oldest));
        end
        if (started && data_valid) begin
            data_sum_match : assert (data_hit_sum == (sum_valid && sum_bin == data_bin));
        end
    end

    // Chain the counts of the watched updates from the SRAM word to the reference
    always_comb begin
        if (started) begin
            reference_newest : assert (reference == newest_count);
            if (expect_write[2]) begin
                sum_count : assert (expect_value[2] == increment(stored));
                sum_register : assert (sum_value == expect_value[2]);
            end
            if (expect_write[1]) begin
                data_count : assert (expect_value[1] == increment(data_base));
            end
            if (expect_write[0]) begin
                issue_count : assert (expect_value[0] == increment(issue_base));
            end
        end
    end

    // Check the old count that each source holds for a watched update
    always_comb begin
        if (started && issue_watched) begin
            if (issue_hit_oldest) begin
                written_word_current : assert (harness.dut.written_value == stored);
            end
            if (!(issue_hit_newest || issue_hit_middle || issue_hit_oldest)) begin
                read_word_current : assert (harness.dut.port_a_data == stored);
            end
        end
        if (started && data_watched && !data_hit_sum) begin
            if (data_hit_forward) begin
                forward_current : assert (harness.dut.forward_value == stored);
            end else begin
                data_register_current : assert (harness.dut.data_value == stored);
            end
        end
    end

endmodule
