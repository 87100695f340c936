.. ===========================================================================
.. s13.rst  Trial of the north-strip spine and of trunks routed first
.. ===========================================================================

=====================================================================
Trial s13: a balanced north-strip spine, and the tree routed first
=====================================================================

1 Purpose and result
====================

Runs R3 to R8 leave the top's clock tree above the leaf level off M6 and M7
for 3,084.2 um on 189 nets. Their records trace this to the structure: the
stock builder's north tree ends its leaves at different depths, so 251
groups got a delay buffer of their own, 218 of the 266 delay buffers stood
in the north strip's top rows, and their nets filled M6 there (design
review, row I26). Trial s13 replaces that tree and routes the tree before
the signals. Both changes are settings of commit c7fe801 and later, off by
default:

- ``ILV_NORTH_TREE=spine`` (``north_spine.tcl``): the strip is cut into
  eight sections of 71.8 um, and a binary tree along the strip's middle row
  (y 206.55 um) feeds a tap at each section's middle from the root beside
  the trunk's end. A clock gate hangs on its section's tap through its own
  driver; free registers get a driver, a group buffer, a branch buffer for
  at most three leaves and leaf buffers of at most 12 registers, so that
  every group lies four cells below its tap. ``clock_balance.tcl`` then
  raises a gate that is still 18 ps or more late onto its tap's input net
  and delays early free leaves together, ahead of their group or branch
  buffer, before any leaf is delayed alone.
- ``ILV_TRUNK_ROUTE=1`` (``flow/common/trunk_route.tcl``, called at the
  end of ``grt_hold.tcl``): the nets above the leaf level are
  detailed-routed alone, with M2 to M5 obstructed everywhere but in a
  window of 0.9 um round each of their pins, and the detailed route keeps
  their wires and routes the signals round them.

Every stage ran on the placement of a clean build of commit eb8d4fd, whose
global placement equals run R8's byte for byte (sha1 ``c235353f`` and
``96a2579c``), with the partition views of that build, at 8 threads. The
tree stage of ``s13d`` is the one that the later stages read. ``s13e`` adds
``ILV_CLOCK_GUIDES=1`` and runs to the end of the ECO stage; ``s13f`` adds
``ILV_TRUNK_ROUTE=1`` on the same tree.

2 Tree stage
============

The tree stage's log gives, for the spine:

::

    north_spine: 8 taps 71.8 um apart at y 206.55 um, 33 gates, 15 free groups, 51 branches, 108 leaves
    clock_balance: spine, 14 gates raised, 6 shared delay buffers
    clock_balance: round 3, reference 629.5 ps, groups 622.4 to 651.2 ps, 0 of 197 early
    clock_balance: 79 delay buffers, view insertion 146.46533 to 213.90601 ps

Table 1 compares it with the builder's tree of the same placement.

Table 1. Tree stage at SS, builder against spine

==========================================  ===============  ===============
Figure                                      Builder (R8)     Spine (s13)
==========================================  ===============  ===============
reference, latest free leaf                 660.4 ps         629.5 ps
groups after the balance                    653.2 to 689.7   622.4 to 651.2
delay buffers, each for one group           251              79
shared delay buffers, group and branch      -                6
delay buffers in the design, all kinds      266              96
of them in the north strip's top rows       218              0
(y 217 um and above)
==========================================  ===============  ===============

Two faults were found on the way and fixed before ``s13d``.
``leaf_sinks.tcl`` counted a clock gate as a register and hung gates that
stood more than 30 um from their tap on a free leaf (``s13a``); on the spine
it now leaves gates alone. With a driver, a group buffer and a leaf below a
tap, the free leaves came about 35 ps ahead of the gated groups, which are
four cells deep (``s13a``, ``s13b``), so the branch level was added.

3 Global route
==============

After the global-route stage (``grt_hold.tcl``) setup was +0.78 ps and hold
+3.91 ps (R8's placement with the builder's tree: +6.75 ps and -4.31 ps
with 6 hold endpoints left). The project's count of guides of nets above the
leaf level that lie off M6 and M7 outside their pins' gcells (a scratch
script, not in the repository) read 34 nets and 1,454.1 um with the
builder's tree and 12 nets and 320.9 um with the spine (``s13b``), seven of
them the root nets of FIFO words' gated branches, which span 60 to 90 um of
the strip. With ``ILV_CLOCK_GUIDES=1`` ``clock_guides.tcl`` moved 55 guides
of 9 nets (185.2 um) and none was left off M6 and M7.

4 Detailed route
================

The project's routed-database check (``scripts/check_routed.tcl``) gave:

Table 2. Clock tree above the leaf level off M6 and M7 after detailed routing

