module qsch_dispatch (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [45:0] write_entry,
  output logic        dispatch_valid,
  input  logic        dispatch_ready,
  output logic [47:0] dispatch_data,
  output logic        popped
);

  logic [15:0][45:0] entries;
  logic [15:0]       entry_clock;
  logic [4:0]        write_pointer;
  logic [4:0]        read_pointer;
  logic              empty;
  logic              load;
  logic [45:0]       head;

  // entries are loaded once per pass, so each one has its own clock gate
  for (genvar i = 0; i < 16; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [45:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= write_entry;
    end

    assign entries[i] = stored;
  end

  assign empty = write_pointer == read_pointer;
  assign head = entries[read_pointer[3:0]];
  assign load = !dispatch_valid || dispatch_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      dispatch_valid <= 1'b0;
      popped <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (load && !empty) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (load) begin
        dispatch_valid <= !empty;
      end
      popped <= load && !empty;
    end
  end

  // record layout: type, then bits 43 to 32, then bits 31 to 0
  always_ff @(posedge clk) begin
    if (load && !empty) begin
      dispatch_data <= {head[45:44], 2'b00, head[43:0]};
    end
  end

endmodule
