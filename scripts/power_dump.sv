// Activity dump for power runs

`timescale 1ns/1ps

module power_dump;

    logic marker = 1'b0;

    initial begin
        string path;
        real   from_ns;
        real   to_ns;

        if ($value$plusargs("vcd=%s", path)) begin
            if (!$value$plusargs("vcd_from_ns=%f", from_ns))
                from_ns = 0.0;
            if (!$value$plusargs("vcd_to_ns=%f", to_ns) || to_ns <= from_ns)
                $fatal(1, "give the end of the window with +vcd_to_ns=TIME, after +vcd_from_ns");

            // Dump the nets of the design and of each partition in it
            #(from_ns);
            $dumpfile(path);
            $dumpvars(2, `DUMP_SCOPE);
`ifdef DUMP_PARTITIONS
            $dumpvars(2, `DUMP_SCOPE.u_part0);
            $dumpvars(2, `DUMP_SCOPE.u_part1);
            $dumpvars(2, `DUMP_SCOPE.u_part2);
            $dumpvars(2, `DUMP_SCOPE.u_part3);
`endif
            $dumpvars(0, power_dump.marker);
            $display("power dump: %s from %0.1f ns", path, from_ns);

            // Mark the end of the window, so that the file closes on it
            #(to_ns - from_ns);
            marker = 1'b1;
            #0.001;
            $dumpflush;
            $display("power dump: %s to %0.1f ns", path, to_ns);
            $finish;
        end
    end

endmodule
