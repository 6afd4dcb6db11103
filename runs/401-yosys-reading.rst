401 Membership merge in the shard as Yosys reads it
===================================================

The sign-off mutation check first runs the top-level testbench on the shard as Yosys reads it
(``read_slang``, then ``write_verilog``) with no mutant on. There ``test=conflicts`` failed, while
all 12 runs passed on the RTL. From cycle 14412 shards 3 and 1 returned party 1 as counted and
unarmed where the reference model expected it fenced, a read of shard 1's fence bitmap word 1
(AXI 0x11104) returned 0 where 0x00aa0000 was expected, and the block did not settle.

Cause
-----

The configuration block merges one 32-bit word into a 256-bit membership row before writing the
row back. The merge was written as a part-select at a variable base::

  row_merged = member_rdata;
  row_merged[32 * map_word +: 32] = request_wdata;

Yosys represents this as a bit-wise mux whose data input is the written word shifted up by
``32 * map_word``. In the written Verilog the shift becomes an indexed part-select with a negative
base::

  assign _14541_ = - { _04403_[2:0], 5'h00 };
  wire [31:0] _43336_ = _04402_;
  assign _14542_ = _43336_[$signed(_14541_) +: 256];

Verilator 5.046 warns about this line (``SELRANGE``, "Extracting 256 bits from only 32 bit number")
and ignores the negative base, so the word stays in bits 31:0 whatever ``map_word`` is. Every
membership write to word 1 to 7 of a row therefore wrote zeros in the Yosys-read shard. The last
part of ``test=conflicts`` uses class slots 48 to 55, which lie in word 1, so the firm purge read an
empty row and fenced nothing. The earlier parts use slots 0 to 23 (word 0) and passed.

A small probe of the same part-select gave these values of ``y`` for ``map_word`` 1 (the word
is 0xdeadbeef)::

  Icarus, the simulator     mw 1 y ...xxxxdeadbeefxxxxxxxx
  Verilator                 mw 1 y ...00000000deadbeef

Icarus and the project's simulator follow the language standard, so the netlist from Yosys is
correct and the difference lies in how Verilator reads it. The RTL was changed anyway, because the
sign-off check simulates that netlist in Verilator.

The module was found by building the bench with one shard module at a time replaced by its own
Yosys-read copy (same ``read_slang`` options, then ``proc``, ``pmuxtree`` and ``bwmuxmap``). Only
the copy of ``shard_config`` failed, with the same 1092 errors as the sign-off run. The copies of
``shard_fence_engine`` and of the lane modules (``shard_party_lane``, ``shard_party_result``,
``shard_lane_switch``, ``shard_verdict``) passed.

Fix
---

The merge in ``rtl/shard/shard_config.sv`` is now one constant part-select per word::

  for (genvar w = 0; w < 8; w++) begin : g_merge
    assign row_merged[32*w +: 32] = (map_word == 3'(w)) ? request_wdata : member_rdata[32*w +: 32];
  end

The function, ports and timing are unchanged. Yosys now writes eight 32-bit muxes, and no
``$signed`` part-select with a negative base is left in the shard. The reads of the enable, fence,
class and group bitmaps also use ``32 * map_word`` as a base, but Yosys writes them with a base that
is never negative, which Verilator reads correctly.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``test=conflicts``, ``shard_config`` as Yosys reads it
     - failed, 1092 errors, 25590 cycles
     - passed, 17597 cycles
   * - ``test=conflicts``, RTL, sign-off options
     - passed, 17597 cycles
     - passed
   * - ``make -f tools/sim.mk bench-verilator``, 12 runs
     - 12 passed
     - 12 passed
   * - ``verilator --lint-only -Wall``, RTL of ``mmp_shard`` and ``mmp_top``
     - no warning
     - no warning
   * - sign-off ``--only lock,design,bench,mutants``
     - failed with no mutant on
     - lock, design and bench passed, and all 12 runs passed on the Yosys-read shard with no
       mutant on (``test=conflicts`` in 17597 cycles, as on the RTL)

Not checked
-----------

The mutation step itself was still running (about 3.5 mutants a minute with ``-j 2``) when this
record was written, so no mutant score is given here.

The synthesized and placed netlists were not rebuilt, so equivalence and timing still refer to the
previous RTL. The eight word muxes replace one shifted mux, and their effect on area and on the
configuration path was not measured. Other modules were not searched for the same Verilator
behaviour beyond the ``SELRANGE`` warnings of the sign-off build, which named only this line.
