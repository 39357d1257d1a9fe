// simulation stand-in for the kit's ICGx1_ASAP7_75t_R, whose model uses a UDP latch
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable;

    always_latch begin
        if (!CLK)
            enable = ENA | SE;
    end

    assign GCLK = CLK & enable;

endmodule
