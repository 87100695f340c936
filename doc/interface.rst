.. ===========================================================================
.. interface.rst  Ports, registers and transfer rules of Leedsichthys-ILV
.. ===========================================================================

==================================
Leedsichthys-ILV interface
==================================

1 Design
========

``ilv_top`` takes the framer's information words for eight channels on its
north edge and sends each channel's slots to its serializer on the south edge.
It is configured and observed over AHB-Lite on the west edge. Each channel is
served by one copy of the partition ``ilv_channel``.

All times are in clock cycles of the named clock. A *cycle n* of ``clk_core`` is
the interval between rising edges n and n+1. An input is *sampled* at a rising
edge, and an output *driven in cycle n* is stable from just after edge n until
edge n+1.

2 Clocks and resets
===================

The clocks and resets of the top are listed in table 1.

Table 1. Clocks and resets

====================  ============  =========================================================
Port                  Kind          Behaviour
====================  ============  =========================================================
``clk_core``          clock         1.1 GHz (0.909 ns) in mode ``func``, 100 MHz in ``shift``
``clk_ahb``           clock         400 MHz (2.5 ns), asynchronous to ``clk_core``
``rst_core_n``        reset, low    asserted asynchronously, released at any time and
                                    synchronized to ``clk_core`` by the top
``rst_ahb_n``         reset, low    HRESETn, asserted and released synchronously to
                                    ``clk_ahb`` (sampled like an ``ahb_`` input)
====================  ============  =========================================================

Both clocks must run while either reset is asserted, because every flip-flop
but the core reset synchronizer's has a synchronous reset.

2.1 Minimum reset lengths
-------------------------

Each reset must be held asserted for at least 20 ns. That is 8 cycles of
``clk_ahb`` and 22 cycles of ``clk_core``. The length covers the two-stage
synchronizer of each reset into the other domain (at most 3 cycles of the
receiving clock, 7.5 ns of ``clk_ahb``), the two-stage core reset pipeline to
the partitions, and the clear of the receiving domain's half of every
handshake, with margin.

2.2 Core reset alone
--------------------

While ``rst_core_n`` is asserted, and until every partition has cleared its
delay lines (256 cycles after its partition reset ends), the core domain is
*not ready*:

* ``ing_active`` is low, no ``ing_credit`` pulse is driven and every ingress
  word is dropped.
* ``egr_slot``, ``egr_mark`` and ``egr_row0`` are zero from 8 cycles after the
  reset is asserted until it ends. From the release to the first ``egr_row0``
  pulse each egress cycle is zero or an idle symbol, and from that pulse to
  the end of the clearing the egress carries idle symbols (value 0).
* An AHB-Lite access to a core-domain register (``SNAP``) gets an ERROR
  response. Every fabric-domain register keeps working.
* ``STATE.CORE_READY`` reads 0. ``STATE.APPLIED`` reads 0 from the first
  fabric cycle in which the core reset is seen.
* Status events that have not reached ``STATUS`` when the reset is asserted
  may be lost.

When the core domain becomes ready, the configuration transfer of section 4.3
starts again with the current value of ``CTRL.ENABLE``, so the applied
configuration returns to the register's value. Codeword counters restart at 0.

2.3 Fabric reset alone
----------------------

``rst_ahb_n`` resets every fabric-domain register: ``CTRL`` to all channels
disabled and interrupts off, ``STATUS`` to 0, the counter snapshots to 0. The
first transfer presented in the first ``clk_ahb`` cycle after ``rst_ahb_n`` is
sampled high is taken. A synchronized copy clears the core-domain half of the
configuration and status handshakes. When the fabric leaves reset, the
configuration transfer starts again with ``CTRL.ENABLE`` = 0, so every channel
is disabled after the codeword that it is sending. Status events that occur in
the core domain while the fabric is in reset are lost. Ingress, the partitions
and egress keep working. A fabric reset does not change ``STATE.CORE_READY``,
so ``SNAP`` is answered normally from the first cycle after it.

3 Top ports
===========

The ports of ``ilv_top`` are listed in table 2. Budgets are measured from the
mean clock arrival at the registers.

Table 2. ``ilv_top`` ports

