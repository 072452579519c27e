// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module reloc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

  // These two flops are the only asynchronous ones in the design. Synthesis maps
  // them to the kit's set/reset flop, so no cell is named here.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST MODE BYPASS
  // Test mode hands the reset pin straight to the domain. The select is built from kit cells so
  // that holding test_mode low makes the pin's AND gate constant: a synthesized mux carried the pin
  // through a redundant consensus term, and the raw reset then reached every register of the domain.
  logic test_mode_n;
  logic pin_reset_n;

  INVx1_ASAP7_75t_R u_select_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AND2x2_ASAP7_75t_R u_pin_path (
    .A(test_mode),
    .B(rst_n_in),
    .Y(pin_reset_n)
  );

  AO21x1_ASAP7_75t_R u_select (
    .A1(test_mode_n),
    .A2(stage2),
    .B(pin_reset_n),
    .Y(rst_n_out)
  );

endmodule
