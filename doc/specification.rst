.. ===========================================================================
.. specification.rst  Design plan of Leedsichthys-ILV
.. ===========================================================================

==============================
Leedsichthys-ILV specification
==============================

1 Design
========

Leedsichthys-ILV encodes the information words of the eight wavelength channels
of the terminal's optical downlink and sends each channel's pulse-position slots
to that channel's serializer, 20 slots a cycle of the 1.1 GHz core clock
(22 Gslot/s). The coding follows the CCSDS recommended standard Optical
Communications Coding and Synchronization, in its sections on the SCPPM encoder,
the bit interleaver and the channel interleaver. The frame controller outside
the block inserts the codeword sync markers and relies on the fixed latency of
section 3.6. The block is built on ASAP7 as the top level ``ilv_top`` with eight
instances (``u_channel_0`` to ``u_channel_7``) of one hardened partition,
``ilv_channel``. A partition holds about 8,000 cells and 8 SRAM macros, and the
top about 12,400 logic cells of its own, from the trial synthesis (section 10.1).
The plan's estimate of 21,000 cells a partition was corrected after that run,
because the row-pointer store keeps short per-row offsets and the remaining
units are small. No function was left out.

Data flows from north to south at both levels. The framer's words enter at the
middle of the north edge and are carried along a north strip of top logic to a
four-word FIFO for each channel. A partition slices its words into blocks of
7,526 bits, appends CRC-32 and two tail bits, encodes them at rate 1/2 and
writes the 15,120-bit codeword into one half of its codeword banks. While the
next codeword is written into the other half, the complete one is read in
interleaved order, four bits a cycle. Each group of four bits is accumulated,
mapped to one 16-ary PPM symbol, delayed by the channel interleaver and turned
into 20 slots. The top retimes the slots to the south edge, where the
serializers abut.

2 Clocks, modes and resets
==========================

2.1 Clock domains and modes
---------------------------

The partition has one clock domain, ``clk_core``. The top adds the fabric
domain, ``clk_ahb``, which holds the AHB-Lite slave and the fabric halves of the
crossings, all at the west end of the north strip. Mode ``func``
(``scan_en`` = 0, ``scan_mode`` = 0) runs the clocks at 0.909 ns and 2.5 ns. In
mode ``shift`` (both 1) both clock ports carry the tester's 100 MHz clock. They
are timed as two clocks, as in ``func``, with the same crossing bounds, so each
scan chain holds flip-flops of one domain.


2.2 Reset structure
-------------------

Every flip-flop has a synchronous reset, except the two stages of the core reset
synchronizer, because the kit has no scan flip-flop with an asynchronous reset.
Both clocks must therefore run while a reset is asserted.

``rst_core_n`` enters ``ilv_reset_sync``, whose two stages are asserted
asynchronously and released by ``clk_core``. In mode ``shift``, ``scan_mode``
holds its output inactive. The synchronized reset feeds a two-stage pipeline
whose second stage is copied beside each unit that it clears: one copy for each
partition's ``rst_n``, each ingress FIFO, each strip column and each egress
channel, one for the ingress pins and credits and one for the handshakes. The
copies are kit flip-flops, because synthesis merges equal registers, and one
merged stage drove about 3,900 synchronous resets across the die in the trial
run. Every copy has the same depth, so the top's flip-flops and the eight
commutators leave reset in the same cycle.

A core-domain ready register is cleared by the synchronized reset and set once
all eight partitions report ``sts_active``. It drives ``ing_active``
(section 6.2), and an ``ilv_sync`` carries it into the fabric domain as the
fabric's view of the core reset.

``rst_ahb_n`` is HRESETn. It resets the fabric flip-flops directly and
synchronously, and the first transfer after its release is taken. An
``ilv_sync`` carries it into the core domain, where it clears the core halves of
the configuration and status handshakes.

2.3 A reset asserted alone
--------------------------

A core reset alone clears the whole core domain, including the partitions, the
codeword counters and the core halves of the handshakes. The fabric domain sees
the ready register fall within 3 ``clk_ahb`` cycles, clears its halves of the
handshakes and answers ``SNAP`` with ERROR. After the release the synchronizer
and the pipeline take 4 ``clk_core`` cycles and the partitions clear their delay
lines in 256 cycles. The ready register then rises, the ingress returns its
first credits and the configuration transfer restarts with ``CTRL.ENABLE``.

A fabric reset alone clears the fabric registers and, through its copy, the core
halves of the configuration and status handshakes, while the data path keeps
running. At the release the configuration transfer restarts with ``CTRL.ENABLE``
at 0, and each channel stops after its current codeword. The ports' behaviour is
given in Leedsichthys-ILV interface, sections 2.2 and 2.3.

2.4 Minimum reset length
------------------------

A reset must stay asserted until every part that it clears is in reset, so that
the design passes through one consistent state whatever the phase of the two
clocks. Table 1 lists the paths that each reset must reach. A two-stage
synchronizer takes at most 3 cycles of its receiving clock.

Table 1. Reset paths

============  ================================================  ======================  =======
Reset         Path                                              Stages                  Time
============  ================================================  ======================  =======
rst_core_n    synchronizer, pipeline, partition flip-flops      0 + 2 + 1 clk_core      2.7 ns
rst_core_n    the above, then the egress retiming flushed       6 clk_core              5.5 ns
rst_core_n    ready register, fabric synchronizer and clear     3 clk_core + 4 clk_ahb  12.7 ns
rst_ahb_n     fabric flip-flops                                 1 clk_ahb               2.5 ns
rst_ahb_n     core synchronizer and clear                       4 clk_core              3.6 ns
============  ================================================  ======================  =======

Each handshake signal is cleared at its sender's first edge in reset and settles
in the receiver's synchronizer within 3 receiving cycles. The receiver's copy of
the reset is released at least 2 receiving cycles after the reset ends and
therefore covers that settling for any reset of one ``clk_ahb`` cycle or more.

The longest path is 12.7 ns. The minimum length of each reset is 20 ns, which is
8 ``clk_ahb`` cycles and 22 ``clk_core`` cycles, and leaves 7.3 ns of margin.

2.5 Reset and crossing timing
-----------------------------

``rst_ahb_n`` is constrained as a ``clk_ahb`` input with 1.25 ns input delay,
like the AHB-Lite ports. The constraint stands in the SDC and in the top's own
sign-off configuration, because the specification's port pattern ``ahb_*`` does
not match its name. It is timed to each fabric flip-flop. Only its branch into
the core-domain ``ilv_sync`` is excepted, as a crossing.

``rst_core_n`` is an asynchronous input that reaches only the reset pins of
``ilv_reset_sync``, whose stages resolve its release. Every path between
``clk_core`` and ``clk_ahb`` ends at the first stage of an ``ilv_sync`` or at a
register whose data a four-phase handshake holds stable. These paths and the
branch of ``rst_core_n`` are bounded by ``set_max_delay`` of one ``clk_core``
period, and the branch of ``rst_ahb_n`` into the core synchronizer by 2,500 ps,
one ``clk_ahb`` period, each without clock latency. Their hold checks are
removed. No clock groups are set, because they would remove the bound.

3 Partition ``ilv_channel``
===========================

The partition's units, in data-flow order, are ``ilv_input_slicer``,
``ilv_crc32``, ``ilv_conv_encoder``, ``ilv_codeword_writer``,
``ilv_codeword_banks``, ``ilv_qpp_address``, ``ilv_bit_pick``,
``ilv_symbol_mapper``, ``ilv_channel_interleaver`` (section 5) and
``ilv_slot_mapper``. The ping-pong decouples the write side, which runs at 4
information bits a cycle, from the read side, which alone has a fixed latency.

