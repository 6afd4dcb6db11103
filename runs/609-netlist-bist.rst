609 BIST on the final netlists of both levels
=============================================

``make handoff`` ran the bench's ``bist`` run and both seeded-fault runs in
the four-state simulator on the final netlists that were signed off: the
routed top of run 605 (``build/mmp_top/final.v``) with the routed shard of run
600 (``build/mmp_shard/views/mmp_shard.v``) in its four places, the kit's cell
models and the project's SRAM models, flops starting from random values and
no timing. Every result was read through the TAP: the bench shifts the
758-bit BIST register out after ``done`` and prints one line a macro, from
which ``scripts/bist_table.py`` wrote the tables and ``scripts/bist_map.py``
held every line to the macro order traced in the RTL.

.. code-block:: text

   bist table: 2 BIST, 0 and 0 of 84 macros failing, 0 seeded, BENCH PASS
   test=bist: 21 s
   bist table: 1 BIST, 18 of 84 macros failing, 18 seeded, BENCH PASS
   test=bist_fault,bist_fault=u_shard1.: 11 s
   bist table: 1 BIST, 4 of 84 macros failing, 4 seeded, BENCH PASS
   test=bist_fault,bist_fault=u_lookup.g_copy[1],bist_fault_index=61: 10 s
   bist map: 84 macros of 5 kinds, register bits 2 to 757

In ``bist`` the first BIST runs under the fill workload and the second on
the idle block; every macro passes both and the fail flag stays 0. The seeded
runs stick one bit of word 5 in the macros whose path holds the plusarg's
text: all 18 macros of ``u_shard1``, and the lane 1 class-table copy of every
shard. Each seeded macro reports fail with first failing address 5, each
other macro passes, and the fail flag is 1. The table below merges the three
tables that ``make handoff`` wrote (``build/handoff/bist``); "fail at 5" is a
macro's fail bit with its first failing address.

