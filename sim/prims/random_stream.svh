// ============================================================================
// random_stream.svh  Per-instance random stream of the primitive models
// ============================================================================

// Random stream of this instance alone, seeded from its name and
// +prims_seed, so that draws of other models in the same time step, whose
// order differs between builds, cannot change it
longint unsigned random_state = 64'd1;

initial begin : seed_stream
  longint unsigned seed;
  string           name;
  seed = 0;
  name = $sformatf("%m");
  void'($value$plusargs("prims_seed=%d", seed));
  random_state = 64'hCBF29CE484222325;
  for (int k = 0; k < name.len(); k++)
    random_state = (random_state ^ 64'(name[k])) * 64'h0000_0100_0000_01B3;
  random_state = random_state ^ (seed * 64'h9E37_79B9_7F4A_7C15);
  if (random_state == 0) random_state = 64'd1;
end

function automatic logic [31:0] draw();
  random_state = random_state ^ (random_state << 13);
  random_state = random_state ^ (random_state >> 7);
  random_state = random_state ^ (random_state << 17);
  return random_state[63:32];
endfunction
