// Simulation model of the kit's AND2x2 cell, after its Liberty function.
module AND2x2_ASAP7_75t_R (
    input  wire A,
    input  wire B,
    output wire Y
);

  assign Y = A & B;

endmodule
