// -----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift bench for a level's netlist
// -----------------------------------------------------------------------------
`timescale 1ns/10ps
module scan_shift_tb #(
    parameter int PORTS   = 8,
    parameter int DOMAINS = 1,
    parameter int CYCLES  = 64
);

    logic [DOMAINS-1:0] clock;
    logic               scan_en;
    logic               test_mode;
    logic [PORTS-1:0]   scan_in;
    wire  [PORTS-1:0]   scan_out;

    logic [PORTS-1:0] stimulus [0:DOMAINS*CYCLES-1];
    int               response;

    // Device under test, written by the runner
    `include "scan_shift_dut.svh"

    // Shift each domain in turn
    // Only the clock of the domain being shifted toggles, so that a chain
    // that crosses into another domain fails. Inputs change 4 ns before the
    // rising edge and outputs are sampled 1 ns before it, well away from any
    // edge of a gated clock.
    initial begin
        clock     = '0;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        scan_in   = '0;
        $readmemb("stimulus.mem", stimulus);
        response = $fopen("response.txt", "w");
        for (int domain = 0; domain < DOMAINS; domain++) begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                #1;
                scan_in = stimulus[domain*CYCLES+cycle];
                #3;
                $fwrite(response, "%0d %0d %b\n", domain, cycle, scan_out);
                #1;
                clock[domain] = 1'b1;
                #5;
                clock[domain] = 1'b0;
            end
        end
        $fwrite(response, "end\n");
        $fclose(response);
        $finish;
    end

endmodule