=======================================================  =============  =====
Database                                                 Off M6/M7      Nets
=======================================================  =============  =====
R8, builder's tree, after the ECO stage                  3,084.2 um     189
s13a, spine, only the tree routed, no obstruction        1,412.6 um     130
s13e, spine with the clock guides, before the ECO        408.5 um       103
s13f, the tree's own pass of trunk_route.tcl alone       752.7 um       107
=======================================================  =============  =====

Routed alone, with no signal net in its way, ``clock_south_half_1_clock``
still alternated between M6 hops of about 4 um and M4 runs of up to 16 um
along the south strip, although its guides lay on M6 and free M6 tracks
pass the straps' via stacks (the track at y 4.176 um keeps 83 nm from the
VDD pads and 101 nm from the VSS pads). The detailed router's own costs
take it there, not crowding, which is why ``ILV_TRUNK_ROUTE`` obstructs the
lower layers for that pass. In ``s13e`` the longest entries were
19.0 um of M5 on ``partition_clock_root_clock`` and 15.5 um of M4 on
``clock_north_tap_2_clock``.

The clock trim of ``s13e`` read a hierarchy skew of 121.2 ps on the routed
wires and 88.5 ps after its first pass, above its target of 80 ps: the
north spine's registers (526.4 to 563.0 ps) came out earlier against the
north-row partition pins (411 to 420 ps plus the view's 146.5 to 213.9 ps)
than the tree stage had balanced them, and the trim can only delay. The
north-row partitions' branch had taken one delay buffer at the tree stage,
which moved it from 18.7 ps early to 16.2 ps late.

5 Tree routed first
===================

In ``s13f`` the pass of ``trunk_route.tcl`` routed 327 of 327 nets with
30,888 obstructions below M6 and ended with 0 violations:

::

    trunk_route: 327 trunk nets routed alone, 30888 obstructions below M6
    [INFO DRT-0199]   Number of violations = 0.
    trunk_route: 327 of 327 trunk nets routed, guides of 17898 nets restored

The pass did not keep the tree on M6 and M7. The project's check on the
stage's database, where only the tree is routed, gave:

::

    FAIL clock_layers 167 net/layer entries, 752.728 um off M6-M7 on 107 nets; 0 unrouted; 320 of 772 clk_core nets above the leaf level
        M4     161.799 um  partition_clock_root_clock
        M4      93.960 um  clock_run_2_clock
        M4      70.704 um  clock_south_half_0_clock

``partition_clock_root_clock`` runs on M4 along y 194.5 um from x 311 to
346 um and beyond, inside an M4 obstruction of the pass (x 290.9 to
351.8 um, y 194.34 to 194.88 um, found again by the same procedure on the
same database), yet the router reported no violation. So the detailed
router of this installation did not treat these database obstructions as
blockages for the nets it routed. A likely cause, not tested in this
trial: ``grt_hold.tcl`` calls ``pin_access`` before its global route, which
makes the router read the design in that session, before the obstructions
exist, and a router that reads the design's obstructions once a session
then routes the pass without them. The same pass run earlier in a session
of its own on ``s13e``'s global-route database fits this: it had 825
violations after its first iteration and 1 after its twelfth, where the
pass inside ``grt_hold.tcl`` ended with 0, but that session stopped before
writing its database (the FIXED rewrite below), so its wires were not
checked. The pass in an OpenROAD session of its own is the next step. The signals'
detailed route that followed ended with 0 violations and kept the tree's
wires as the pass had laid them (the same longest entries), with
764.055 um off M6 and M7 on 107 nets in all. Its clock trim read 143.1 ps
of hierarchy skew on the routed wires (``s13e``: 121.2 ps); the ECO stage
of ``s13f`` is not reported.

A first attempt wrote the trunks' wires again as FIXED, so that the
detailed router could not rip them up, but the wire decoder's patch
records cannot be read from Tcl (``getRect`` takes reference arguments),
so the wires stay ROUTED and the detailed route keeps them as initial
routing.

6 What failed or went unchecked
===============================

- These are trials on R8's placement with the partition views of a clean
  build, not a clean-checkout run; no sign-off run was made on them.
- ``s13e``'s trim left 88.5 ps of hierarchy skew by its model, above the
  stage's target of 80 ps; flat timing was not run.
- The guide count of section 3 comes from a scratch script; the routed
  figures come from the project's check.
- ``ILV_TRUNK_ROUTE=1`` did not do what it is for: the router put 752.7 um
  of the tree below M6 under the pass's own obstructions, probably because
  the router had read the design before they existed (section 5), and ``s13f``'s ECO stage is not reported.
- Flat timing, the port skew and the FF corner were not measured on any
  trial database (design review, rows V59 to V68).