3.1 Input slicer
----------------

The slicer takes words over ``in_valid`` and ``in_ready`` and treats them as one
bit stream, bit 63 of each word first. Block b holds stream bits 7,526 b to
7,526 b + 7,525. Since 7,526 is 4 x 1,881 + 2, the slicer works on bit pairs and
passes two pairs a cycle. Odd blocks start on the second pair of a 4-bit group
of the stream, and the slicer keeps the pair that follows a block's end for the
next block.

A block gives 1,890 groups of 4 bits. Groups 0 to 1,880 carry information
bits 0 to 7,523. Group 1,881 carries information bits 7,524 and 7,525 and CRC
bits r[31] and r[30]. Groups 1,882 to 1,888 carry r[29] to r[2], and group 1,889
carries r[1], r[0] and the two zero tail bits. ``in_ready`` is low while
``rst_n`` is asserted and during the clearing of section 5.3, and otherwise high
whenever the slicer can take a word.

3.2 CRC-32 and convolutional code
---------------------------------

The CRC polynomial is ``x^32 + x^29 + x^18 + x^14 + x^3 + 1``. The register
r[31:0] is preset to all ones at each block start. For each information bit d in
time order the feedback ``f = r[31] xor d`` is formed, r is shifted left by one,
and 0x20044009 is XORed into r when f is 1. After the 7,526th bit, r is sent
r[31] first without final inversion. The unit does four steps a cycle, and two
in group 1,881.

The encoder state is zero at each block start. For input bit ``u(k)``
(k = 0 to 7,559), with ``u(-1) = u(-2) = 0``, coded bit 2k is
``u(k) xor u(k-2)`` (generator 5) and coded bit 2k+1 is
``u(k) xor u(k-1) xor u(k-2)`` (generator 7). The two tail bits return the state
to zero. Four input bits give eight coded bits a cycle.

3.3 Codeword writer and banks
-----------------------------

Coded bit n (0 to 15,119) goes to bank n mod 4 at position p = n div 4 of the
half being written, in word {half, p div 64} (7 bits, half in bit 6) and bit
p mod 64. Writer cycle c writes coded bits 8c to 8c+7. Bank b takes bit 8c+b at
position 2c and bit 8c+4+b at position 2c+1 in one masked write. A half is
64 words of each bank, of which 60 are used.

The writer fills a half in 1,890 cycles and the reader empties it in 3,780, one
symbol a cycle. The reader starts a codeword only when its half is complete and
``cfg_enable`` is 1 at the codeword boundary, and a disable lets the current
codeword finish. An enabled reader that is sending idle symbols starts the
codeword in the cycle in which its half becomes complete, and its
``sts_codeword`` pulse comes 15 to 45 cycles after the partition takes the
block's last word at its ports. The writer starts a half only after the reader
has left it. Without a complete codeword the reader sends idle symbols of
value 0, which are not marked.

``sts_codeword`` pulses for symbol 0 of each codeword and ``sts_underflow`` for
each idle symbol. Both are driven from edge E-1 of table 2, with the read
address, 11 cycles before the symbol's ``out_mark`` or zero-delay ``out_slot``
cycle. ``sts_underflow`` in cycle n counts an idle symbol when ``cfg_enable``
was 1 in cycle n-2 and ``sts_active`` in cycle n-1.

3.4 Bit interleaver
-------------------

Interleaved bit j (0 to 15,119) is coded bit
``pi(j) = (11 j + 210 j^2) mod 15120``. Symbol k takes interleaved bits 4k to
4k+3, and its bit i (i = 0 first in time) comes from bank i at position
``pi(4k+i) div 4``.


Bank i holds bit i of each symbol, because pi(4c+i) mod 4 = i. Since 4 divides
15,120, the residue can be taken of the polynomial itself. The terms in 4c
vanish modulo 4, which leaves 11 i + 210 i^2, that is 3i + 2i^2 (mod 4). As i^2
and i have the same parity, 2i^2 = 2i (mod 4), and the sum is 5i = i (mod 4).
The bank crossbar is therefore fixed wiring.

Each bank has its own generator of ``q(k) = pi(4k+i) div 4``. The step
``pi(4k+4+i) - pi(4k+i) = 44 + 210 (8 (4k+i) + 16)`` is a multiple of 4 and
grows by 6,720 with k. Divided by 4 and reduced modulo 3,780 it gives the
recurrence ``q(k+1) = (q(k) + d(k)) mod 3780`` and
``d(k+1) = (d(k) + 1680) mod 3780``, with
``d(k) = (851 + 420 i + 1680 k) mod 3780``. Each step adds two values below
3,780 and subtracts 3,780 at most once. A generator therefore needs adders and
comparators but no multiplier. It advances in each cycle of a codeword and loads
its start values at each codeword start. For banks 0 to 3 these are q(0) = 0,
55, 215 and 480 (pi(i) div 4) and d(0) = 851, 1,271, 1,691 and 2,111.

The generator's output registers drive the read address pins {half, q div 64}
with no logic between, and the bit index ``q mod 64`` travels in a register
beside the address to ``ilv_bit_pick``. An inductive proof checks that each
generator's output equals ``pi(4k+i) div 4`` for all k.

3.5 Symbol and slot mapping
---------------------------

The accumulator runs over the interleaved bits ``v(j)`` of a codeword, with
``a(-1) = 0`` at its start and ``a(j) = a(j-1) xor v(j)``. Symbol k has the
value ``8 a(4k) + 4 a(4k+1) + 2 a(4k+2) + a(4k+3)``, from 0 to 15. Idle symbols
bypass the accumulator with value 0. The slot mapper sets bit s of
``out_slot[19:0]`` for symbol s, where bit k is slot k and slot 0 is first in
time. Bits 16 to 19 are the guard and stay 0. While ``rst_n`` is asserted all
partition outputs are 0.

3.6 Latency
-----------

The latency from the bit-interleaver read to the egress pins at zero row delay
adds up as shown in table 2. Edges count from E0, the ``clk_core`` edge at which
the codeword banks take the read address.

Table 2. Latency

=====  ===========================================  =======================  ======
Edge   Register loaded                              Unit                     Cycles
=====  ===========================================  =======================  ======
E-1    read address and bit index                   ilv_qpp_address
E0     banks take the read address                  ilv_codeword_banks       0
E1     four picked bits                             ilv_bit_pick             1
E2     symbol, codeword flag and mark               ilv_symbol_mapper        1
E9     output at zero row delay, mark, row-0 flag   ilv_channel_interleaver  7
E10    ``out_slot``, ``out_mark``, ``out_row0``     ilv_slot_mapper          1
E13    ``egr_slot``, ``egr_mark``, ``egr_row0``     ilv_egress, 3 stages     3
Total                                                                        13
=====  ===========================================  =======================  ======

L is 13 for all channels, which leaves one cycle of the specification's 14. The
interleaver's input cycle t is the cycle after E2, and its zero-delay output
reaches the egress pins 11 cycles later.

4 Memories
==========

Every memory stands behind a wrapper. The flow sees the kit macro, and the
testbench sees a behavioural model written from the macro's LEF pins. The macros
of a partition are listed in table 3.

Table 3. Macros per partition

===============  =====  ==================  ====================  ============  =====
Use              Count  Kit macro           Wrapper               Size (um)     Power
===============  =====  ==================  ====================  ============  =====
codeword banks   4      fakeregfile_128x64  ilv_sram_1r1w_128x64  8.36 x 33.6   3 mW
delay lines      4      fakeram_256x64      ilv_sram_1rw_256x64   16.72 x 42.0  5 mW
===============  =====  ==================  ====================  ============  =====

