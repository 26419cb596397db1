module maint_relay #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic             in_write,
  input  logic [7:0]       in_target,
  input  logic [7:0]       in_index,
  input  logic [63:0]      in_write_data,
  output logic             in_done,
  output logic [63:0]      in_read_data,
  output logic             out_valid,
  output logic             out_write,
  output logic [7:0]       out_target,
  output logic [7:0]       out_index,
  output logic [63:0]      out_write_data,
  input  logic             out_done,
  input  logic [63:0]      out_read_data,
  output logic             unit_valid,
  input  logic [UNITS-1:0] unit_done,
  input  logic [63:0]      unit_read_data [UNITS]
);

  logic        local_done;
  logic [63:0] local_read_data;
  logic        served;

  always_comb begin
    local_done = |unit_done;
    local_read_data = 64'd0;
    for (int unit = 0; unit < UNITS; unit++) begin
      local_read_data = local_read_data | unit_read_data[unit];
    end
  end

  // request towards the units
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      unit_valid <= 1'b0;
      served <= 1'b0;
    end else begin
      out_valid <= in_valid;
      unit_valid <= in_valid && !served && !local_done;
      served <= in_valid && (served || local_done);
    end
  end

  // Enable flops, not a clock-gated bank: they load from registers that update at the
  // same edge, and a gated clock would take the next value in zero-delay simulation.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_write <= 1'b0;
      out_target <= 8'd0;
      out_index <= 8'd0;
      out_write_data <= 64'd0;
    end else if (in_valid) begin
      out_write <= in_write;
      out_target <= in_target;
      out_index <= in_index;
      out_write_data <= in_write_data;
    end
  end

  // answer towards the port, one access at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      in_done <= 1'b0;
    end else begin
      in_done <= local_done || out_done;
    end
  end

  always_ff @(posedge clk) begin
    if (local_done || out_done) begin
      in_read_data <= out_done ? out_read_data : local_read_data;
    end
  end

endmodule
