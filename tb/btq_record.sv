// One retire record as driven on ret_
class btq_record;
  bit [7:0] id;
  int       slot;
  bit       branch;
  bit       taken;
  bit       mispredict;
  bit       close;
  longint   earliest;

  function new(bit [7:0] id = 0, int slot = 0, bit branch = 0, bit taken = 0, bit mispredict = 0,
               bit close = 0, longint earliest = 0);
    this.id = id;
    this.slot = slot;
    this.branch = branch;
    this.taken = taken;
    this.mispredict = mispredict;
    this.close = close;
    this.earliest = earliest;
  endfunction
endclass
