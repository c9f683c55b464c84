// Clock gate for one register group

module ba_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The library cell is instantiated so that synthesis, simulation and scan
    // all see the same latch-based gate. test_enable opens it during shift.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
