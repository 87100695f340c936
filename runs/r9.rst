.. ===========================================================================
.. r9.rst  Build on a new machine, and the guard-slot crossing entry
.. ===========================================================================

=====================================================================
Run R9: both levels built again, and the top's crossing check
=====================================================================

1 Purpose and result
====================

The top's sign-off configuration ended its crossings with a ``static`` entry
from ``u_channel_*.out_slot`` to ``u_egress.g_channel[*].stage``: every slot
bit of every partition into all three retiming stages of every channel. Its
reason, that slots 16 to 19 are guard slots tied low inside the partition,
holds only for those four bits. A static entry is taken on its reason alone,
so the entry would also have waived a live slot, ``out_mark`` or
``out_row0`` that a later view or ECO left without a clock arc. Commit
93a1f43 narrows it to ``out_slot[16]`` to ``out_slot[19]`` of each
partition, into ``stage[16]`` to ``stage[19]`` of each channel, which are
the first-stage flops of those bits.

Run R9 built both levels by ``make all`` in a checkout of commit 46364e1,
whose RTL and flow files equal those of 403d127 and 93a1f43, with ``build/``
empty on a machine that held no earlier result, at the default thread counts
(8 for the partition, 10 for the top). The crossing
check then ran with the narrowed entry, on the top's global-route database
while the detailed route ran, and on the final database.

With the narrowed entry the check passes on both databases, 9 of 9 items,
with the same 32 crossings: 8 partitions by 4 guard bits, each into the
first-stage flop of the same bit of its own channel. No live bit is reported.
Taking one guard bit out of the entry, or removing a live bit's clock arc from
the partition's views, makes it fail, as table 1 shows.

2 Repeatability
===============

The partition's global-placement and tree-stage databases equal run R8's
byte for byte (sha1 ``c235353f`` and ``8c690c25``), and so do the top's
(``96a2579c`` and ``e90dcef0``). The partition's sign-off, run beside the
top's flow with 4 threads and the locked limits beside the checkout, ended
``SIGNOFF PASS ilv_channel: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` with the record compared: setup +0.044018 ns,
hold +0.002782 ns, 74.331 mW and 22.002 Gslot/s, as in R5.

3 Crossing check
================

Each run in table 1 is ``signoff run --only crossings`` with its own
``--out``. The global-route rows read ``5_1_grt.odb`` in place of the final
database.

Table 1. Crossing check

=====================================================  ==================  ======================================
Configuration and input                                Verdict             Crossings seen
=====================================================  ==================  ======================================
narrowed entry, global-route database                  PASS, 9 of 9        32 guard-bit crossings, each into
                                                                           ``stage[16]`` to ``stage[19]`` of its
                                                                           own channel, no live bit
narrowed entry, final database (``6_final.odb``)       PASS, 9 of 9        the same 32 crossings
bit 19 left out of ``from``, global-route database     FAIL, 7 of 9        8 unlisted, ``out_slot[19]`` into
                                                                           ``stage[19]``, and the ``stage[19]``
                                                                           pattern matches nothing
old entry, views with no clock arc on ``out_slot[0]``  PASS, 9 of 9        the 8 crossings from ``out_slot[0]``
                                                                           are waived
narrowed entry, the same views                         FAIL, 8 of 9        8 unlisted, ``out_slot[0]`` into
                                                                           ``stage[0]``
=====================================================  ==================  ======================================

The last two rows used a copy of the partition's three timing views outside
the repository, with the ``timing()`` group of ``out_slot[0]`` removed, and
show the hazard that the narrowing removes. The closing lines of the
narrowed entry's failure on that copy:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 40 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: u_channel_0.out_slot[0] (asynchronous) to u_egress.g_channel[0].stage[0] (clk_core), ...

4 What failed or went unchecked
===============================

- The top's full sign-off run, the project's own checks and the hand-off
  were not run on R9's databases. Only the partition's sign-off and the
  crossing check ran.
- R9's final top database was not compared file by file with R8's. Its
  global-placement and tree-stage databases are equal to R8's (section 2).
- The top's clock layers and the crossing nets off M7 stay open, as in R8.
