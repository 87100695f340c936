.. ===========================================================================
.. integration.rst  Integration notes of Leedsichthys-ILV for the chip
.. ===========================================================================

==================================
Leedsichthys-ILV integration notes
==================================

1 Design
========

Leedsichthys-ILV is the hard macro ``ilv_top``, which encodes the eight
wavelength channels of the optical downlink and drives each channel's
serializer along its south edge. It contains eight copies of the hardened
partition ``ilv_channel`` and the top's own ingress, egress, AHB-Lite and
crossing logic, on ASAP7 at 1.1 GHz. Its function and ports are given in
Leedsichthys-ILV interface, and its floorplan and clocking in
Leedsichthys-ILV specification.

The views listed in section 9 are built by ``make handoff`` from the routed
databases of both levels. Release 1.1 comes from run R5, a clean-checkout
run whose databases equal those of run R3 up to the routed top and those of
run R4 from the top's ECO stage on, and whose hand-off views equal R4's, so
the figures of R4 below hold for it unchanged. Both levels are signed off
there. Where a table or sentence names run R1 (release 1.0) or R3, its
figures come from that run's databases: the partition's figures are the same in
every run since P5, while the top of R1 misses hold by 16.6 ps at FF and
the slew limit on 70 pins, and R4's ECO stage delays parts of the top's
tree after routing (Leedsichthys-ILV specification, section 8.2), so the
top's clock insertion differs from R1's. The outline is the one at RTL
freeze, 639.792 x 221.94 um, and the partition's is 130.68 x 86.40 um.

2 Clocks
========

2.1 Clock pins
--------------

The clock pins are listed in table 1, with their positions in the R1
database.

Table 1. Clock pins

=============  ======  =====  ======================  ===============================
Pin            Edge    Layer  Position (um)           Frequency
=============  ======  =====  ======================  ===============================
``clk_core``   south   M5     x = 570.972, y = 0      1.1 GHz (909 ps), 100 MHz in shift
``clk_ahb``    west    M4     x = 0, y = 176.220      400 MHz (2.5 ns), 100 MHz in shift
=============  ======  =====  ======================  ===============================

``clk_core`` enters just west of the PLL keep-out, beside the serializers
that the same PLL clocks. ``clk_ahb`` is asynchronous to ``clk_core``. In
mode ``shift`` both pins carry the tester's 100 MHz clock.

2.2 Insertion delay
-------------------

The insertion delay from each clock pin to the clock pins of the registers
and SRAM macros was measured by ``make handoff`` (``scripts/handoff/boundary_timing.tcl``)
on flat timing of the R4 top with the partition netlist in each copy,
extracted parasitics, an undriven clock pin and no derate. Table 2 gives the
figures.

Table 2. Insertion delay, run R4 (ps)

==========  ==========  ======  ======  =======  =======  =======
Clock       Registers   Count   Corner  Minimum  Mean     Maximum
==========  ==========  ======  ======  =======  =======  =======
clk_core    top         3,807   slow    584.0    608.7    631.1
clk_core    partitions  13,568  slow    592.8    625.8    664.0
clk_ahb     top         341     slow    70.5     187.6    231.3
clk_core    top         3,807   fast    358.6    383.5    406.7
clk_core    partitions  13,568  fast    364.4    392.1    430.2
clk_ahb     top         341     fast    45.3     117.7    147.1
==========  ==========  ======  ======  =======  =======  =======