=======================  =====  =====  ===========  =======  ================================
Port                     Dir    Edge   Clock        Budget   Function
=======================  =====  =====  ===========  =======  ================================
``ing_valid``            in     north  clk_core     500 ps   a word is presented
``ing_channel[2:0]``     in     north  clk_core     500 ps   its channel
``ing_data[63:0]``       in     north  clk_core     500 ps   the word, bit 63 first in time
``ing_credit[7:0]``      out    north  clk_core     500 ps   one-cycle pulse per credit
``ing_active``           out    north  clk_core     500 ps   core ready (section 3.1)
``egr_slot[159:0]``      out    south  clk_core     365 ps   slot k of channel c on bit 20c+k
``egr_mark[7:0]``        out    south  clk_core     365 ps   codeword start (section 3.2)
``egr_row0[7:0]``        out    south  clk_core     365 ps   commutator at row 0
``ahb_sel`` (HSEL)       in     west   clk_ahb      1.25 ns
``ahb_addr[11:0]``       in     west   clk_ahb      1.25 ns  byte address
``ahb_trans[1:0]``       in     west   clk_ahb      1.25 ns
``ahb_write``            in     west   clk_ahb      1.25 ns
``ahb_size[2:0]``        in     west   clk_ahb      1.25 ns
``ahb_wdata[31:0]``      in     west   clk_ahb      1.25 ns
``ahb_ready`` (HREADY)   in     west   clk_ahb      1.25 ns
``ahb_readyout``         out    west   clk_ahb      1.25 ns
``ahb_resp``             out    west   clk_ahb      1.25 ns  1 is ERROR
``ahb_rdata[31:0]``      out    west   clk_ahb      1.25 ns
``ahb_irq``              out    west   clk_ahb      1.25 ns  level, section 4.4
``clk_core``             in     south                        1.1 GHz
``clk_ahb``, resets      in     west                         table 1
``scan_en``              in     west                         1 in mode ``shift``
``scan_mode``            in     west                         1 in mode ``shift``
``scan_in[15:0]``        in     west   shift        3.0 ns
``scan_out[15:0]``       out    west   shift        3.0 ns
=======================  =====  =====  ===========  =======  ================================

3.1 Ingress and credits
-----------------------

The framer sends a word for channel c by driving ``ing_valid`` = 1 with
``ing_channel`` = c and the word on ``ing_data`` for one cycle. There is no
ready signal. Flow is controlled by credits:

1. While ``ing_active`` is low, the framer must send nothing and must hold no
   credit. ``ing_active`` falls within 4 cycles of ``rst_core_n`` being
   asserted, and rises once every partition has cleared its delay lines.
2. After ``ing_active`` rises, the block returns 4 credits for each channel,
   as pulses on ``ing_credit[c]`` in the 4 cycles that follow the first cycle
   in which ``ing_active`` is high.
3. Afterwards, one credit pulse is driven for every word that the partition of
   channel c takes from its ingress FIFO.
4. The framer may send one word on channel c for each credit pulse that it has
   sampled and not yet used. It never holds more than 4 credits a channel.

The block keeps its own count of each channel's unused credits. A word that
arrives when that count is 0, or while ``ing_active`` is low, is dropped and
sets ``STATUS.CREDIT_ERR[c]`` (if the core domain is out of reset). A credit
pulse and a word of the same channel may meet in one cycle. The word is judged
against the count before that cycle's pulse, because the framer cannot have
seen the pulse yet. A word sent on a credit is never lost, however the framer
times it. Words are delivered to each channel in the order sent.

The framer may send words for any mix of channels, one word a cycle in all.
Each channel consumes 4 bits a cycle while it codes, so over any long
interval it takes at most one word every 16 cycles on average. The spacing of
single words is free, because the partition holds two words ahead of its
slicer and refills them as soon as it can.

3.2 Egress
----------

Each channel drives 20 slots every ``clk_core`` cycle on
``egr_slot[20c+19:20c]``, slot 0 (bit 20c) first in time. A symbol of value s
(0 to 15) gives a pulse in slot s and none in the other 19 slots. Slots 16 to
19 are the guard and never carry a pulse. Idle symbols have the value 0.

The commutator of channel c's interleaver visits row ``t mod ROWS`` at
interleaver input cycle t and advances every cycle, idle or not. ``egr_row0[c]``
is asserted in each egress cycle that carries the output of row 0, so it pulses
once every ``ROWS`` cycles. A symbol that enters row r leaves
``r * DEPTH * ROWS`` cycles later than it would from row 0, in an egress cycle
that lies r cycles after an ``egr_row0`` pulse (modulo ``ROWS``).

