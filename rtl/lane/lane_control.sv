// Bank frame counter and the initialization sweep after reset

module lane_control (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] frame_phase,
  output logic       sweep,
  output logic [6:0] sweep_frame,
  output logic       ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  // The sweep takes 128 frames. Each frame clears two histogram words in
  // every bank, and the state memories are cleared along the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_frame <= 7'd0;
      ready <= 1'b0;
    end else if (sweep && frame_phase == 2'd3) begin
      sweep_frame <= sweep_frame + 7'd1;
      if (sweep_frame == 7'd127) begin
        sweep <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

endmodule
