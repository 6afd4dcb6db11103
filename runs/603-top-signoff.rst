603 Whole sign-off of the routed top after the fixes
====================================================

The top was laid out again from its power grid at commit ``7f7ee0d``, with
the fixes of run 601: M7 straps at 5.4 um, port buffers put back after the
last repair of the global-route stage, the profiles' clock gates split in
two, and the partial grid vias removed in the final stage. The shard's
layout is that of run 600. The whole ``signoff run signoff/mmp_top.toml -j 4
--record`` was made on it in every mode, beside other runs. The tree was
moved to commit ``dd56a1e`` while it ran; the two differ only in the run
records, the notes and the bench's ``+tck_ns`` option, which no run of this
check uses.

.. image:: img/603-top-routed.png
   :width: 360

It took 2 h 2 min, most of it in ``drc`` (7,303 s) and ``mutants``
(6,608 s). The verdict is SIGNOFF OPEN: 27 checks passed, and only
``mutants`` stayed open, under its row in ``signoff/pending``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       44 of 44 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   SIGNOFF OPEN mmp_top (not signed off): 27 passed; open: mutants; not applicable:
     frozen, antenna, rebuilt, levels, faults, record

The routed flow ended at +8.0 ps of setup and +10.5 ps of hold on the
extracted wires, with no router marker.

.. list-table::
   :header-rows: 1

   * - figure
     - run 601
     - this run
   * - setup slack at SS, every mode
     - +2.2 ps
     - +9.9 ps
   * - hold slack at FF, every mode
     - +8.8 ps
     - +5.8 ps
   * - clock-pin slew at TT
     - 83.4 ps, 672 pins over 60
     - 43.6 ps
   * - clock skew, port skew
     - not read
     - 78.0 ps, 19.7 ps
   * - IR drop, fill workload, VDD and VSS
     - 1.90%, 2.26%
     - 1.60%, 1.85%
   * - ports without a buffer
     - 10
     - 0
   * - M6.AUX.3 markers, in the 404 sampled windows
     - 36
     - 0
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - mutants caught, all and control
     - 24 of 30, passed
     - 24 of 30, passed
   * - power at TT, fill workload (the shards' own power not included)
     - 94.6 mW
     - 95.2 mW

Other runs on the same layouts
------------------------------

``signoff run signoff/mmp_top-bist.toml --only power,ir`` (the BIST
workload, with ``tck`` at 20 ns): 90.8 mW at TT, IR 1.58% on VDD and 1.84%
on VSS. ``signoff run signoff/mmp_shard-bist.toml --only power,ir``:
133.8 mW, IR 0.23% and 0.25%. Both passed.

Flat timing (``make -f tools/flat.mk flat-timing``), every mode at SS and
FF, passed:

.. code-block:: text

   mode     corner  offset  setup  tns  hold  tns  ... result
   func     SS      +25.4   8.4    0.0  23.8  0.0  ... PASS
   func     FF      +25.6   98.3   0.0  7.0   0.0  ... PASS
   shift    SS      +25.4   622.8  0.0  23.8  0.0  ... PASS
   capture  SS      +25.4   8.4    0.0  23.8  0.0  ... PASS
   bist     FF      +25.6   98.3   0.0  7.0   0.0  ... PASS

The own checks on the routed layouts (``make -f scripts/final_checks.mk
final-checks``) passed: 16 chains of 5,065 to 5,066 flops with 33 lockup
latches and a longest shard hop of 18.0 um, the shift simulation through
all 16 chains on the final netlists (10,212 cycles), channels of 11.5 um,
an empty keep-out, hold buffers 2.58% of the shard's cell area and 2.49% of
the top's, SLVT 12.9% and 15.9%, and the shards' port registers within
-10.7 to +25.6 ps of the spine registers' mean. Their failing inputs failed
as they must. Equivalence of both levels' synthesized and final netlists to
the RTL (``make equivalence``) and the four-state reset simulation passed.
``make routed`` (macros, grid, routing and slack of both levels) passed in
2036 s beside other runs, 1200 s of it on the shard.

The DRC deck ran on a sample of 404 of the die's 2,016 windows, as in run
601, so the rest of the top was not checked by it; the 38 partial vias were
found by a search of the whole grid (run 601). The mutation survivors are
the six of run 601; a trace of every bench run at the top's ports with each
mutant showed none of them changing what the interface specification
constrains, so no bench check was added for them.
