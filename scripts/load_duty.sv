// =============================================================================
// load_duty.sv  Value-change dump of the detector for load duty
// =============================================================================

module load_duty_dump;

    reg    measured = 1'b0;
    string dump_file;

    // Sustained-rate window of the workload run
    always @(lublin_cfar_tb.mark_cycle[0] or lublin_cfar_tb.mark_cycle[1])
        measured = lublin_cfar_tb.mark_cycle[0] != 0 && lublin_cfar_tb.mark_cycle[1] == 0;

    initial begin
        if (!$value$plusargs("dump=%s", dump_file))
            dump_file = "load_duty.vcd";
        $dumpfile(dump_file);
        $dumpvars(0, lublin_cfar_tb.dut);
        $dumpvars(1, load_duty_dump.measured);
    end

endmodule
