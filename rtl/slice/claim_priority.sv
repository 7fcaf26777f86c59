module claim_priority (
  input  logic arrival_free,
  input  logic sweep_free,
  input  logic same_key,
  output logic arrival_claims,
  output logic arrival_discards,
  output logic sweep_claims
);

  logic collision;

  // the sweep wins a same-cycle claim of one context under the base policy,
  // and the revised policy changes these gates alone
  assign collision = arrival_free & sweep_free & same_key;
  assign arrival_claims = arrival_free & ~collision;
  assign arrival_discards = collision;
  assign sweep_claims = sweep_free;

endmodule