``egr_mark[c]`` is asserted in the egress cycle in which the first symbol of a
codeword would arrive if its row delay were zero, and never in a cycle that
would carry an idle symbol at zero delay. Symbol k (0 to 3,779) of that codeword
enters row ``(r0 + k) mod ROWS``, where r0 is the row of the mark cycle (the
number of cycles since the last ``egr_row0`` pulse, modulo ``ROWS``), and
arrives ``k + ((r0 + k) mod ROWS) * DEPTH * ROWS`` cycles after the mark.

The latency L from the bit-interleaver read of a symbol (the ``clk_core`` edge
at which the codeword banks take its read address) to the egress cycle that
carries it at zero row delay is 13 cycles for every channel, within the
specification's 14. The egress pin order (channels 0 to 7 west to east, each
as slots 0 to 19, then ``egr_mark`` and ``egr_row0``) is given in the
hand-off file ``flow/ilv_top/serializer_pins.csv``.

3.3 Information words to slots
------------------------------

Each channel treats its words as one continuous bit stream, bit 63 of each word
first. Block b (b = 0, 1, ...) holds stream bits 7,526 b to 7,526 b + 7,525, so
every second block starts 2 bits into a 4-bit group and 38 bits into a word
(7,526 mod 64 = 38). The coding of a block is given in the specification,
section 3, and in the reference model. A channel sends its codewords in the
order of its blocks, each exactly once, and idle symbols when it has no
complete codeword.

While ``CTRL.ENABLE[c]`` (as applied) is 0, channel c finishes the codeword it
is sending, then sends idle symbols. Its ingress still fills its two codeword
buffers, after which it takes no word until it is enabled again, so its
credits stop.

3.4 Scan
--------

In mode ``shift`` (``scan_en`` = 1, ``scan_mode`` = 1) chain k (0 to 15) runs
from ``scan_in[k]`` to ``scan_out[k]``. Chain k of chains 0 to 7 passes through partition k,
where ``scan_in[k]`` feeds its chain 0, the end of its chain j feeds its chain j+1,
and the end of its chain 3 drives ``scan_out[k]``. Chains 8 to 15 hold the
top's own flip-flops. ``scan_mode`` holds the core reset synchronizer's output
inactive, and ``scan_en`` opens every clock gate. Chains shift on the rising
edge of ``clk_core`` or ``clk_ahb`` for the flip-flops that those clocks reach.
Both ports carry the 100 MHz shift clock in mode ``shift``.

4 Registers
===========

The AHB-Lite slave is 32 bits wide and decodes ``ahb_addr[11:2]``. Fabric
registers answer with no wait state. Every transfer of size word (``ahb_size``
= 2) is supported. A write of another size, to any address, is ignored and
answered with ERROR. A read of another size returns the whole word. An ERROR
response takes two cycles (``ahb_readyout`` = 0 with ``ahb_resp`` = 1, then
both 1), as AHB-Lite requires. An unmapped address reads 0 and ignores word
writes, and a word write to a read-only register is ignored, each with an OKAY
response. IDLE and BUSY transfers get OKAY with no effect. A read returns the
register as it stands in its data phase, so it sees every earlier write.

The register map is given in table 3.

Table 3. Register map

=======  ==========  ======  =====================================================
Offset   Name        Access  Fields
=======  ==========  ======  =====================================================
0x000    ``ID``      RO      0x494C5601
0x004    ``PARAM``   RO      [7:0] ROWS, [11:8] DEPTH, [15:12] channels (8)
0x010    ``CTRL``    RW      [7:0] ENABLE, [8] UNDERFLOW_IE, [9] CREDIT_IE
0x014    ``STATUS``  W1C     [7:0] UNDERFLOW, [15:8] CREDIT_ERR
0x018    ``STATE``   RO      [7:0] APPLIED, [8] CFG_BUSY, [9] CORE_READY,
                             [10] SNAP_BUSY
0x01C    ``SNAP``    WO      a write takes a snapshot of all codeword counters
                             (core-domain register, reads 0)
