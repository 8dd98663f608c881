// One scripted cycle of port activity for the directed runs
class btq_step;
  int        idle;
  bit        wait_ready;
  bit        early;
  btq_block  write;
  bit        redirect;
  bit [7:0]  redirect_id;
  btq_record records [$];
  bit        done;
  bit [7:0]  write_id;
  longint    cycle;

  function new();
    idle = 0;
    wait_ready = 1;
    early = 0;
    write = null;
    redirect = 0;
    redirect_id = '0;
    done = 0;
    write_id = '0;
    cycle = 0;
  endfunction
endclass