In R4 the flat timing of the hierarchy (``make flat-timing``, with the
project's derates, at the slow corner) gives a ``clk_core`` skew of 80.1 ps,
within the specification's 100 ps across the hierarchy. The earliest clock
pin is in the status block's counters (590.7 ps) and the latest in the row
pointers of the interleaver of ``u_channel_0`` (670.7 ps). Within each
partition copy the skew is 58.6 ps, inside the specification's 80 ps.

2.3 What the chip must present
------------------------------

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each clock pin
from an ideal source, so the chip's tree must deliver at least that drive at
the pin. The pin capacitances in the timing views of run R1 are 1.66 fF
(``clk_core``) and 11.2 fF (``clk_ahb``) at the slow corner. The block's
constraints hold a setup uncertainty of 27.3 ps (3% of the period) and a
hold uncertainty of 10 ps on ``clk_core``, and 75 ps and 10 ps on
``clk_ahb``. Jitter and skew
that the chip adds at the pin must fit within these, or be added to the
block's constraints when it is timed in the chip.

Every port budget counts from the mean clock arrival at the block's
registers (section 4), not from the pin. The chip must therefore balance
its own registers on the far side of each interface against that mean
arrival of the top's own registers, about 608.7 ps after ``clk_core`` and
187.6 ps after ``clk_ahb`` at the slow corner and 383.5 ps and 117.7 ps at the
fast corner in run R4 (table 2).

3 Resets
========

Both resets are active low, and both clocks must run while either is
asserted, because every flip-flop but the two stages of the core reset
synchronizer has a synchronous reset. Table 3 gives each reset's minimum
length and its effect when asserted alone (Leedsichthys-ILV specification,
sections 2.3 and 2.4).

Table 3. Resets

==============  ========================  =======  ================================================
Pin             Timing                    Minimum  Asserted alone
==============  ========================  =======  ================================================
``rst_core_n``  asserted asynchronously,  20 ns    clears the core domain and the partitions;
                released at any time               ``ing_active`` falls within 4 cycles, the
                                                   egress is zero from 8 cycles after assertion,
                                                   and the partitions clear their delay lines for
                                                   256 cycles after the release before
                                                   ``ing_active`` rises
``rst_ahb_n``   synchronous to            20 ns    clears the fabric registers and the core halves
                ``clk_ahb``, sampled               of the configuration and status handshakes; the
                like an AHB-Lite input             data path keeps running, and every channel stops
                                                   after its current codeword
==============  ========================  =======  ================================================

20 ns is 8 ``clk_ahb`` cycles and 22 ``clk_core`` cycles. ``rst_core_n``
reaches only the core reset synchronizer, whose two stages take its release.
``rst_ahb_n`` carries a 1.25 ns input budget like the AHB-Lite inputs.

4 Ports
=======

4.1 Budgets
-----------

The ports are grouped by interface in table 4. Each budget is the delay
outside the block, counted from the mean clock arrival at the block's
registers, and every minimum delay is 0. The sign-off limits of the top hold
the same figures.

Table 4. Port budgets

=================  ==========================================  =====  ==========  =======  =======
Interface          Ports                                       Edge   Clock       Input    Output
=================  ==========================================  =====  ==========  =======  =======
framer             ``ing_valid``, ``ing_channel[2:0]``,        north  clk_core    500 ps
                   ``ing_data[63:0]``
framer             ``ing_credit[7:0]``, ``ing_active``         north  clk_core             500 ps
serializers        ``egr_slot[159:0]``, ``egr_mark[7:0]``,     south  clk_core             365 ps
                   ``egr_row0[7:0]``
AHB-Lite           ``ahb_*`` inputs, ``rst_ahb_n``             west   clk_ahb     1.25 ns
AHB-Lite           ``ahb_readyout``, ``ahb_resp``,             west   clk_ahb              1.25 ns
                   ``ahb_rdata[31:0]``, ``ahb_irq``
scan (shift)       ``scan_in[15:0]``, ``scan_out[15:0]``       west   shift       3.0 ns   3.0 ns
=================  ==========================================  =====  ==========  =======  =======

The AHB-Lite inputs ``ahb_addr[1:0]``, ``ahb_trans[0]`` and
``ahb_wdata[31:16]`` are not read. In mode ``func`` the scan ports are
static and ``scan_en`` and ``scan_mode`` must be held at 0.

4.2 Framer
----------

The framer has no ready signal and sends on credits. While ``ing_active`` is
low it must send nothing and hold no credit. After ``ing_active`` rises, the
block returns 4 credits for each channel on ``ing_credit[c]``, at most one a
cycle, and then one for every word that the channel takes. The framer may send
one word a cycle in all, one for each credit that it has sampled and not used.
A word without a credit is dropped and flagged. The full rules are given in
Leedsichthys-ILV interface, section 3.1. With 4 credits a channel keeps its
rate while the framer sends each word at most 120 cycles after the credit
pulse that it uses (Leedsichthys-ILV specification, section 10.3).

4.3 Frame controller
--------------------

Each channel sends 20 slots every ``clk_core`` cycle on
``egr_slot[20c+19:20c]``, slot 0 first in time. ``egr_row0[c]`` is asserted in
each egress cycle that carries the output of row 0 and pulses once every 128
cycles, in the same cycles on all channels. ``egr_mark[c]`` is asserted in the
egress cycle in which the first symbol of a codeword would arrive at zero row
delay. The latency L from the bit-interleaver read of a symbol to the egress
cycle that carries it at zero row delay is 13 cycles on every channel, one
cycle within the specification's 14. The frame controller finds the row and
the arrival of each symbol from ``egr_mark`` and ``egr_row0`` as given in
Leedsichthys-ILV interface, section 3.2.

5 Serializer pin order
======================

The egress pins stand on M5 along the south edge (y = 0), channels 0 to 7
west to east, each channel's slots 0 to 19 followed by its ``egr_mark`` and
``egr_row0``. ``make handoff`` reads them from the routed top
(``scripts/handoff/serializer_order.tcl``), fails on any difference from the
committed pin file ``flow/ilv_top/serializer_pins.csv`` or from the table
below, and writes ``serializer_pins.csv`` beside the views. Table 5 was
generated by that script from the T5 database (``make handoff-doc``), and the
check finds the same pins in the R1 database.

Table 5. Egress pins, west to east

.. begin serializer pin table

.. Generated by scripts/handoff/serializer_order.tcl from the routed top; do not edit.

=========  =======  ===================  ========  =====
Channel    Signal   Pin                  x (um)    Layer
=========  =======  ===================  ========  =====
0          slot 0   ``egr_slot[0]``        15.372  M5
0          slot 1   ``egr_slot[1]``        18.300  M5
0          slot 2   ``egr_slot[2]``        21.228  M5
0          slot 3   ``egr_slot[3]``        24.156  M5
0          slot 4   ``egr_slot[4]``        27.084  M5
0          slot 5   ``egr_slot[5]``        30.012  M5
0          slot 6   ``egr_slot[6]``        32.940  M5
0          slot 7   ``egr_slot[7]``        35.868  M5
0          slot 8   ``egr_slot[8]``        38.796  M5
0          slot 9   ``egr_slot[9]``        41.724  M5
0          slot 10  ``egr_slot[10]``       44.652  M5
0          slot 11  ``egr_slot[11]``       47.580  M5
0          slot 12  ``egr_slot[12]``       50.508  M5
0          slot 13  ``egr_slot[13]``       53.436  M5
0          slot 14  ``egr_slot[14]``       56.364  M5
0          slot 15  ``egr_slot[15]``       59.292  M5
0          slot 16  ``egr_slot[16]``       62.220  M5
0          slot 17  ``egr_slot[17]``       65.148  M5
0          slot 18  ``egr_slot[18]``       68.076  M5
0          slot 19  ``egr_slot[19]``       71.004  M5
0          mark     ``egr_mark[0]``        73.932  M5
0          row 0    ``egr_row0[0]``        76.860  M5
1          slot 0   ``egr_slot[20]``       79.788  M5
1          slot 1   ``egr_slot[21]``       82.716  M5
1          slot 2   ``egr_slot[22]``       85.644  M5
1          slot 3   ``egr_slot[23]``       88.572  M5
1          slot 4   ``egr_slot[24]``       91.500  M5
1          slot 5   ``egr_slot[25]``       94.428  M5
1          slot 6   ``egr_slot[26]``       97.356  M5
1          slot 7   ``egr_slot[27]``      100.284  M5
1          slot 8   ``egr_slot[28]``      103.212  M5
1          slot 9   ``egr_slot[29]``      106.140  M5
1          slot 10  ``egr_slot[30]``      109.068  M5
1          slot 11  ``egr_slot[31]``      111.996  M5
1          slot 12  ``egr_slot[32]``      114.924  M5
1          slot 13  ``egr_slot[33]``      117.852  M5
1          slot 14  ``egr_slot[34]``      120.780  M5
1          slot 15  ``egr_slot[35]``      123.708  M5
1          slot 16  ``egr_slot[36]``      126.636  M5
1          slot 17  ``egr_slot[37]``      129.564  M5
1          slot 18  ``egr_slot[38]``      132.492  M5
1          slot 19  ``egr_slot[39]``      135.420  M5
1          mark     ``egr_mark[1]``       138.348  M5
1          row 0    ``egr_row0[1]``       141.276  M5
2          slot 0   ``egr_slot[40]``      156.204  M5
2          slot 1   ``egr_slot[41]``      159.132  M5
2          slot 2   ``egr_slot[42]``      162.060  M5
2          slot 3   ``egr_slot[43]``      164.988  M5
2          slot 4   ``egr_slot[44]``      167.916  M5
2          slot 5   ``egr_slot[45]``      170.844  M5
2          slot 6   ``egr_slot[46]``      173.772  M5
2          slot 7   ``egr_slot[47]``      176.700  M5
2          slot 8   ``egr_slot[48]``      179.628  M5
2          slot 9   ``egr_slot[49]``      182.556  M5
2          slot 10  ``egr_slot[50]``      185.484  M5
2          slot 11  ``egr_slot[51]``      188.412  M5
2          slot 12  ``egr_slot[52]``      191.340  M5
2          slot 13  ``egr_slot[53]``      194.268  M5
2          slot 14  ``egr_slot[54]``      197.196  M5
2          slot 15  ``egr_slot[55]``      200.124  M5
2          slot 16  ``egr_slot[56]``      203.052  M5
2          slot 17  ``egr_slot[57]``      205.980  M5
2          slot 18  ``egr_slot[58]``      208.908  M5
2          slot 19  ``egr_slot[59]``      211.836  M5
2          mark     ``egr_mark[2]``       214.764  M5
2          row 0    ``egr_row0[2]``       217.692  M5
3          slot 0   ``egr_slot[60]``      220.620  M5
3          slot 1   ``egr_slot[61]``      223.548  M5
3          slot 2   ``egr_slot[62]``      226.476  M5
3          slot 3   ``egr_slot[63]``      229.404  M5
3          slot 4   ``egr_slot[64]``      232.332  M5
3          slot 5   ``egr_slot[65]``      235.260  M5
3          slot 6   ``egr_slot[66]``      238.188  M5
3          slot 7   ``egr_slot[67]``      241.116  M5
3          slot 8   ``egr_slot[68]``      244.044  M5
3          slot 9   ``egr_slot[69]``      246.972  M5
3          slot 10  ``egr_slot[70]``      249.900  M5
3          slot 11  ``egr_slot[71]``      252.828  M5
3          slot 12  ``egr_slot[72]``      255.756  M5
3          slot 13  ``egr_slot[73]``      258.684  M5
3          slot 14  ``egr_slot[74]``      261.612  M5
3          slot 15  ``egr_slot[75]``      264.540  M5
3          slot 16  ``egr_slot[76]``      267.468  M5
3          slot 17  ``egr_slot[77]``      270.396  M5
3          slot 18  ``egr_slot[78]``      273.324  M5
3          slot 19  ``egr_slot[79]``      276.252  M5
3          mark     ``egr_mark[3]``       279.180  M5
3          row 0    ``egr_row0[3]``       282.108  M5
4          slot 0   ``egr_slot[80]``      297.036  M5
4          slot 1   ``egr_slot[81]``      299.964  M5
4          slot 2   ``egr_slot[82]``      302.892  M5
4          slot 3   ``egr_slot[83]``      305.820  M5
4          slot 4   ``egr_slot[84]``      308.748  M5
4          slot 5   ``egr_slot[85]``      311.676  M5
4          slot 6   ``egr_slot[86]``      314.604  M5
4          slot 7   ``egr_slot[87]``      317.532  M5
4          slot 8   ``egr_slot[88]``      320.460  M5
4          slot 9   ``egr_slot[89]``      323.388  M5
4          slot 10  ``egr_slot[90]``      326.316  M5
4          slot 11  ``egr_slot[91]``      329.244  M5
4          slot 12  ``egr_slot[92]``      332.172  M5
4          slot 13  ``egr_slot[93]``      335.100  M5
4          slot 14  ``egr_slot[94]``      338.028  M5
4          slot 15  ``egr_slot[95]``      340.956  M5
4          slot 16  ``egr_slot[96]``      343.884  M5
4          slot 17  ``egr_slot[97]``      346.812  M5
4          slot 18  ``egr_slot[98]``      349.740  M5
4          slot 19  ``egr_slot[99]``      352.668  M5
4          mark     ``egr_mark[4]``       355.596  M5
4          row 0    ``egr_row0[4]``       358.524  M5
5          slot 0   ``egr_slot[100]``     361.452  M5
5          slot 1   ``egr_slot[101]``     364.380  M5
5          slot 2   ``egr_slot[102]``     367.308  M5
5          slot 3   ``egr_slot[103]``     370.236  M5
5          slot 4   ``egr_slot[104]``     373.164  M5
5          slot 5   ``egr_slot[105]``     376.092  M5
5          slot 6   ``egr_slot[106]``     379.020  M5
5          slot 7   ``egr_slot[107]``     381.948  M5
5          slot 8   ``egr_slot[108]``     384.876  M5
5          slot 9   ``egr_slot[109]``     387.804  M5
5          slot 10  ``egr_slot[110]``     390.732  M5
5          slot 11  ``egr_slot[111]``     393.660  M5
5          slot 12  ``egr_slot[112]``     396.588  M5
5          slot 13  ``egr_slot[113]``     399.516  M5
5          slot 14  ``egr_slot[114]``     402.444  M5
5          slot 15  ``egr_slot[115]``     405.372  M5
5          slot 16  ``egr_slot[116]``     408.300  M5
5          slot 17  ``egr_slot[117]``     411.228  M5
5          slot 18  ``egr_slot[118]``     414.156  M5
5          slot 19  ``egr_slot[119]``     417.084  M5
5          mark     ``egr_mark[5]``       420.012  M5
5          row 0    ``egr_row0[5]``       422.940  M5
6          slot 0   ``egr_slot[120]``     437.868  M5
6          slot 1   ``egr_slot[121]``     440.796  M5
6          slot 2   ``egr_slot[122]``     443.724  M5
6          slot 3   ``egr_slot[123]``     446.652  M5
6          slot 4   ``egr_slot[124]``     449.580  M5
6          slot 5   ``egr_slot[125]``     452.508  M5
6          slot 6   ``egr_slot[126]``     455.436  M5
6          slot 7   ``egr_slot[127]``     458.364  M5
6          slot 8   ``egr_slot[128]``     461.292  M5
6          slot 9   ``egr_slot[129]``     464.220  M5
6          slot 10  ``egr_slot[130]``     467.148  M5
6          slot 11  ``egr_slot[131]``     470.076  M5
6          slot 12  ``egr_slot[132]``     473.004  M5
6          slot 13  ``egr_slot[133]``     475.932  M5
6          slot 14  ``egr_slot[134]``     478.860  M5
6          slot 15  ``egr_slot[135]``     481.788  M5
6          slot 16  ``egr_slot[136]``     484.716  M5
6          slot 17  ``egr_slot[137]``     487.644  M5
6          slot 18  ``egr_slot[138]``     490.572  M5
6          slot 19  ``egr_slot[139]``     493.500  M5
6          mark     ``egr_mark[6]``       496.428  M5
6          row 0    ``egr_row0[6]``       499.356  M5
7          slot 0   ``egr_slot[140]``     502.284  M5
7          slot 1   ``egr_slot[141]``     505.212  M5
7          slot 2   ``egr_slot[142]``     508.140  M5
7          slot 3   ``egr_slot[143]``     511.068  M5
7          slot 4   ``egr_slot[144]``     513.996  M5
7          slot 5   ``egr_slot[145]``     516.924  M5
7          slot 6   ``egr_slot[146]``     519.852  M5
7          slot 7   ``egr_slot[147]``     522.780  M5
7          slot 8   ``egr_slot[148]``     525.708  M5
7          slot 9   ``egr_slot[149]``     528.636  M5
7          slot 10  ``egr_slot[150]``     531.564  M5
7          slot 11  ``egr_slot[151]``     534.492  M5
7          slot 12  ``egr_slot[152]``     537.420  M5
7          slot 13  ``egr_slot[153]``     540.348  M5
7          slot 14  ``egr_slot[154]``     543.276  M5
7          slot 15  ``egr_slot[155]``     546.204  M5
7          slot 16  ``egr_slot[156]``     549.132  M5
7          slot 17  ``egr_slot[157]``     552.060  M5
7          slot 18  ``egr_slot[158]``     554.988  M5
7          slot 19  ``egr_slot[159]``     557.916  M5
7          mark     ``egr_mark[7]``       560.844  M5
7          row 0    ``egr_row0[7]``       563.772  M5
=========  =======  ===================  ========  =====

.. end serializer pin table

6 Power
=======

6.1 Supply pins and bumps
-------------------------

The supply pins are the straps of the top's grid on M8 and M9, 2.0 um wide
at 1.0 um spacing, so that a VDD and a VSS strap repeat every 6.0 um (M8
running east to west, M9 north to south). The R1 database has 106 M9 and
36 M8 straps of VDD and 107 M9 and 37 M8 straps of VSS, and the abstract
gives both layers as pin shapes. The chip's bumps are assumed as in
Leedsichthys-ILV specification, section 9.1. They form an array over the whole
top with VDD and VSS in a checkerboard, at a column pitch of 28.166 um and a
row pitch of 24.165 um, in nine rows centred on the height, which gives
99 bumps a rail. Each bump's 16 um pad lands through V9 on the two or three
M9 straps of its rail that lie wholly under it. The sign-off feeds each such
strap at eight points 2 um apart over the pad (1,832 points for VDD and
1,840 for VSS), and the points stand in ``signoff/ilv_top_sources.toml``.

6.2 Current
-----------

Table 6 gives the power at the slow corner (0.63 V) on the workload
activity that the sign-off runs of R1 recorded, from ``make handoff-power``
on R1's hand-off views. At the typical corner the sign-off runs of R1 give
74.33 mW for each partition and 605.2 mW for the block. The SRAM macros
have a typical view only, so their power is an estimate: it is the view's
own figure plus the specification's count of 5 mW per 256x64 macro and 3 mW
per 128x64 macro, which the sign-off command adds in the same way.

Table 6. Power at the slow corner, run R1 (estimate)

==========================================  ==========
Item                                        Power
==========================================  ==========
top logic and clock tree                    8.7 mW
partition logic and clock tree              4.6 mW
SRAM macros of a partition, typical view    36.6 mW
SRAM macros of a partition, counted         32.0 mW
block, eight partitions                     594.4 mW
current at 0.63 V                           943 mA
==========================================  ==========

6.3 IR drop
-----------

The specification's limit of 3% per rail is shared as 1.5% in the partition
and 1.5% in the top, since the drops of the two levels add. The sign-off runs
of P5 and R1 read for table 7 analysed the drop at the typical corner
(0.70 V), the sign-off command's default, where 1.5% is 10.5 mV. Each
partition was taken at its own run's power, and the top was fed at the
points of section 6.1.

Table 7. Static IR drop (estimate)

===========  ==============  ==========================  ===================
Level        Share           Measured                    Run
===========  ==============  ==========================  ===================
ilv_channel  1.5%, 10.5 mV   0.84% (VSS), 0.72% (VDD)    P5, signed off
ilv_top      1.5%, 10.5 mV   1.48% (VSS), 1.39% (VDD)    R1, not signed off
===========  ==============  ==========================  ===================

In the partition the worst nodes are 5.89 mV on VSS and 5.04 mV on VDD. The
top's worst nodes lie over ``u_channel_1`` at x = 78.3 um, y = 51.3 um on
VSS (10.3 mV) and y = 51.684 um on VDD (9.75 mV), and both rails are within the
top's share. The two levels together come to at most 2.32% a rail (VSS)
against the 3% limit.

7 Routing resources and keep-outs
=================================

The block uses M1 to M7 for signals and M8 and M9 for its grid, and the
abstract obstructs M1 to M7 over the whole outline except as follows:

* Every fourth M7 track over the whole block is left to the chip's own
  buses: 2,500 tracks at a pitch of 0.256 um, the first at x = 0.016 um,
  each over the full height. The abstract leaves an opening of 0.096 um on
  each, up to the edges of the block's wires on the neighbouring tracks.
* The PLL keep-out in the south-east corner holds no cell and no signal wire
  below M8. In the R1 database it is x = 575.802 to 639.792 um and
  y = 0 to 73.98 um, a tenth of the width by a third of the height. The
  abstract obstructs M1 to M7 there, reserved tracks included, so that no
  chip wire below M8 enters it.

M8 and M9 carry only the block's supply straps. No other layer is left to
the chip over the block.

8 Scan
======

In mode ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1) chain k runs from
``scan_in[k]`` to ``scan_out[k]`` and shifts on the rising edge of the
100 MHz clock on ``clk_core`` and ``clk_ahb``. ``scan_mode`` holds the core
reset synchronizer inactive and ``scan_en`` opens every clock gate. The scan
flip-flops have an inverted output, so a chain with an odd number of
inversions returns its data inverted. The chains are listed in table 8, as
``make scan-sim-top`` traced and shifted them on the R1 database.

