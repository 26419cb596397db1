module input_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         run,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,
  output logic         head_valid,
  output logic         head_live,
  output logic [255:0] head_data
);

  logic [2:0] slot;
  logic       accept;

  slot_counter u_slot (
    .clk(clk),
    .reset(reset),
    .slot(slot)
  );

  // ready in the cycles in which the counter is 4
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= slot == 3'd3;
    end
  end

  assign accept = hdr_valid && hdr_ready;

  // header register at the pins, loaded only at an accept. The tree's key register takes
  // it one edge later, so it must still hold the accepted header then; hdr_data is free
  // to change after the accept.
  logic head_clk;

  clock_gate u_head_cg (
    .clk(clk),
    .enable(accept),
    .test_enable(test_mode || reset),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head_data <= '0;
    end else begin
      head_data <= hdr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_live <= 1'b0;
    end else begin
      head_valid <= accept;
      head_live <= accept && run;
    end
  end

endmodule
