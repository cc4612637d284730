module qsch_picker (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [3:0]          slot,
  input  logic [3:0][255:0]   work,
  input  logic [255:0]        in_profile,
  input  logic [255:0]        positive_deficit,
  input  logic                pull_issue,
  input  logic                clear_valid,
  input  logic [7:0]          clear_tenant,
  output logic                pick_valid,
  output logic [7:0]          pick_tenant,
  output logic [255:0]        pending
);

  logic [3:0][7:0] last_pick;
  logic [7:0]      last;
  logic [255:0]    slot_work;
  logic [255:0]    candidates;
  logic [255:0]    eligible;
  logic [255:0]    above_last;
  logic [15:0]     high_greater;
  logic [15:0]     high_equal;
  logic [15:0]     low_greater;
  logic [3:0]      found;
  logic [3:0][7:0] index;
  logic [255:0]    any_work;
  logic [255:0]    round_tenants;
  logic            slot_round;

  // slot's work vector and pointer
  always_comb begin
    slot_work = '0;
    last = '0;
    for (int s = 0; s < 4; s++) begin
      slot_work = slot_work | (work[s] & {256{slot[s]}});
      last = last | (last_pick[s] & {8{slot[s]}});
    end
  end

  // tenants after the last pick
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_greater[i] = 4'(i) > last[7:4];
      high_equal[i] = 4'(i) == last[7:4];
      low_greater[i] = 4'(i) > last[3:0];
    end
    for (int t = 0; t < 256; t++) begin
      above_last[t] = high_greater[t / 16] | (high_equal[t / 16] & low_greater[t % 16]);
    end
  end

  // masks
  always_comb begin
    candidates = slot_work & in_profile;
    eligible = candidates & (positive_deficit | pending);
  end

  qsch_first_set u_eligible_above (
    .vector (eligible & above_last),
    .found  (found[0]),
    .index  (index[0])
  );

  qsch_first_set u_eligible_all (
    .vector (eligible),
    .found  (found[1]),
    .index  (index[1])
  );

  qsch_first_set u_candidate_above (
    .vector (candidates & above_last),
    .found  (found[2]),
    .index  (index[2])
  );

  qsch_first_set u_candidate_all (
    .vector (candidates),
    .found  (found[3]),
    .index  (index[3])
  );

  // A round started in the offered slot gives a quantum to every tenant with
  // work in any slice that is spent at that moment. Rounds checked slice by
  // slice let tenants shared with other slices be refilled by those slices'
  // rounds, and a tenant of one slice alone could then wait for good.
  assign slot_round = pull_issue && !found[1];

  always_comb begin
    any_work = '0;
    for (int s = 0; s < 4; s++) begin
      any_work = any_work | work[s];
    end
    round_tenants = any_work & in_profile & ~(positive_deficit | pending) & {256{slot_round}};
  end

  // a slot with candidates but none eligible picks from the new round
  always_comb begin
    pick_valid = found[3];
    if (found[0]) begin
      pick_tenant = index[0];
    end else if (found[1]) begin
      pick_tenant = index[1];
    end else if (found[2]) begin
      pick_tenant = index[2];
    end else begin
      pick_tenant = index[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_pick <= '1;
    end else if (pull_issue) begin
      for (int s = 0; s < 4; s++) begin
        if (slot[s]) begin
          last_pick[s] <= pick_tenant;
        end
      end
    end
  end

  // pending quanta, set by a new round and cleared when the charge that adds
  // one sets the deficit flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      for (int t = 0; t < 256; t++) begin
        if (round_tenants[t]) begin
          pending[t] <= 1'b1;
        end else if (clear_valid && clear_tenant == 8'(t)) begin
          pending[t] <= 1'b0;
        end
      end
    end
  end

endmodule