The register file has separate read and write ports and a bit write mask, and
both of its clocks are tied to ``clk_core``. The RAM has one port and no mask,
so the interleaver writes whole words. Both macros have only a typical Liberty
view and are derated by 10%. Their clock-to-output of 218 ps then counts as
240 ps, and their setup and hold of 50 ps as 55 ps. Every figure that rests on
these views is an estimate, including macro path slack, macro power and IR drop.
The 872 data and control inputs of a partition's macros take hold buffers at the
fast corner.

5 Channel interleaver
=====================

5.1 Rows, depth and banks
-------------------------

Row r (0 to ROWS-1) delays its symbols by r x DEPTH x ROWS cycles. The
commutator serves row t mod ROWS in input cycle t and advances every cycle, idle
or not and during the clearing, and each delay is a whole number of cycles.
``rst_n`` resets it to row 0, the row of the first cycle in which ``rst_n`` is
high. ``DEPTH = floor(16384 / (ROWS (ROWS-1) / 2))`` is the largest depth for
which the rows fit the 16,384 symbol places of the four delay-line macros
(256 words of 16 four-bit symbols each).

Each row r from 1 up is a circular buffer of r x DEPTH symbols at a fixed base
in one bank, with a 12-bit pointer to its oldest symbol. A visit reads the word
that holds the oldest symbol, which is the row's output, replaces that symbol
with the input symbol and writes the word back two cycles after the read. Row 0
has no storage and is aligned to E9 by registers.

Row r lives in bank (r + r div 4) mod 4, except that rows 122 and 123 exchange
banks at 124 rows. With this mapping the read of one row and the write-back of
the row visited two cycles earlier are never in one bank, across the
commutator's wrap too. A bank is revisited no sooner than three cycles later,
after its write-back has landed, and the banks fill evenly. The mapping r mod 4
would overflow bank 3 at 128 rows (4,160 places). Without the exchange, the
write-back of row 123 and the read of row 1 meet in bank 1 at 124 rows. The wrap
collides in the same way whenever ROWS is 2, 5, 12 or 15 modulo 16.

5.2 Accepted sizes
------------------

``ROWS`` is a package parameter with no override at the top, planned at 128. An
elaboration check rejects any value outside table 4, and the proof of the
address logic is run for each value in it. The spread is the longest delay at
0.909 ns a cycle.

Table 4. Accepted interleaver sizes

======  =======  ==============  ============  =============  =======
ROWS    DEPTH    Symbols stored  Fullest bank  Longest delay  Spread
======  =======  ==============  ============  =============  =======
100     3        14,850          3,717         29,700         27.0 us
104     3        16,068          4,023         32,136         29.2 us
124     2        15,252          3,816         30,504         27.7 us
128     2        16,256          4,064         32,512         29.6 us
======  =======  ==============  ============  =============  =======

The longest delay is given in cycles. Row counts outside the set are not used.
Most of the range of 96 to 160 gives 25 us or less because DEPTH is an integer
(24.9 us at 96, 15.7 us at 132, 23.1 us at 160). Throughput does not depend on
``ROWS``.

5.3 Pointers, clock gates and clearing
--------------------------------------

The pointers are ``ROWS`` registers of 12 bits (1,536 flip-flops at 128 rows),
and each changes once in ``ROWS`` cycles. They are clocked through
``ilv_clock_gate`` in groups of eight consecutive rows, the last group shorter
when ``ROWS`` is not a multiple of eight. A group's gate is enabled while its
rows are due, while ``rst_n`` is asserted and during the clearing, and its test
enable is ``scan_en``. While the gates are held open each pointer is loaded with
its row's base, whatever the start state.

After ``rst_n`` is released the unit writes idle symbols into all 1,024 words of
the four macros, one word a bank a cycle for 256 cycles. It then raises
``sts_active``, and ``in_ready`` may rise. The egress thus carries no unknown
value.

5.4 Row-0 flag
--------------

The row-0 flag is set for the zero-delay output of each input cycle of row 0 and
travels with the mark, and ``egr_row0[c]`` has the latency of ``egr_mark[c]``.
After a core reset the first pulse comes 11 cycles after the first cycle in
which ``rst_n`` is high, and then one every ``ROWS`` cycles, during the clearing
too. All eight channels pulse in the same cycles. The frame controller finds the
row of each symbol from ``egr_row0`` and ``egr_mark`` as given in
Leedsichthys-ILV interface, section 3.2.

6 Top ``ilv_top``
=================

6.1 Units
---------

The top's units are listed in table 5. The register map and the transfer rules
are given in Leedsichthys-ILV interface, section 4.

Table 5. Top units

================  ==================================================================
Unit              Function
================  ==================================================================
ilv_ingress       pin registers, two-stage strip pipeline, FIFOs, credits, ready
ilv_egress        three retiming stages of 22 bits a channel in the south strip
ilv_ahb_regs      AHB-Lite slave and the fabric registers
ilv_config_sync   handshake of the enables into the core domain
ilv_status_sync   handshake of status events and counter snapshots into the fabric
ilv_reset_sync    core reset synchronizer, two kit flip-flops
ilv_reset_stage   local copy of the reset pipeline's second stage, a kit flip-flop
ilv_sync          two-stage bit synchronizer of kit flip-flops
ilv_clock_gate    wrapper of a kit ICG cell, test enable on ``scan_en``
================  ==================================================================

The codeword counters and all crossings sit at the west end of the north strip.
The partitions' status pulses are carried there by registers, and the applied
enables are carried back to the partitions in the same way.

6.2 Ingress and ``ing_active``
------------------------------

The framer's words are registered at the pins and pass two stages along the
north strip to the FIFO of their channel, which holds 4 words above the
channel's column. The words are addressed by write and read pointers, each
written through its own clock gate, and the partition reads the word under the
read pointer. A pop thus moves only the read pointer, and the partition's
``in_ready`` selects no data. The ingress keeps a count of each channel's unused credits,
returns one credit pulse for each word that the partition takes, and drops and
flags a word beyond the count.

``ing_active`` is driven by the ready register of section 2.2. It is low from
the assertion of a core reset until every partition has cleared its delay lines.
While it is low the ingress returns no credit, drops all words and holds each
count at zero and each FIFO empty, and the framer sends nothing and zeroes its
credits. After it rises the ingress returns 4 credits a channel, one a cycle.
A core reset alone therefore leaves no stale credit in the framer. The
framer's rules, and the cycles of the first credits, are given in
Leedsichthys-ILV interface, section 3.1.

7 Floorplan
===========

7.1 Top
-------

The top is about 3:1 with its long edges north and south. The eight partitions
stand in R0 in two rows of four west of the PLL keep-out. Column k holds
channel 2k in the north row and channel 2k+1 in the south row, so the egress
pins of column k lie below it and the south edge carries channels 0 to 7 west to
east. The planned regions are listed in table 6, in um from the south-west
corner.

Table 6. Top floorplan

=================  ==============================  ====================================
Region             Extent                          Holds
=================  ==============================  ====================================
die                x 0 to 639.792, y 0 to 221.94   2.88:1, core 1.08 um inside the die
north strip        x 0 to 575.802, y 192.24 to     ingress, FIFOs, AHB-Lite, status,
                   221.94                          the partitions' status and reset
                                                   stages
