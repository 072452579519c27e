// Simulation model of the kit's INVx1 cell, after its Liberty function.
module INVx1_ASAP7_75t_R (
    input  wire A,
    output wire Y
);

  assign Y = ~A;

endmodule
