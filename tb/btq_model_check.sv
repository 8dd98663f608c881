// Replays a transaction trace through the scoreboard and prints every result, for comparison with the Python model
module btq_model_check;
  initial begin
    btq_scoreboard sb;
    string path;
    string op;
    int fd;
    int tables;
    bit [31:0] data;
    bit [31:0] addr;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("no +trace=FILE given");
      $finish;
    end
    if (!$value$plusargs("tables=%d", tables)) tables = 7;
    sb = new(tables);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while ($fscanf(fd, "%s", op) == 1) begin
      case (op)
        "W": begin
          btq_block block;
          bit [7:0] id;
          block = new();
          void'($fscanf(fd, "%h %h %h %h %h", block.pc, block.mask, block.hist, block.group, block.uzero));
          for (int t = 1; t <= tables; t++) void'($fscanf(fd, "%h %h", block.idx[t], block.tag[t]));
          id = sb.write(block);
          $display("W %0d %0d %0d", id, sb.upper_held(), sb.upper_stalled());
        end
        "R": begin
          bit [7:0] id;
          bit live;
          bit [42:0] pc;
          bit [11:0] hist;
          bit responded;
          void'($fscanf(fd, "%h", id));
          responded = sb.redirect(id, live, pc, hist);
          if (responded) $display("R %0d %h %h", live, pc, hist);
          else $display("R none");
        end
        "T": begin
          bit [7:0] id;
          int slot;
          int branch;
          int taken;
          int mispredict;
          int close;
          void'($fscanf(fd, "%h %d %d %d %d %d", id, slot, branch, taken, mispredict, close));
          sb.retire(id, slot, branch, taken, mispredict, close);
          $display("T %0d %0d %0d", sb.head, sb.tail, sb.lfsr);
        end
        "C": begin
          void'($fscanf(fd, "%h %h", addr, data));
          $display("C %0d", sb.csr_write(12'(addr), data));
        end
        "Q": begin
          bit failed;
          void'($fscanf(fd, "%h", addr));
          failed = sb.csr_read(12'(addr), data);
          $display("Q %0d %0d", failed, data);
        end
        "X": begin
          sb.reset();
          $display("X");
        end
        default: $display("unknown operation %s", op);
      endcase
    end
    for (int t = 0; t <= tables; t++) begin
      for (int index = 0; index < (t == 0 ? 256 : 512); index++) begin
        if (sb.row(t, index) != 0) $display("row %0d %0d %h", t, index, sb.row(t, index));
      end
    end
    $display("end");
    $finish;
  end
endmodule