north row          y 105.84 to 192.24              channels 0, 2, 4 and 6
row channel        y 95.58 to 105.84               routing, clock pockets (section 8)
south row          y 9.18 to 95.58                 channels 1, 3, 5 and 7
south strip        x 0 to 575.802, y 0 to 9.18     egress retiming at the pins
west margin        x 0 to 12.96, y 9.18 to 192.24  top logic beside the west pins
columns 0 to 3     x 12.96, 153.792, 294.624 and   partitions 130.68 wide
                   435.456, each 130.68 wide
column channels    x 143.64 to 153.792, 284.472    no cell but the trunk's pocket
                   to 294.624, 425.304 to 435.456  (section 8)
east channel       x 566.136 to 575.802, y 9.18    no cell
                   to 192.24
PLL keep-out       x 575.802 to 639.792, y 0 to    no cell, no signal wire below M8
                   73.98
north-east corner  x 575.802 to 639.792, y 73.98   no cell
                   to 221.94
=================  ==============================  ====================================

The ingress pins lie at the middle of the north edge. The AHB-Lite, scan,
``clk_ahb`` and reset pins lie on the west edge, and ``clk_core`` enters on the
south edge just west of the keep-out. The channels between partitions are at
most 12 um (10.152 and 10.26 um here) and carry no cells except the clock
buffers of section 8: the south row's partition branch in a pocket above each
south-row partition's clock pin and the clock trunk's repeater in a pocket of
the middle column channel.
The top's router keeps M1 to M6 off the partitions' outlines but for a band
of 0.48 um along their north and south edges, where it reaches the pins, since
the partition's abstract blocks those layers over its core only.

The crossings are planned straight, on M7, which runs north to south. The
south row's ingress, control, status and scan wires cross the north row on M7
to the north strip, and the north row's egress and scan wires cross the south
row on M7 to the south strip. Over a partition the global router sees M7
alone, against every layer in the channels, so left to itself it takes many
crossings round through the column channels (Leedsichthys-ILV design review,
rows I6 and I16). The flow therefore writes these nets' guides itself after
the last global route of the global-route stage and after the global route of
each ECO round, when ILV_CROSSING_GUIDES is 1 (off by default, see
below). A net from a partition pin on
the edge that faces the other row whose other pins all lie on cells beyond
that row is guided on M7 from the pin's gcell straight across the other row
to the row of its farthest cell. The M7 guide is three gcells (1.71 um) wide,
so that the router can pass the partitions' M7 supply straps and the blocked
tracks. A branch on M6 and M4, three gcells tall, runs along the strip from
that guide to each cell, the gcell where it meets the M7 guide holds M4 to M7,
and each pin's gcell gets a via stack up to its guide. The global router's
guides stay at the pins only. A net that also reaches another partition, a
port or a cell between the strips is left to the global router. The
project's crossing check reports, for each crossing net, its wire layers over
each partition and in the channels.

In trial s11x on R5's global-route database these guides took the
crossings off M7 over the other row from 135 to 0 and those below M7 in the
channels from 375 to 19, and the total wire from 246,766 to 232,589 um. The branches of the
south row's ingress wires then run along the north strip instead of the
row channel, however, and crowd its M2 and M4. After the ECO stage setup
was met by 9.5 ps at SS against 37.4 ps in R5, and one pin stayed over the
slew limit, on a net of the north strip that the crossings pushed onto
M2. The setting therefore stays off until the branches keep off the strip's
lower layers.

The repairs of the global-route stage time the crossings on the global
router's own longer routes. The ECO stage then repairs setup, hold and slew on
the routed database's extracted parasitics, and it places a hold delay on a
crossing net beside the net's cell in the strip, so that no cell stands over a
partition.

Every fourth M7 track over the whole top is blocked for the chip's buses. A
partition's width holds 2,041 M7 tracks at 0.064 um pitch, of which 1,531 are
free. The crossing pins stand at 0.24 um pitch or more (77 on a partition's
north edge over 20.3 um, 26 on its south edge), which leaves 2.8 free M7
tracks a pin under the joined guides. About 72 wires cross each north-row
partition and 22 each south-row partition. The partition drives each of its
crossing outputs over that wire alone, as section 7.3 derives, and the top
adds no buffer to a crossing net at placement or repair, so that no buffer is
placed over a partition or in a channel and legalized into the wrong strip.

7.2 Partition
-------------

The partition is about 1.5:1 with its long edges north and south. Its north edge
carries the ingress, control, clock, reset and scan input pins at its middle,
and its south edge the egress and scan output pins. The codeword banks stand in
the northern half, flush with the north edge, and the delay-line banks in the
southern half, flush with the south edge. In each half the four macros stand
in orientations MY, R0, MY and R0 from west to east, the outer two flush with
the corners. All macro pins are on the macro's west edge on M4, so each
mirrored macro faces its pins east and each unmirrored one west, into the gaps
that hold the logic using them.
The slicer, CRC, encoder, writer, address generators and bit pick sit between
the codeword banks. The row pointers and the read-modify-write datapath sit
between the delay-line banks, where the placement density allows for the padding
of section 9.2.

7.3 Partition boundary
----------------------

Every signal port of a partition meets about 110 um of M7 at the top. The
egress and scan outputs of a north-row copy cross the row channel (10.26 um)
and the whole south-row copy (86.40 um) to the egress flops in the south
strip, and the north-edge inputs and outputs of a south-row copy cross the
whole north-row copy to and from the north strip. The channels hold no rows
but the clock pockets of section 8, so the top puts no buffer on these wires. Each partition output is driven by
a BUFx12 at its pin, each input is driven at the top by at least a BUFx4, and
the constraints load every port with the wire of table 7.

