// One set of sixty port boundaries, each boundary register behind its own clock gate.
module acl_frontend_boundary_set (
  input  logic             clk,
  input  logic             rst_sync,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [5:0]       write_index,
  input  logic [15:0]      write_data,
  input  logic [5:0]       read_index,
  output logic [15:0]      read_data,
  output logic [59:0][15:0] boundary
);

  localparam int COUNT = 60;

  logic [15:0] load_data;

  // Every gate opens during reset, so the shared data bus carries the reset value.
  assign load_data = write_data & {16{!rst_sync}};

  // BOUNDARY REGISTERS
  for (genvar i = 0; i < COUNT; i++) begin : g_boundary
    logic        load;
    logic        boundary_clk;
    logic [15:0] value;

    assign load = rst_sync || (write_enable && write_index == 6'(i));

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (boundary_clk)
    );

    always_ff @(posedge boundary_clk) begin
      value <= load_data;
    end

    assign boundary[i] = value;
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (read_index == 6'(i))
        read_data = read_data | boundary[i];
    end
  end

endmodule
