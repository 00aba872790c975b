// Latency margin of every unit, read from the output stage of the bench's block

module latency_probe;

    int cycle = 0;

    // the region's last beat that waits for its deadline
    bit   pending = 1'b0;
    int   formed_cycle = 0;
    int   formed_ready = 0;
    logic formed_picture_end = 1'b0;

    int units = 0;
    int margin_min = 0;
    int corner_units = 0;
    int corner_min = 0;
    int errors = 0;

    function automatic void probe_error(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR latency probe, cycle %0d: %s", cycle, message);
    endfunction

    // One line a unit. The bench counts units by their flt_last, so in the cycle
    // of the release its unit counter still names this unit.
    function automatic void record(input int margin, input int ready, input logic picture_end);
        int unit = ilf_tb.flt_unit;
        string place = "";
        if (unit >= 0 && unit < ilf_tb.units_total) begin
            int picture = ilf_tb.unit_picture[unit];
            int width = ilf_tb.picture_width[picture];
            int columns = (width + 63) / 64;
            place = $sformatf(" picture %0d row %0d column %0d", picture, ilf_tb.unit_row[unit], ilf_tb.unit_col[unit]);
            if (picture_end)
                place = {place, $sformatf(" bottom-right last-column %0d", width - 64 * (columns - 1))};
        end else if (picture_end) begin
            place = " bottom-right";
        end
        $display("MARGIN unit %0d%s ready %0d margin %0d", unit, place, ready, margin);

        if (units == 0 || margin < margin_min)
            margin_min = margin;
        units++;
        if (picture_end) begin
            if (corner_units == 0 || margin < corner_min)
                corner_min = margin;
            corner_units++;
        end
    endfunction

    // Sampled on the falling edge, when the stage's registers and the bench's
    // counters have settled for the cycle.
    always @(negedge ilf_tb.clk) begin
        cycle++;
        if (ilf_tb.dut.u_back.u_out.core_reset !== 1'b0) begin
            pending = 1'b0;
        end else begin
            if (ilf_tb.dut.u_back.u_out.release_now === 1'b1) begin
                if (!pending)
                    probe_error("a held last beat is released that the probe did not see formed");
                else
                    record(cycle - formed_cycle, formed_ready, formed_picture_end);
                pending = 1'b0;
            end

            if (ilf_tb.dut.u_back.u_out.last_formed === 1'b1) begin
                int ready;
                // Assigned apart, because an initializer in this static block would run once only.
                ready = ilf_tb.dut.u_back.u_out.deadline[0];
                if (ilf_tb.dut.u_back.u_out.hold !== 1'b0)
                    probe_error("a region's last beat is formed while another one is held");
                if (ilf_tb.dut.u_back.u_out.deadline_count == 2'd0)
                    probe_error("a region's last beat is formed with no unit deadline running");

                // A beat formed at or after its deadline goes out at once, and the
                // cycles it is late count as a negative margin.
                if (ilf_tb.dut.u_back.u_out.last_now === 1'b1) begin
                    record(ilf_tb.dut.u_back.u_out.LATENCY - 1 - ready, ready,
                           ilf_tb.dut.u_back.u_out.beat_picture_end);
                end else begin
                    pending = 1'b1;
                    formed_cycle = cycle;
                    formed_ready = ready;
                    formed_picture_end = ilf_tb.dut.u_back.u_out.beat_picture_end;
                end
            end
        end
    end

    final begin
        if (pending)
            probe_error("a region's last beat is still held at the end of the run");
        if (units > 0)
            $display("FIGURE latency_margin_min_cycles %0d", margin_min);
        $display("FIGURE latency_margin_units %0d", units);
        if (corner_units > 0)
            $display("FIGURE latency_margin_bottom_right_min_cycles %0d", corner_min);
        $display("FIGURE latency_margin_bottom_right_units %0d", corner_units);
        $display("FIGURE latency_margin_probe_errors %0d", errors);
    end

endmodule