Table 7. Crossing wire (M7, the platform's 0.147 fF/um and 12.5 ohm/um)

==============================================  ====================
Item                                            Value
==============================================  ====================
110 um of M7                                    16.2 fF, 1.38 kohm
via stacks at both ends, stubs                  about 1 fF
one receiver pin (BUFx12 input, 1.16 fF)        1.2 fF
load on every port, rounded up                  20 fF
wire delay to the far end (Elmore)              14 ps
BUFx4 at SS into 20 fF                          up to 55 ps, 69 ps transition
transition at the far end                       75 ps
==============================================  ====================

The partition's own constraints time the top's driver into the wire by the
driving cell and the load of table 7. The timing views leave that driver out
and take the 75 ps transition instead, so that at the top the driver is
timed once, as part of the top's own logic of table 8. Each port
budget splits one cycle, 909 ps less 27.3 ps of setup uncertainty
(881.7 ps), between the two levels. The outside share covers the top's own
logic, the 100 ps of skew across the hierarchy and 15 ps for the crossing
wire, and is given in table 8 with the worst inside paths at SS of runs P4
(old shares, 4 fF loads) and P5. The slack is the inside share less the
inside path, which is what the inside keeps.

Table 8. Port budgets (ps)

==========================  ===============================  =====  =======  ======  ======  ======  ======
Ports                       Top's own logic                  Logic  Outside  Inside  P4      P5      P5
                                                                    share    share   inside  inside  slack
==========================  ===============================  =====  =======  ======  ======  ======  ======
``in_valid``, ``in_data``   FIFO head flop, read select      150    270      611.7   439.7   427.8   183.9
``scan_in``                 as ``in_data``                   150    270      611.7   204.9   191.4   420.3
``rst_n``                   last reset pipeline flop         50     165      716.7   668.2   651.5   65.2
``cfg_enable``              configuration flop, north strip  485    600      281.7   183.8   184.7   97.0
``in_ready``                FIFO pop, pointers, credit       350    470      411.7   123.8   118.4   293.3
``sts_*``                   codeword counters, capture       350    470      411.7   143.4   162.7   249.0
``out_*``                   egress flop setup                50     450      431.7   122.9   123.2   308.5
``scan_out``                as ``out_*``                     50     450      431.7   209.6   189.0   242.7
==========================  ===============================  =====  =======  ======  ======  ======  ======

Every output leaves a flop and one buffer. Of the 450 ps outside share of the
egress outputs the top keeps 285 ps beyond its flop, the skew and the wire,
for hold buffers and detours at the egress flops. A
north-row and a south-row copy then meet the same budget, and every channel
keeps the latency of section 3.6. ``rst_n`` keeps the largest inside share
for its buffer tree to every register. The minimum delays are 0, so hold
inside holds against the top's fastest flop at the mean arrival. The skew
between a launching top register and a capturing partition register is
repaired at the top on the real tree (section 8.2). The shift mode gives the scan
ports 4.0 ns, far from binding.

8 Clocking
==========

8.1 Top clock tree
------------------

``clk_core`` enters on the south edge just west of the keep-out. Its run goes
west along the south strip, with a buffer at most every 100 um, to a centre
buffer at x 289.5 um, below the middle column channel (between columns 1 and
2). The centre feeds two parts, and the partitions hang on the second, as
listed in table 9.

Table 9. Top clock tree

=====================  ==========================================================
Part                   Structure
=====================  ==========================================================
south strip tree       a delay chain, then a balanced binary tree along the strip
                       whose eight taps stand at the centres of the egress
                       registers of channels 0 to 7, each tap driving leaf
                       buffers of at most 12 registers. No net of it leaves the
                       strip
north trunk            a net of 95 um up the middle column channel to a repeater
                       in a one-row pocket where that channel crosses the row
                       channel, and a second of 95 um to the trunk's end in the
                       north strip, which also feeds the north partition branch
north tree             built by the tree builder below a root beside the
                       trunk's end, for the north strip's registers and clock
                       gates, buffers up to 100 um apart
gated branches         below each clock gate, location clusters of at most eight
                       registers as in the partition, and a driver beside the
                       gate, hung higher in the north tree by the branch's delay
gate feeds             for the gate drivers that would hang on the north tree's
                       root net or on its input net (clock_north): a feed
                       buffer for each cluster of drivers spanning at most
                       30 um in x, at the cluster's centre, and a west and an
                       east side buffer at the mean place of the feeds on their
                       side of the root, driven by the trunk end's output net
                       beside the root's own buffer
north partition        from the repeater's output at the trunk's end, a buffer
branch                 at x 289.5 um in the north strip, one for each pair of
                       columns, and a tap beside each north-row partition
                       clock pin
south partition        from the trunk's repeater, a buffer in the trunk's
branch                 pocket, one in the pockets of columns 1 and 2, and a tap
                       in a pocket above each south-row partition clock pin,
                       all in the row channel
=====================  ==========================================================

A net of the tree is a leaf net when one of its loads is a register clock
pin, a macro pin or a partition clock pin. Every other net, the nets of a
delay chain and the nets into a gate's clock pin among them, lies above the
leaf level and routes on M6 and M7. No clock net crosses a partition, and none runs between the strips but
the trunk in its column channel. In run T4 one tree in the north strip fed
both strips, and its nets to the south strip ran through the column channels
on M4 and M5, which gave one leaf buffer 883 ps of input slew. In a first
trial of run T5 the south-row taps were fed from the north strip, and the
global router took their nets through the column channels as well (221 um
for a 97 um drop), which made the south-row pins 55 to 75 ps later than the
tree stage had balanced them. The tap of a north-row partition stands in the
north strip beside the pin. The tap of a south-row partition stands in a
pocket of one row in the row channel just above the pin, since the router
takes a net into a partition's clock pin for a leaf net and would route it
on M2 to M4 through the column channels. These pockets are 200 sites
(10.8 um) wide, for the tap, a branch buffer and their delay buffers, and the
trunk's pocket spans its column channel. Any delay ahead of a partition
stands before its tap, beside the tap's driver, fixed in the same row.

In run R2 the tree stage hung 28 gate drivers on the north tree's root net,
which then ran 440 um with 30 loads, and its west loads saw 352 ps of slew at
SS against the cell libraries' maximum transition of 320 ps. The gate feeds
split that load. The trunk end's net (clock_north_trunk) feeds the root
buffer and the two side buffers, clock_north is the root buffer's output,
and the root net is the tree builder's first net below it. A gated path
runs from the trunk end's net through a side buffer and a feed to the gate's
driver, one buffer deeper than a driver on clock_north and as deep as a
driver on the root net. The trunk end's net runs along the strip to the two
side buffers (about 310 um apart, three loads). On R1's placement (trial s8)
each side buffer drove three feeds, each feed drove the drivers of one or two
FIFOs (at most eight), the worst load slew at SS of a net above the gate
drivers was 172 ps at global routing, on the trunk end's net, and no feed's
net exceeded 31 ps. A gate group whose registers' mean at SS
lies 10 ps or more after the reference of section 8.2 has its driver moved
past its feed onto the side buffer's net, and an early gate is delayed as
any other group is. A group that is still late after the move stays late,
and the clock budget of section 8.2 counts it. Hung on the trunk end's output, the north partition
branch came 27 ps later than the free leaves in that trial, and a late
branch gets no delay, so it takes the repeater's output instead.

A delay that balances a register group of the strips (section 8.2) stands
ahead of the group's entry pin, a gate's clock pin or a leaf buffer's input,
beside the pin's present driver, and a delay ahead of a partition's tap
stands beside the tap's driver, fixed in its row, as above. On R3's
placement 219 of the tree stage's 251 delay buffers then stood in the north
strip's top rows (y 217 to 221 um), and their nets ran side by side there
until M6 was full. The global router keeps a net of the tree above the leaf
level on M6 and M7 only while every edge of its route finds a free track on
the layer of that edge's direction, M6 for horizontal and M7 for vertical.
Where one edge finds its layer full, the router's layer assignment widens
the net's layer range, and the net may then run on M4 and M5 for most of
its length. In a global route of R3's tree alone, with no other net, each
of the 30 nets that left M6 and M7 crossed a gcell whose M6 or M7 was full.

Two settings of the flow act on this, and both are off by default.
``ILV_DELAY_AT`` stays at ``driver``. ``ILV_CLOCK_GUIDES=1``, with the
delays beside their drivers, halved the tree's wire off M6 and M7 and
lowered the trim's figure in trial s10p and run R6 (below). Run R6 signed
off with it, but after its trim the clock reached ``u_channel_1``'s pin
22.5 ps earlier than in R5 (429.3 against 451.8 ps by the trim's model)
while the data from the north strip came about 10 ps earlier, and flat
timing missed setup by 16.5 ps at SS on the ingress paths into that
partition, which R5 met by 0.8 ps. The setting therefore stays off. With
``ILV_DELAY_AT=load`` each delay of a strip group stands beside the entry
pin's own cell, so that the net from the group's driver keeps its shared
route and each delay chain sits beside its load. A buffer beside its load
adds its whole delay, about 24 ps at SS against 16 ps beside the driver,
whose output wire it otherwise takes over, so 186 buffers balanced the same
groups in trial s10 on R3's placement. With ``ILV_CLOCK_GUIDES=1`` every
guide of a net above the leaf level that lies off M6 and M7, outside the
gcells of the net's pins, moves after the global-route stage's last reroute,
and after the global route of each ECO round, onto the layer of its direction, and a square guide (a turn) onto both.
Each gcell that holds one of the net's pins gets guides up to M7 above the
pin's own, so that the moved guides join the pins, and every guide of the
tree on M6 and M7 is one gcell wider across its direction
(``clock_guides.tcl``). The reserved M7 tracks and the keep-out stay
obstructions to the detailed router. Trial s10 took both settings on R3's placement. At the tree stage
the groups spanned 649.2 to 690.4 ps at SS (R3: 653.2 to 689.7 ps), after
the global-route stage's repair setup and hold were +9.1 and +4.7 ps (R3:
+6.8 and -4.3 ps), and 74 guides of 10 nets (336 um, turns included) moved.
After detailed routing 1,210.4 um of the tree above the leaf level lay off
M6 and M7 on 73 nets (R3: 3,084.2 um on 189) with guides one gcell wide.
Along the strips' nets the router then left M6 for M4 at each M7 supply
strap, whose vias drop to the rails through M6 at every rail. With the
wider guides 322.8 um on 75 nets remained, none of it over 20 um on one net
and layer. The north branch spread wider on
the routed wires (596.6 to 659.2 ps after the trim, against 590.8 to
638.8 ps in R4), and the trim left 88.2 ps of hierarchy skew against its
target of 80 ps (R4: 82.0 ps). With the guides alone and the delays beside
their drivers (trial s10p on R5's tree stage) the trim read 79.3 ps (R5:
82.0 ps) and 1,389.3 um stayed off M6 and M7 (R5: 3,084.2 um), mostly on
the delay chains of the north strip's full top rows, where the moved guides
land on a full M6. Run R6 left 1,398.1 um on 180 nets after its ECO
stage. The yield rule on the tree's layers therefore stays unmet with this
setting too.

Two more settings, both off by default, change the structure itself
(trial s13 on R8's placement). With ``ILV_NORTH_TREE=spine`` the north tree
is a balanced spine instead of the builder's tree: the strip is cut into
eight sections of 71.8 um, and from the root beside the trunk's end a
binary tree along the strip's middle row feeds a tap at the middle of each
section. A clock gate hangs on its section's tap through its own driver,
and free registers hang on a driver, a group buffer, a branch buffer of at
most three leaves and leaf buffers of at most 12 registers, so every group
is four cells below its tap. A gated group's four cells are not four like
buffers, so the groups come close together but not equal, and some still
need delay. A gate still 18 ps or more late at SS moves up onto its
tap's input net, and early free leaves are delayed together ahead of their
group or branch buffer before any leaf is delayed alone. On R8's placement
the groups spanned 622.4 to 651.2 ps at SS against 653.2 to 689.7 ps for
the builder's tree of the same placement (the figures of R3's tree stage),
with 79 single delay buffers and 6 shared ones against 251, none of them
in the strip's top rows, and the tree's guides off M6 and M7 fell from
1,454.1 um on 34 nets to 320.9 um on 12. With ``ILV_TRUNK_ROUTE=1`` the
nets above the leaf level are detailed-routed alone at the end of the
global-route stage, with M2 to M5 obstructed everywhere but within 0.9 um
of their pins, and the detailed route keeps those wires and routes the
signals round them. Routed alone without the obstructions the spine still
ran 1,412.6 um below M6, because the detailed router takes M4 past the M7
straps even where free M6 tracks pass them, and with the obstructions
752.7 um, partly on M4 inside them, which the router did not honour
(trial s13f), so this setting does not yet do what it is for. The spine's root net
runs about 144 um to each of its two first buffers, longer than the north
tree's 100 um between buffers. The results of both settings through
detailed routing are in the run record of trial s13. Neither is on by
default until a full run shows with it the clock-layer rule, the skew
budgets of section 8.2 and flat timing met on the routed database.

Where two pins of a net above the leaf level stand in the same or in
touching gcells, the pins' own guides meet, and the detailed router can join
the pins below M6 there. On R3's placement 118 of the 409 nets above the
leaf level had such a pair, and 204 of 344 in trial s10, where each delay
chain stands beside its load.

``clk_ahb`` enters on the west edge and feeds only the west end of the north
strip. The only clock gates are those of the FIFO words and of the status
block's counters and snapshot.

Inside a partition the tree runs on M5 and M6 above the leaf level, on the
nets whose loads are all buffers, inverters or clock gate inputs. The global
router places these trunks with signals held to M2 to M5, and the few trunk
guides that it leaves on M3 and M4 are lifted to M5 and M6 before detailed
routing. The detailed router can still leave its guides. Run P5's database
(equal in runs R1 to R8) holds 21 wires of 13 trunk nets below M5, 5.061 um
in all by the routed-database check. Eighteen are short jogs of 0.06 to
0.22 um, nearly all on M4 between two M5 tracks. The longest, 1.8 um on M4,
joins two clock gate drivers whose pins stand under an M6 strap pair and
beside an M5 strap pair, and the other two (0.7 um on M4 and 0.5 um on M3)
are on one row pointer gate's net. A trunk wire counts against the yield
rule unless it lies wholly within 1 um of one pin of its net, which is the
via stack and landing of that pin, since the kit's cell pins are on M1.

Routing those wires again after the detailed route does not remove them.
Trial s12 put a routing obstruction on each one's layer and let the router
repair the net, once rerouting the whole net and once only the part under
the obstruction, and once also blocking V4 along the net's M5 wires. In
each case the router made new jogs below M5 elsewhere on the same nets
(7.788 to 24.636 um on 10 to 14 nets after one round, against 5.061 um on
13 before), so no such stage is in the flow and the rule stays unmet in the
partition.

8.2 Clock budget
----------------

A partition's registers see the clock at the pin's arrival plus the midpoint
of the insertion delay in its abstract, and they spread over the abstract's
range around it (146.5 to 213.9 ps in run P5, a midpoint of 180.2 ps). The
groups of the top are each leaf buffer, each clock gate and each partition
pin with its registers. The south strip tree and the two partition branches
are first delayed as a whole, by a chain ahead of their roots, until their
groups' mean lies within a buffer's delay of the reference, the latest leaf
of the north tree. Each early group is then delayed one buffer at a time,
ahead of its entry, until its mean lies within half a buffer delay (12 ps)
of the reference. A group later than the reference, such as a gate hung on a
net that is late by its branch, stays late.

The tree stage works on placement estimates, which routing does not keep.
In run R3 the top's registers came about 34 ps earlier on average than the
partitions' after routing, and the partition pins, within 6 ps of one
another at global routing, spread over 37 ps, so the skew across the
hierarchy read 116.0 ps. The ECO stage therefore trims the routed tree on
its extracted wires at SS before its first repair. The trim models the
hierarchy as the top's branches, each a subtree that holds no partition
(the north tree below the trunk's end and the south strip tree below its
delay chain), with the earliest and latest arrival of each branch's
registers, and the eight partition pins, each with the abstract's range.
The latest end of that model stays where it is, and what is early is
delayed toward it by giving LVT clock buffers the RVT flavour of the same
cell, which has the same footprint and pins, so no cell moves and no wire
changes.

A branch is delayed by whole levels. A level is a set of buffers that every
path from the branch's root to its registers crosses exactly once, taken
from the root down for as long as every buffer of the level drives buffers
only. A level is taken only where the delays that it adds differ by at most
8 ps at SS between its buffers, and only while the branch's latest register
stays within the latest end. The spreads of the levels taken add, and they
move the skew and hold inside the branch by that sum. A partition pin is
delayed by buffers that feed partition pins alone, one or several, each
taken while some pin below it still lies at least half its delay short of
the target and no pin below it would end later than the latest end. A pin
can therefore stay early by up to half a buffer's added delay. The trim
stops when the model meets its target, when a pass takes no buffer, or
after three passes, and reports the figure that it reached. It judges
neither the port skew nor the slack. The port budgets count from the mean
arrival of the top's registers and follow the trim, since the ECO rounds
read the SDC again on the trimmed wires, and the sign-off's clocks and
slack checks and flat timing judge the result.

The target is 80 ps by the model, which leaves 20 ps of the limit to the
repairs and reroutes that follow and to the crossing nets' parasitics,
which only flat timing joins (3.6 ps at a partition pin in run R3). The
abstract's range (67.4 ps) is wider than a copy's own spread in flat timing
(58.6 ps in R3), so flat timing reads up to 9 ps below the model. On R3's
routed top an RVT clock buffer added 6.4 to 18.6 ps at SS and about a third
of that at FF, and the trim moved the north branch by 35.9 ps at SS. Hold
across the hierarchy then moves by up to about 12 ps at FF, and the ECO
rounds repair it with the rest. The worst clock slew at TT at a register
read 57.1 ps before and after the trim on R3's routed top, as in R4's
sign-off.

The skew across the hierarchy is
the spread of clock arrivals over every register of the top and its
partitions, measured on flat timing by a project script, and its limit is
100 ps. The port skew of ``clk_core`` is the spread over the registers at the
top's ports, the egress registers along the south edge and the ingress pin
registers at the middle of the north edge, and its limit is 45.5 ps.

The budget and the measured arrivals at SS are given in table 10. By the
abstract's range the registers inside a partition take 67.4 ps of the
100 ps, and the top's groups and the partition pins, balanced to the
reference within 12 ps below and 21 ps above it, take another 33 ps, 0.4 ps
more than the limit leaves. The tree stage's balance alone therefore holds
only while the partition's registers spread less than their abstract says
(58.5 ps inside the partition at its sign-off, run P5) and routing moves no
group by more than 5 ps against the others, and the trim takes up what
routing moves. A figure that moves by more than 15 ps between global and
detailed routing is explained in the run record, and one that moves by more
than 30 ps is a fault of the tree stage's estimates, which the design review
lists (row I24 for run R3).

Table 10. Clock budget and arrivals at SS (ps)

================================  ============  ==========  ==========  ==========  ==========  ==========
Part                              Budget        Tree        Global      Routed,     Trimmed,    Routed,
                                                stage, R3   route, R3   R3          R4 (model)  R4
================================  ============  ==========  ==========  ==========  ==========  ==========
reference, latest north leaf      -             660.4       -           -           -           -
top groups (each register at      -12 to +21    653.2 to    631.3 to    554.8 to    590.8 to    590.7 to
global route and after)           of the        689.7       694.7       602.1       638.8       637.9
                                  reference
partition pins plus the inside    -12 to +21    658.6 to    648.9 to    604.8 to    623.3 to    628.9 to
midpoint (180.2)                                672.1       654.5       641.6       637.9       641.5
registers inside a partition      -33.7 to      -           -           58.6 a      67.4 (the   58.6 a
around the midpoint               +33.7                                 copy        view)       copy
hierarchy skew, limit 100         100           -           79.5        116.0       82.0        80.1
port skew, limit 45.5             45.5          -           -           21.2        -           19.1
================================  ============  ==========  ==========  ==========  ==========  ==========

The global-route and trimmed figures come from the stage's own timing of the
top with the view's insertion range (146.5 to 213.9 ps) at each pin, and
the routed figures from flat timing and the sign-off's clocks check. From
global to detailed routing R3's skew moved by 36.5 ps, more than the 30 ps
that the budget allows, and the trim in R4 took it back to 80.1 ps.

9 Power and yield rules
=======================

9.1 Grid and IR drop
--------------------

A partition has rails on M1 and M2, straps on M5 and M6 and its supply pins on
M6, and its macros are joined on M4 to M5. Its pins are 20 M6 straps a rail,
0.288 um wide at a 4.32 um pitch across its width.

The top's grid is a mesh of M8 straps (east to west) and M9 straps (north to
south), each 2.0 um wide at 1.0 um spacing, so that a VDD and a VSS strap
repeat every 6.0 um. That is the widest strap and the closest spacing that the
deck allows on these layers, and M8 and M9 carry nothing else. The M9 straps
are the block's supply pins. Minimum-width M7 straps join the mesh to the
partitions' M6 pins through V6 and to the strips' M1 and M2 rails through via
stacks. pdngen drops a strap on a track next to a blocked one, so each strap
stands on the middle track of a free band, and every fourth M7 track stays
free. The straps come in VDD and VSS pairs on
neighbouring bands, and the bands are counted in periods of ten (2.56 um).
Their owners are listed in table 11.

