612 Plain mode constraints for the hand-off
===========================================

The hand-off's mode files sourced the sign-off command's SDC procedures by an
absolute path and set every port budget through ``at_mean_arrival``, so a chip
team could not read them. ``make handoff`` now writes one plain file for each
level, mode and corner and times it against the project's own constraints
(see ``doc/constraints.rst``, Delivered files). This run made them on the
routed layouts of release 1.0 in the working tree (the layouts of run 610),
with the targets ``handoff-sdc``, ``handoff-sdc-check`` and
``handoff-sdc-selftest`` at six sessions side by side.

First files, one for both corners
---------------------------------

The first version wrote one file a mode, with the register nearest the mean
arrival at SS and FF together as the reference pin. It missed the 0.5 ps
tolerance in 11 of 16 sessions, by up to 0.9 ps on the shard and 8 ps on the
top. The top's ``clk`` has no register near the mean at both corners: the pin
nearest at SS lies 2.9 ps off at FF, the pin nearest at FF 11.8 ps off at SS.
The files were then written per corner, each with the pin that the project's
constraints choose at that corner.

Per-corner files
----------------

With the same pins, hold agreed exactly everywhere, but setup at FF (and the
shard's shift at SS) still differed by 0.56 to 0.96 ps:

.. code-block:: text

   mmp_shard  func     FF      112.867  113.596  -0.729  16.053  16.053   +0.000  FAIL
   mmp_shard  shift    SS      900.908  901.866  -0.958  46.148  46.148   +0.000  FAIL
   mmp_top    func     FF      134.520  135.075  -0.555  7.274   7.274    +0.000  FAIL

The project's files time the design inside ``at_mean_arrival`` while they are
read, and OpenSTA times a load that is set after that wrongly until the
parasitics are read again. The project's session had the stale figure. Both
sessions now read the SPEF again after the constraints, and all 16 agree:

.. code-block:: text

   level      mode     corner  setup    project  diff    hold    project  diff    verdict
   mmp_shard  func     SS      15.637   15.637   +0.000  45.762  45.762   +0.000  pass
   mmp_shard  func     FF      112.867  112.867  +0.000  16.053  16.053   +0.000  pass
   mmp_shard  shift    SS      900.908  900.908  +0.000  46.148  46.148   +0.000  pass
   mmp_shard  shift    FF      935.278  935.278  +0.000  16.053  16.053   +0.000  pass
   mmp_top    func     SS      2.657    2.657    +0.000  22.059  22.059   +0.000  pass
   mmp_top    func     FF      134.520  134.520  +0.000  7.274   7.274    +0.000  pass
   mmp_top    shift    SS      622.465  622.465  +0.000  21.860  21.860   +0.000  pass
   mmp_top    shift    FF      773.517  773.517  +0.000  10.811  10.811   +0.000  pass
   PASS delivered constraints: 16 level, mode and corner sessions within 0.5 ps

Capture and bist gave the func figures at both levels. Writing took 5 min 19 s
and the check 11 min 33 s, beside two DRC draws. The selftest failed as it
must on a shard file without ``purge_ready``'s budget (``FAIL input
purge_ready has no input delay``), on a derate naming ``fakeram7_64x255``,
and in the table on a 0.6 ps difference and a missing session.

Not checked
-----------

No TT file is written. The pins are chosen in OpenSTA, which counts the
SRAMs' clock pins among the registers, while the sign-off reads the DEF in
OpenROAD and leaves macros out, so its own reference can be another register
near the mean. The shard's shift mode leaves 6,912 endpoints unconstrained under both
files alike (the first that the session names is a scan flop's ``SI``), so the
project's constraints do the same in ``sta``; the sign-off's ``constrained`` check passed on the same mode in run
610.
