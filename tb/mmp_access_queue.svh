package mmp_bench_pkg;

  typedef struct {
    bit write;
    bit [19:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int mode;
  } axi_op_t;

  // kept in a class so that the many call sites in the tests stay one call each
  class access_queue;
    axi_op_t ops[$];
    longint queued;
    longint done;

    function new();
      queued = 0;
      done = 0;
    endfunction

    function void write(bit [19:0] addr, bit [31:0] data, bit [3:0] strb, int mode);
      axi_op_t op;
      op.write = 1;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      op.mode = mode;
      ops.push_back(op);
      queued++;
    endfunction

    function void read(bit [19:0] addr);
      axi_op_t op;
      op.write = 0;
      op.addr = addr;
      op.data = 0;
      op.strb = 4'hF;
      op.mode = 0;
      ops.push_back(op);
      queued++;
    endfunction

    function bit idle();
      return done == queued;
    endfunction
  endclass

endpackage