Table 11. M7 bands in each period of ten bands

=========  ================  ==================================================
Bands      Grid              Where
=========  ================  ==================================================
0 and 1    top               outside the partitions
5 and 6    top               outside the partitions, except within 8.2 um of
                             a partition column's middle
2 and 3    partition         over each partition
4 to 9     partition         over each partition, within 8.2 um of the middle
                             of its M6 pins
=========  ================  ==================================================

The sign-off analysis reads a partition as its abstract and draws the
partition's whole current from the middle of each of its M6 pins. The pins
therefore carry 106 mA a rail sideways on M6 (1.3 ohm/um) to the nearest V6
arrays, which is the largest share of the drop. The taps of bands 4 to 9 near
the middle shorten that path. A partition grid never uses a band of the top
grid in the same period, since pdngen leaves 32 nm between two grids' straps
that meet end to end on one track, and the deck asks 40 nm (M7.S.2). The M7
straps take 10% of the M7 tracks in the strips, 5% within 8.2 um of a
partition column's middle, and 7.3% over a partition (150 of its 2,042
tracks). A quarter is reserved, and 1,381 tracks of each partition remain for
about 100 crossing wires and the clock tree.

The static IR-drop limit of 3% per rail is shared between the levels, 1.5% in
the partition and 1.5% in the top. The sign-off analysis runs at the typical
corner (0.70 V), so the top's share is 10.5 mV, with each partition at its own
run's power (74.25 mW, 594.0 mW for the eight) and the top's cells at the
workload's power (13.2 mW). A 256x64 macro counts 5 mW and a 128x64 macro
3 mW inside the partition's figure, and the top's configuration sets no macro
power, so the SRAM power is counted once. The partition's own drop was 0.71%.