0x020    ``COUNT0``  RO      codeword count of channel 0 at the last snapshot
...      ...         ...     ...
0x03C    ``COUNT7``  RO      codeword count of channel 7
=======  ==========  ======  =====================================================

Unlisted bits read 0. Every register but ``SNAP`` is in the fabric domain.

4.1 Status
----------

``STATUS.UNDERFLOW[c]`` is set when enabled channel c sends an idle symbol
because no codeword is complete. ``STATUS.CREDIT_ERR[c]`` is set when a word
for channel c is dropped (section 3.1). Both are sticky and cleared by writing
1. If a write of 1 and a new event of the same bit meet in one cycle, the bit
stays set. Events reach ``STATUS`` within 16 ``clk_ahb`` cycles, counted for
``CREDIT_ERR`` from the ``clk_core`` edge that samples the dropped word at the
pins, and for ``UNDERFLOW`` from the bank read of the idle symbol, 13 cycles
before its zero-delay egress cycle. Several events of one bit in that time set
it once.

4.2 Codeword counters
---------------------

Each channel has a 32-bit core-domain counter of codewords whose first symbol
has been read, which wraps and restarts at 0 after a core reset. A write to
``SNAP`` sets ``STATE.SNAP_BUSY``, captures all eight counters in one
``clk_core`` cycle, copies them into ``COUNT0`` to ``COUNT7`` and clears
``SNAP_BUSY``, within 16 ``clk_ahb`` cycles of the write while the core domain
is ready. A codeword start in the capture cycle is not included in that
snapshot. A ``SNAP`` write while ``SNAP_BUSY`` is set is taken with no further
effect. While the core domain is not ready, an access to ``SNAP`` gets ERROR
and a running snapshot is abandoned (``SNAP_BUSY`` clears, ``COUNT`` keeps its
old values).

4.3 Configuration transfer
--------------------------

The applied enables live in the core domain. A transfer copies
``CTRL.ENABLE`` across by a four-phase handshake and then sets
``STATE.APPLIED``. A transfer starts on every write to ``CTRL`` and whenever
either domain leaves reset. ``STATE.CFG_BUSY`` is 1 while a transfer runs or
waits. A transfer waits while the core domain is not ready, so ``CFG_BUSY``
reads 1 from the second cycle in which ``STATE.CORE_READY`` reads 0. A write
to ``CTRL`` during a transfer does not disturb it. Another transfer follows
with the newest value, so the applied enables always end equal to
``CTRL.ENABLE``. A transfer completes within 16 ``clk_ahb`` cycles.

4.4 Interrupt
-------------

``ahb_irq`` is 1 while (``UNDERFLOW_IE`` and any ``UNDERFLOW`` bit) or
(``CREDIT_IE`` and any ``CREDIT_ERR`` bit) is 1, one cycle after the bits.

5 Partition ports
=================

The ports of ``ilv_channel`` are listed in table 4. Every output is driven by a
flip-flop.

Table 4. ``ilv_channel`` ports

====================  =====  =====  ===================================================
Port                  Dir    Edge   Function
====================  =====  =====  ===================================================
``clk_core``          in     north  core clock
``rst_n``             in     north  synchronous reset, low, from the top's pipeline
``in_valid``          in     north  ingress FIFO holds a word
``in_ready``          out    north  the word is taken at an edge with both high
``in_data[63:0]``     in     north  the word
``cfg_enable``        in     north  applied enable
``sts_codeword``      out    north  one-cycle pulse per codeword start
``sts_underflow``     out    north  one-cycle pulse per idle symbol while enabled
``sts_active``        out    north  1 once the delay lines are cleared
``out_slot[19:0]``    out    south  slots, bit 0 first in time
``out_mark``          out    south  codeword start at zero row delay
``out_row0``          out    south  output of row 0
``scan_en``           in     north  shift enable, opens the clock gates
``scan_in[3:0]``      in     north  chain inputs
``scan_out[3:0]``     out    south  chain outputs
====================  =====  =====  ===================================================

``in_ready`` is low while ``rst_n`` is asserted and during the clearing. The
partition drives its egress 10 cycles after the bit-interleaver read, and the
top's egress retiming adds 3 stages. The cycles of ``sts_codeword`` and
``sts_underflow`` are given in the Leedsichthys-ILV specification, section
3.3.
