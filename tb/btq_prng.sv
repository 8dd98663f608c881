// Xorshift generator, so that stimulus is the same in every simulator
class btq_prng;
  bit [31:0] state;

  function new(int seed);
    state = 32'(seed) ^ 32'h9E37_79B9;
    if (state == 0) state = 32'h1;
  endfunction

  function bit [31:0] next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int below(int limit);
    return int'(next() % 32'(limit));
  endfunction

  function bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction
endclass
