module slice_queue_picker #(
  parameter int NUM_GROUPS = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_GROUPS-1:0][9:0]          group_head,
  input  logic [10:0]                         count_selected,
  input  logic                                select_valid,
  input  logic                                select_hit,
  input  logic [NUM_GROUPS-1:0]               select_onehot,
  input  logic [$clog2(NUM_GROUPS)-1:0]       select_index,
  input  logic                                s1_pop,
  input  logic                                s1_emptied,
  input  logic [$clog2(NUM_GROUPS)-1:0]       s1_group,
  input  logic [9:0]                          s1_link,
  output logic [NUM_GROUPS-1:0]               group_pop,
  output logic [NUM_GROUPS-1:0]               group_head_write,
  output logic [9:0]                          head_value,
  output logic                                pop_valid,
  output logic                                pop_hit,
  output logic [9:0]                          pop_queue,
  output logic [$clog2(NUM_GROUPS)-1:0]       pop_group,
  output logic                                pop_emptied
);

  localparam int GW = $clog2(NUM_GROUPS);

  // queue pick: pop the head of the chosen group
  logic [9:0] pop_head;

  always_comb begin
    pop_head = 10'd0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      pop_head = pop_head | (select_onehot[g] ? group_head[g] : 10'd0);
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_pop[g] = select_hit && select_onehot[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_hit <= 1'b0;
    end else begin
      pop_valid <= select_valid;
      pop_hit <= select_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      pop_queue <= pop_head;
      pop_group <= select_index;
      pop_emptied <= (count_selected == 11'd1);
    end
  end

  // link of the popped queue becomes the group's head
  assign head_value = s1_link;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_head_write[g] = s1_pop && !s1_emptied && (s1_group == GW'(g));
    end
  end

endmodule