.. code-block:: text

   macro  instance                                                  kit macro           bist, 1 and 2  fault u_shard1.  fault g_copy[1]
       0  g_bank[0].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       1  g_bank[1].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       2  g_bank[2].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       3  g_bank[3].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       4  g_bank[4].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       5  g_bank[5].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       6  g_bank[6].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       7  g_bank[7].u_bank.u_sram.u_macro                           fakeregfile_64x64   pass / pass    pass             pass
       8  u_membership.g_macro[0].u_sram.u_macro                    fakeram_256x128     pass / pass    pass             pass
       9  u_membership.g_macro[1].u_sram.u_macro                    fakeram_256x128     pass / pass    pass             pass
      10  u_membership.g_macro[2].u_sram.u_macro                    fakeram_256x128     pass / pass    pass             pass
      11  u_membership.g_macro[3].u_sram.u_macro                    fakeram_256x128     pass / pass    pass             pass
      12  u_shard0.g_bank[0].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      13  u_shard0.g_bank[0].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      14  u_shard0.g_bank[0].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      15  u_shard0.g_bank[0].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      16  u_shard0.g_bank[1].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      17  u_shard0.g_bank[1].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      18  u_shard0.g_bank[1].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      19  u_shard0.g_bank[1].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      20  u_shard0.g_bank[0].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      21  u_shard0.g_bank[0].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      22  u_shard0.g_bank[1].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      23  u_shard0.g_bank[1].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      24  u_shard0.u_lookup.g_copy[0].u_table.u_macro               fakeram7_256x32     pass / pass    pass             pass
      25  u_shard0.u_lookup.g_copy[1].u_table.u_macro               fakeram7_256x32     pass / pass    pass             fail at 5
      26  u_shard0.u_fence.g_member[0].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      27  u_shard0.u_fence.g_member[1].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      28  u_shard0.u_fence.g_member[2].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      29  u_shard0.u_fence.g_member[3].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      30  u_shard1.g_bank[0].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      31  u_shard1.g_bank[0].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      32  u_shard1.g_bank[0].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      33  u_shard1.g_bank[0].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      34  u_shard1.g_bank[1].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      35  u_shard1.g_bank[1].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      36  u_shard1.g_bank[1].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      37  u_shard1.g_bank[1].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      38  u_shard1.g_bank[0].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      39  u_shard1.g_bank[0].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      40  u_shard1.g_bank[1].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      41  u_shard1.g_bank[1].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    fail at 5        pass
      42  u_shard1.u_lookup.g_copy[0].u_table.u_macro               fakeram7_256x32     pass / pass    fail at 5        pass
      43  u_shard1.u_lookup.g_copy[1].u_table.u_macro               fakeram7_256x32     pass / pass    fail at 5        fail at 5
      44  u_shard1.u_fence.g_member[0].u_member.u_macro             fakeram7_64x256     pass / pass    fail at 5        pass
      45  u_shard1.u_fence.g_member[1].u_member.u_macro             fakeram7_64x256     pass / pass    fail at 5        pass
      46  u_shard1.u_fence.g_member[2].u_member.u_macro             fakeram7_64x256     pass / pass    fail at 5        pass
      47  u_shard1.u_fence.g_member[3].u_member.u_macro             fakeram7_64x256     pass / pass    fail at 5        pass
      48  u_shard2.g_bank[0].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      49  u_shard2.g_bank[0].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      50  u_shard2.g_bank[0].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      51  u_shard2.g_bank[0].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      52  u_shard2.g_bank[1].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      53  u_shard2.g_bank[1].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      54  u_shard2.g_bank[1].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      55  u_shard2.g_bank[1].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      56  u_shard2.g_bank[0].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      57  u_shard2.g_bank[0].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      58  u_shard2.g_bank[1].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      59  u_shard2.g_bank[1].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      60  u_shard2.u_lookup.g_copy[0].u_table.u_macro               fakeram7_256x32     pass / pass    pass             pass
      61  u_shard2.u_lookup.g_copy[1].u_table.u_macro               fakeram7_256x32     pass / pass    pass             fail at 5
      62  u_shard2.u_fence.g_member[0].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      63  u_shard2.u_fence.g_member[1].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      64  u_shard2.u_fence.g_member[2].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      65  u_shard2.u_fence.g_member[3].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      66  u_shard3.g_bank[0].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      67  u_shard3.g_bank[0].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      68  u_shard3.g_bank[0].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      69  u_shard3.g_bank[0].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      70  u_shard3.g_bank[1].u_class.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      71  u_shard3.g_bank[1].u_class.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      72  u_shard3.g_bank[1].u_class.g_word[2].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      73  u_shard3.g_bank[1].u_class.g_word[3].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      74  u_shard3.g_bank[0].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      75  u_shard3.g_bank[0].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      76  u_shard3.g_bank[1].u_group.g_word[0].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      77  u_shard3.g_bank[1].u_group.g_word[1].u_counter.u_macro    fakeregfile_128x64  pass / pass    pass             pass
      78  u_shard3.u_lookup.g_copy[0].u_table.u_macro               fakeram7_256x32     pass / pass    pass             pass
      79  u_shard3.u_lookup.g_copy[1].u_table.u_macro               fakeram7_256x32     pass / pass    pass             fail at 5
      80  u_shard3.u_fence.g_member[0].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      81  u_shard3.u_fence.g_member[1].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      82  u_shard3.u_fence.g_member[2].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass
      83  u_shard3.u_fence.g_member[3].u_member.u_macro             fakeram7_64x256     pass / pass    pass             pass

The testbench's samples of ``tdo`` are two-state, so an unknown result bit
would read as 0; a separate four-state run of ``bist`` with a monitor on
``tdo`` saw none of 3,814 shifted bits unknown, and that monitor is not part
of the project. The sign-off gate simulation of both levels (runs 604 and
606) runs the same bench on the synthesized and final netlists.
