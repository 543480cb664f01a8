module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk
);

    wire select_n;

    // The kit has no mux cell. The select is a static mode pin, so an
    // AND-OR cell with an inverted select needs no glitch-free switching.
    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk)
    );

endmodule
