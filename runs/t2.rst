.. ===========================================================================
.. t2.rst  Top placement after the reset and FIFO changes
.. ===========================================================================

=======================================
Run T2: ilv_top through placement
=======================================

1 Purpose and result
====================

Run T1 missed placed timing by 703.5 ps because one merged reset stage drove
about 3,900 synchronous resets across the die, and the FIFO pop and push
selects reached 256 flops each. The RTL and the flow were changed as follows,
and the top was taken again from synthesis through detailed placement
against the views of run P3:

- ``ilv_reset_stage``: the reset pipeline's second stage is a kit flip-flop,
  copied beside each unit that it clears (8 partitions, 8 FIFOs, 4 strip
  columns, 8 egress channels, the ingress pins and the handshakes), so that
  synthesis can no longer merge the copies.
- ``ilv_ingress``: each FIFO is four words addressed by write and read
  pointers. A push clocks one word through its clock gate, and the partition
  reads the word under the read pointer, so ``in_ready`` drives two pointer
  bits and the fill flags instead of 256 data selects.
- ``ilv_egress``: one reset copy a channel.
- ``fifo_columns.tcl``: the read select in front of each partition's data
  pins moves with its FIFO. Left where the global placer put it, it stood
  300 um from its pins and the path reached -1,325.8 ps.
- ``ilv_top.sdc``: the scan ports keep 50 ps outside in func, where they are
  static, in place of 250 ps; the pins stand on the west edge, 550 um from
  the eastern partitions' chains. The sign-off command wants a budget above
  zero, so 50 ps is kept.
- ``post_resize.tcl`` and ``post_detail_place.tcl``: setup repair at
  placement. The legalizer moved cells and repair buffers off the partitions
  and out of the channels by up to 100 um, which cost up to 50 ps on the
  legal placement, so repair and legalization run twice there.
- ``ENABLE_DPO = 0``: the detailed improver left one FIFO flop without its
  padding and the stage stopped (``[ERROR DPL-0033] detailed placement
  checks failed.``).

Synthesis gave 14,212 cells (15,204 in T1). The bench passed all 16 items
with the new RTL (``signoff run signoff/ilv_top.toml --only lock,design,
bench``), and the four-state check passed.

2 Figures
=========

Placed timing at the slow corner, with ideal clocks and placement
parasitics, is given in table 1.

Table 1. Placed top

===================================  =====================================
Figure                               Value
===================================  =====================================
worst setup slack                    +6.2 ps (-703.5 ps in T1)
total negative slack                 0 (-169 ns in T1)
worst setup slack before repair      -50.1 ps, 2 endpoints, on the legal
                                     placement
worst hold slack, ideal clocks       +2.1 ps
AHB-Lite paths                       +427.0 ps
cells, without taps and partitions   14,974 (4,182 flops)
cell area                            2,434 um2
===================================  =====================================

The worst paths are now a status handshake flop near the west end
(``u_status_sync.event_near[7]``, +6.2 ps), ``u_channel_7/cfg_enable`` from
the configuration flops at the west end to the easternmost partition, and
``scan_out[6]``.
