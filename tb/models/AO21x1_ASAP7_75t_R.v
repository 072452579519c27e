// Simulation model of the kit's AO21x1 cell, after its Liberty function.
module AO21x1_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B,
    output wire Y
);

  assign Y = (A1 & A2) | B;

endmodule