The chip's bumps form an array over the whole top with VDD and VSS in a
checkerboard. Its column pitch is 28.166 um, a fifth of the partition column
pitch, so a bump column stands over the middle of each partition column where
the analysis draws the current. Its row pitch is a quarter of the partition
row pitch (24.165 um), so that bumps of both rails lie on each partition's
middle lines, and the rows are centred on the die's height. A partition column
spans five bump columns, so the rail of the bump over a partition's middle
alternates between neighbouring columns. A bump's pad is 16 um wide and lands
through V9 on the two or three M9 straps of its rail that lie wholly under
it. The analysis feeds each
such strap at eight points 2 um apart over the pad, since M9 is thin and a
single point would overstate the drop under the pad. Feeding every strap over
its whole length, the default, would show almost no drop.
``scripts/power_sources.tcl`` writes these points from the top's database into
the sign-off configuration (``make ilv_top-power-sources``).

The drop is budgeted by layer and via in table 12. The measured share of each
layer is the change of the worst drop when that layer's resistance alone is
raised by 10%, times ten, from OpenROAD's analysis with the sign-off's
resistances. It is taken on the floorplan database of the 221.94 um outline,
with the partitions at their power and the top's cells not yet placed, for
VSS at ``u_channel_1``, the worst node of either rail. The shares add to
0.2 mV less than the worst node, since each is a small-step estimate. The
worst node then leaves 0.2 mV of the 10.5 mV, and the top's cells, which that
database does not hold, add about 0.2 mV at their share of the power, so the
margin rests on the routed run's own figure.