Table 8. Scan chains, run R1

==========  ==========================================  =======  ========
Chains      Flip-flops                                  Length   Inverted
==========  ==========================================  =======  ========
0 to 7      partition k, its four chains of 422 each    1,688    no
8           top, ``clk_ahb`` domain                     341      yes
9 to 15     top, ``clk_core`` domain                    543-544  10, 12
                                                                 and 14
==========  ==========================================  =======  ========

The chains hold 17,650 flip-flops. The two stages of the core reset
synchronizer are in no chain. The scan pins stand on the west edge beside
the AHB-Lite pins, and each has a 3.0 ns budget of the 10 ns shift cycle.

9 Views
=======

``make handoff`` writes the views of table 9 into ``build/handoff`` from the
routed databases (``HANDOFF_CHANNEL_ODB`` and ``HANDOFF_TOP_ODB``, by default
the flows' final databases). Each timing view is written in an OpenROAD
session of its own, from the mode's constraints with every port left
undriven, and the top's view reads the partition's view of the same corner
and mode. Each session writes two views. The view times setup, and the early
view, whose clock-to-output arcs are moved by each output's earliest against
its latest arrival, times hold. OpenSTA reads them with ``read_liberty -max``
and ``read_liberty -min``.

Table 9. Hand-off views

===================================  ===============  ======================  ==================
File                                 Level            Corners, modes          Source
===================================  ===============  ======================  ==================
``gds/ilv_top.gds``                  top, partitions  \-                      flows' GDS, merged
``lef/ilv_top.lef``                  top              \-                      routed database
``lef/ilv_channel.lef``              partition        \-                      routed database
``lib/LEVEL_CORNER_MODE.lib``        both             slow, fast; func,       write_timing_model
                                                      shift
``lib/LEVEL_CORNER_MODE_early.lib``  both             slow, fast; func,       the view, arcs
                                                      shift                   moved per output
``verilog/LEVEL.v``                  both             \-                      routed database
``spef/LEVEL_CORNER.spef``           both             slow, fast              extract_parasitics
``sdc/LEVEL_MODE.sdc``               both             func, shift             write_sdc
===================================  ===============  ======================  ==================

Note the following about the views:

* The GDS holds the partition's own GDS in each copy. The top's GDS of run R1
  already held it (176,843 instances in ``ilv_channel``), and the merge
  replaces it with the partition's file. The kit's SRAM macros
  (``fakeram_256x64``, ``fakeregfile_128x64``) have no layout, so their cells
  are empty and the chip must supply their layout.
* The platform's extraction rules hold one process corner, so the slow and
  the fast SPEF hold the same parasitics. They equal the flows' own SPEF, and
  they leave out via resistance, which the sign-off command adds.
* The netlists leave out cells without a signal pin (taps, fill and decap).
* The SDC is the mode's constraints as written by the tool on the routed
  layout, at the slow corner. Port delays name the register nearest the mean
  clock arrival as their reference pin, an OpenSTA form.
* The timing views carry no derate, whatever the SDC sets, so the chip's own
  derates apply to their arcs.
* ``make handoff`` fails the GDS merge when the top was built around a
  partition of another outline than the partition's database, since the two
  levels then come from different runs.

``make handoff`` compares the top's functional view at each corner with flat
timing of both netlists and their SPEF (``scripts/handoff/boundary_timing.tcl``
and ``compare_boundary.tcl``). The paths are those from each boundary port of
table 4 other than scan to the registers of its clock, and from those
registers to each output, with every port delay 0 from its clock at the pin,
the ports undriven and no derate on either side, the view side reading the
view for setup and the early view for hold. The tolerance is 10 ps
on each port's setup and hold slack. Table 10 gives the largest differences
(view slack less flat slack) on the databases of run R3, where the check
passes.

Table 10. Top views against flat timing, run R3 (ps)

==================================  ===========  ===========  ===========  ===========
Ports                               Setup, slow  Hold, slow   Setup, fast  Hold, fast
==================================  ===========  ===========  ===========  ===========
``ing_*`` inputs, ``ahb_*`` inputs  +4.6         -4.2         +2.1         -2.0
other than ``ahb_wdata``
``ahb_wdata``                       +7.0         -7.6         +2.1         -1.8
``rst_ahb_n``                       +4.4         -4.1         +1.9         -1.9
``egr_*``                           +2.4         -2.1         +2.0         -1.9
``ing_credit``, ``ing_active``      +0.5         -0.5         +0.5         -0.5
``ahb_rdata``                       +3.8         -4.0         +4.9         -5.0
other ``ahb_*`` outputs             +0.8         -0.8         +0.7         -0.7
==================================  ===========  ===========  ===========  ===========

With every port undriven in the view, the views are slightly optimistic for
setup and pessimistic for hold at the inputs, by up to 7.6 ps at
``ahb_wdata`` at the slow corner, since the chip's driver then charges the
view's pin capacitance with an ideal ramp behind it. The early views carry
each output's earliest path, which in run R3 lay up to 521.0 ps before the
latest at the slow corner and 314.9 ps at the fast corner.

The figures that rest on the typical-only SRAM views are estimates: power
and current (table 6), IR drop (table 7), and the slack of paths to and from
the macros inside the partition. No path from a partition input ends at a
macro, and every partition output leaves a flip-flop, so the timing views do
not rest on the SRAM views.
