// One queue entry as written on md_, with the outcome its records collect
class btq_block;
  bit [42:0] pc;
  bit [15:0] mask;
  bit [11:0] hist;
  bit [39:0] group;
  bit [8:0]  idx [8];
  bit [10:0] tag [8];
  bit [27:0] uzero;
  bit [15:0] branch;
  bit [15:0] taken;
  bit [15:0] mispredict;
  int        upper_pointer;

  function new();
    pc = '0;
    mask = '0;
    hist = '0;
    group = '0;
    foreach (idx[t]) idx[t] = '0;
    foreach (tag[t]) tag[t] = '0;
    uzero = '0;
    branch = '0;
    taken = '0;
    mispredict = '0;
    upper_pointer = -1;
  endfunction

  function bit [31:0] upper();
    return pc[42:11];
  endfunction

  function bit uzero_bit(int t, int g);
    return uzero[4 * (t - 1) + g];
  endfunction

  function void set_group(int g, int prov, int alt, int ctr, int altdir);
    bit [9:0] field;
    field = {prov[2:0], alt[2:0], ctr[2:0], altdir[0]};
    group[10 * g +: 10] = field;
  endfunction

  function int prov(int g);
    return int'(group[10 * g + 7 +: 3]);
  endfunction

  function btq_block copy();
    btq_block other = new();
    other.pc = pc;
    other.mask = mask;
    other.hist = hist;
    other.group = group;
    other.idx = idx;
    other.tag = tag;
    other.uzero = uzero;
    return other;
  endfunction
endclass
