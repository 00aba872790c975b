// Clock gate cell, local simulation model
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // The enable is caught while CLK is low, so a change during the high phase cannot clip a pulse.
    reg enable_latched = 1'b0;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