Table 12. IR-drop budget of the top

=====================  ==============  ===========  ==========  =======  ========
Layer or via           Width           Pitch        Share       Allowed  Measured
=====================  ==============  ===========  ==========  =======  ========
M9 straps              2.0 um          6.0 um pair  67%         0.8 mV   0.8 mV
V8, 17 x 18 cuts       0.114 um pitch  a crossing   ..          0.2 mV   0.2 mV
M8 straps              2.0 um          6.0 um pair  67%         1.1 mV   1.0 mV
V7, 25 cuts            0.078 um pitch  a crossing   ..          0.5 mV   0.5 mV
M7 straps              0.032 um        table 11     5 to 10%    1.7 mV   1.7 mV
V6, 4 cuts             0.078 um pitch  a crossing   ..          1.2 mV   1.2 mV
M6 pins (partition)    0.288 um        4.32 um      ..          4.8 mV   4.7 mV
M1 to M5 and vias      ..              ..           ..          0.2 mV   0.0 mV
sum of the shares                                               10.5 mV  10.1 mV
worst node                                                      10.5 mV  10.3 mV
=====================  ==============  ===========  ==========  =======  ========

The drops of both rails are listed in table 13, with those of run T4's grid.
The sign-off figure of this grid is taken on run T4's routed database with
its supply wiring built again by this grid, since the check needs routed
wires.

Table 13. Static IR drop of the top

=========================================  ================  ================
Grid and analysis                          VDD               VSS
=========================================  ================  ================
run T4, sign-off                           65.5 mV (9.36%)   68.7 mV (9.81%)
this grid on run T4's database, sign-off   9.62 mV (1.37%)   9.69 mV (1.38%)
this grid, 221.94 um floorplan, OpenROAD   9.7 mV (1.39%)    10.3 mV (1.47%)
=========================================  ================  ================

The worst of the top's own cells, clock buffers in the north strip, are at
8.2 mV on VDD and 7.9 mV on VSS in that sign-off run, since they hang on 18 nm
M1 and M2 rails. With the partition's 0.71%, the two levels come to about
2.2% a rail against the 3% limit.

9.2 Yield and cell rules
------------------------

The yield rules are applied by scripts that find objects by query and only
restrict the kit. They must hold with no exception on every routed database:

* clock wiring above the leaf level on M6 and M7 in the top and on M5 and M6 in
  the partition,
* one site of padding on each side of each cell with five or more signal pins,
  which includes all scan flip-flops,
* a routing blockage on every fourth M7 track over the whole top.

SLVT cells are at most 35% of the cells at each level.

10 Main sizes and margins
=========================

10.1 Partition area
-------------------

Utilization is the area of standard cells, taps and macros over the core area,
measured on the routed database without fill and decap, and its target is 53%.
Scan flip-flops, hold buffers and the clock tree add about 5 points after
synthesis, and the core is therefore sized for 48% at synthesis. The derivation
is shown in table 14.

Table 14. Partition area (trial run)

==============================================  ====================
Item                                            Area
==============================================  ====================
codeword banks, 4 x 8.36 x 33.6 um              1,124 um²
delay-line banks, 4 x 16.72 x 42.0 um           2,809 um²
standard cells at synthesis, 7,944 cells        1,143 um²
core at 48% after synthesis                     10,644 um²
core outline                                    126.36 x 84.24 um
die outline, 2.16 um margin                     130.68 x 88.56 um
standard cells and taps routed                  1,445 um²
utilization routed, from the rows above         50.5%
==============================================  ====================

The core height is a multiple of 2.16 um, the common pitch of rows and M4
tracks, so banks flush with the north and south edges keep their pins on
track.

The routed database of run P3 holds 5,446 um2 of standard cells, taps and
macros in the core of 10,645 um2, 51.2% against the 53% target, since the
flow added 3 points after synthesis rather than 5. For 53% the core is
5,446 / 0.53 = 10,276 um2. Its height is set by the banks (33.6 and 42.0 um
tall), their halos and a band of logic between the two halves. Rounded up to
a whole multiple of 2.16 um, it is 82.08 um, which leaves 6.48 um between the
halves' banks. The next multiple down, 79.92 um, would leave 0.32 um between
the halos. The die is 130.68 x 86.40 um, frozen with the RTL, because the
top's column pitch is built on its width.

Rounding the height up costs half a point. Run P5 first routed 5,449 um2 of
cells, taps and macros in a core 126.36 um wide, 52.5%. The width is
therefore the one that the target leaves, 5,449 / 0.53 / 82.08 = 125.26 um,
taken down to 124.20 um (2,300 sites, a multiple of 2.16 um), which gives
53.4% with that run's cells, and the east and west margins,
which carry no pins, take 3.24 um each. Each gap between the banks of a half
loses 0.72 um. Table 15 gives the outline.

Table 15. Partition outline at RTL freeze

==============================================  ====================
Item                                            Value
==============================================  ====================
core outline                                    124.20 x 82.08 um
core area                                       10,194 um2
utilization routed, run P5                      53.4%
die outline                                     130.68 x 86.40 um
margins, north and south                        2.16 um
margins, east and west                          3.24 um
die area                                        11,291 um2
aspect of the die                               1.51:1
==============================================  ====================

10.2 Top outline
----------------

The four partition columns (4 x 130.68 um), three channels of 10.152 um, a
12.96 um west margin and a 9.666 um gap to the keep-out column add up to
575.8 um. The column pitch of 140.832 um is a whole multiple of 0.432 um, the
common pitch of the sites and the M5 tracks, so every partition's pins land
on the top's tracks. The keep-out takes a tenth of the width, and the width is
therefore 639.792 um. The height is the sum of the south strip (8.10 um), the
two rows (2 x 86.40 um), the row channel (10.26 um), the north strip
(28.62 um) and the margins, 221.94 um, and the outline is 2.88:1 and
141,995 um2, under the limit of 142,000 um2. The north strip was first
15.66 um, which gave 3:1, but global routing then overflowed and did not
converge (run T3, section 2). The keep-out is 63.99 um by 73.98 um, a tenth of
the width and a third of the height rounded outward to sites and rows. Runs
up to T4 used the partition's trial outline (88.56 um tall) and a height of
226.26 um.

10.3 Bandwidth, credits and throughput
--------------------------------------

A channel needs 7,526 information bits per 3,780 cycles, about 2 bits a cycle or
one word every 32.1 cycles. The eight channels need 16 bits a cycle, a quarter
of the 64-bit ingress bus. A partition can take a word every 16 cycles, twice
its mean need. A half is refilled in 1,890 cycles while the other is read in
3,780. The credit loop runs from a credit pulse to the pulse returned for the
word sent on it. With 4 credits a channel keeps its rate while the loop is at most
4 x 32.1 = 128 cycles (116 ns). The block takes 8 of these cycles, from the
cycle in which the word is on ``ing_data`` to its credit pulse, when the FIFO
is empty and the partition waits for words. The framer therefore has at most
120 cycles from a credit pulse to the word that uses it.

A channel sends 20 slots a cycle, 20 x 1.1 GHz = 22 Gslot/s, as long as a
complete codeword is always waiting, and the block sends 176 Gslot/s. The
sustained workload run measures the lowest of the eight channels.
