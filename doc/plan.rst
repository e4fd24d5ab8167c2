Hop retimer specification
=========================

The hop retimer sits between the four torus links of a die and its compute
fabric. The compiler fixes the cycle at which every flit leaves every hop, and
the retimer holds each flit that arrives early until that cycle. A flit that
arrives too late to leave on time is dropped and counted. The block is built
on ASAP7 and runs its core clock ``clk`` at 1.41 GHz (0.709 ns).

The design has two levels. The partition ``hop_port`` serves one link. It is
hardened once and placed four times, as ``u_port_xm``, ``u_port_xp``,
``u_port_ym`` and ``u_port_yp``. The top level ``hop_retimer`` holds the four
partitions, the crossbar, the inject and eject units, the slack ledger and the
register port. Ports and registers are specified in the interface document.

The RTL of A0 is frozen at commit afa9f4f. A later change to it needs a
reason from a report, a review or a failing test, and B0's changes stand
as patches beside it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - hop_port
     - ingress
     - Registers the link flit and the schedule count at the outer edge,
       computes the arrival term of the wait and encodes the flit.
   * - hop_port
     - lookup
     - Reads the flit's schedule entry from four 256x32 single-port macros and
       computes the wait, the route check and the entry check.
   * - hop_port
     - wheel
     - 64 slots of ``WAYS`` ways (2). Occupancy and destination of each slot
       and way are held in flops, flits in twenty 64x64 two-port macros a way.
   * - hop_port
     - egress
     - Corrects the codeword from the crossbar, adds the stored wait to the
       header's cumulative slack and drives the link.
   * - hop_port
     - partition registers
     - Table access, error injection and the partition's counters, on a
       register bus from the top.
   * - hop_retimer
     - crossbar
     - Routes the eight wheel outputs and the inject unit to the four links
       and the eject unit, in dimension order, with a fixed priority.
   * - hop_retimer
     - inject, eject
     - Encodes inject flits. Corrects eject flits, adds the wait and drives
       the eject port.
   * - hop_retimer
     - slack ledger
     - Per-stream record in eight 128x64 two-port macros, updated by a
       read-modify-write pipeline at every eject.
   * - hop_retimer
     - register port
     - Request and acknowledge port on ``mgmt_clk``, carried into ``clk``.
       Holds the top registers and reaches the partitions' registers.

Formats
-------

Flit
~~~~

A flit is 1,088 bits, a 64-bit header in bits 63:0 and 1,024 bits of payload
in bits 1087:64.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 9:0
     - stream
     - Stream ID, the schedule table and ledger address
   * - 41:10
     - injection cycle
     - Schedule count at which the flit was injected
   * - 57:42
     - cumulative slack
     - Sum of the waits of all hops so far, saturating at 65,535
   * - 63:58
     - reserved
     - Carried unchanged
   * - 1087:64
     - payload
     - Carried unchanged

Schedule entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 23:0
     - offset
     - Departure offset, unsigned, added to the injection cycle
   * - 26:24
     - output
     - Output code (table below)
   * - 27
     - valid
     - Entry valid
   * - 29:28
     - reserved
     - Stored, unused
   * - 31:30
     - spare
     - Stored and unused in A0. B0 takes them as the trim.

.. list-table::
   :header-rows: 1

   * - Output code
     - Output
     - Driven by
   * - 0
     - X+
     - ``u_port_xp``
   * - 1
     - X-
     - ``u_port_xm``
   * - 2
     - Y+
     - ``u_port_yp``
   * - 3
     - Y-
     - ``u_port_ym``
   * - 4
     - eject
     - eject unit
   * - 5 to 7
     - none
     - route error

Each partition serves the link of the same code. A flit that arrives on link
X- travels towards X+. Dimension order allows these outputs:

.. list-table::
   :header-rows: 1

   * - Arrived on
     - Allowed output codes
   * - X+ (``u_port_xp``)
     - 1, 2, 3, 4
   * - X- (``u_port_xm``)
     - 0, 2, 3, 4
   * - Y+ (``u_port_yp``)
     - 3, 4
   * - Y- (``u_port_ym``)
     - 2, 4

Any other code is a route error.

SEC-DED codeword
~~~~~~~~~~~~~~~~

A stored flit is a 1,235-bit codeword. Flit word k (k = 0 to 16) is
``flit[64k+63:64k]``. It is coded as a (72,64) word in codeword bits
``[72k+71:72k]``, data in the low 64 bits and the eight check bits above. The
wait (6 bits) is coded as an (11,6) word in bits 1234:1224, data in 1229:1224
and five check bits in 1234:1230.

Both codes have odd-weight columns. Check bit i has the column ``1 << i``. Data
bit j has the j-th value, in increasing order, among the values of the check
width that have an odd weight of three or more. For the (72,64) code these are
7, 11, 13, 14, 19, 21, 22, 25 and so on up to the 64th such byte value. For the
(11,6) code they are 7, 11, 13, 14, 19 and 21. Check bit i is the XOR of the
data bits whose column has bit i set.

The decoder computes the syndrome, the XOR of the columns of all set bits of
the received word. A zero syndrome is a clean word. A syndrome equal to a
column marks a single error in that bit, which is corrected, and the word
counts as corrected. Any other syndrome makes the word uncorrectable. A flit
with any uncorrectable word is dropped and counted once as uncorrectable, and
its corrected words are not counted.

Pipeline
--------

The arrival cycle A is the schedule count in the cycle in which the flit is on
the link-in pins. Both are registered at the same edge. The departure cycle at
this hop is D = injection cycle + offset. The hop latency is L = 12 cycles,
and the wait is w = D − A − L. The schedule count is expected to advance by
one every cycle. The arithmetic is modulo 2\ :sup:`32`, and w is the result
read as a signed 32-bit number.

A flit leaves on the link-out pins in the cycle in which the schedule count is
A + 12 + w, which is D when the count advances by one a cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 1
     - rx
     - Flit, valid and schedule count registered at the outer edge.
   * - 2
     - table
     - The table macros capture the stream ID. The arrival term
       injection cycle − A − L is registered.
   * - 3
     - schedule
     - w formed from the entry's offset, saturated and registered. Output code
       checked against the route, entry valid bit registered.
   * - 4
     - trim
     - A plain register stage in A0. B0 adds the trim here.
   * - 5
     - place
     - Drop checks, slot and way choice, occupancy and destination set.
       Write data, address and enables registered.
   * - 6
     - write
     - The chosen way's twenty macros capture the write.
   * - 7 + w
     - read
     - Both ways of the read slot are read, their occupancy and destination
       registered, sent to the crossbar and cleared.
   * - 8 + w
     - launch
     - Read data registered at the partition's inner edge. The crossbar
       registers each output's grant.
   * - 9 + w
     - cross
     - Crossbar output register in the middle column takes the granted
       codeword.
   * - 10 + w
     - land
     - Egress input register at the receiving partition's inner edge.
   * - 11 + w
     - correct
     - SEC-DED correction registered.
   * - 12 + w
     - tx
     - Wait added to the cumulative slack. Link flit registered.

At zero wait a flit is on the link-out pins 12 cycles after it was on the
link-in pins, which is the latency that the compiler assumes.

Wait and checks
~~~~~~~~~~~~~~~

The schedule stage saturates w at both ends into an 8-bit signed register,
holding −64 for any w below −64 and 63 for any w above 63. All checks and the
slot are taken from this one value, so a very early flit can never wrap to a
legal wait, and B0's trim of at most 3 cannot wrap it either.

At the place stage a flit is dropped, under exactly one cause taken in this
order:

.. list-table::
   :header-rows: 1

   * - Order
     - Cause
     - Condition
   * - 1
     - invalid entry
     - the entry's valid bit is 0
   * - 2
     - route error
     - the output code is not allowed for the link of arrival
   * - 3
     - late
     - w < 0
   * - 4
     - early
     - w > 61
   * - 5
     - slot full
     - no way of the target slot can take the flit

Otherwise it is placed. Each cause has its own counter.

The horizon of 61 comes from the wheel. The occupancy of the target slot is
set at edge 5, and the previous read of that slot is at edge 7 + w − 64, which
must come strictly before edge 5. A flit with w = 62 would be set in the same
edge in which the slot's previous occupants are read and cleared.

Wheel
-----

The wheel has 64 slots and ``WAYS`` ways (2 as built). A free-running 6-bit
read slot counter advances every cycle. At every edge the current read slot is
read in both ways, the occupancy and destination of both ways are registered
and sent to the crossbar one cycle ahead of the codewords, and both
occupancy bits are cleared. A set and a clear of one slot at one edge would
leave the set, but with w at most 61 they never meet.

At the place edge the target slot is the read slot of that edge plus 2 + w,
modulo 64, which is the slot read at edge 7 + w. The way choice takes the
lowest free way of the target slot, provided that no occupied way of that slot
holds a flit for the same output. Otherwise the flit is dropped as slot full.
The rule serves ``WAYS`` = 1 unchanged. A flit placed at one edge is seen by
the way choice of the next flit, so consecutive flits for one slot fill its
ways in order.

Both ways of a slot therefore always leave for different outputs, and no
output of one partition ever gets two flits in one cycle.

Each way stores the 1,235-bit codeword in twenty 64x64 macros (1,280 bits).
A flit with w = 0 is written at edge 6 and read at edge 7, so the register
file must return at one edge the word written at the edge before. A legal
wait never writes and reads one slot at the same edge, so no bypass is
needed.
Bits 1279:1235 are written as zero and never read. The write mask is tied
on. The wait field holds w, in the range 0 to 61.

Egress and eject
----------------

The egress of a partition and the eject unit work alike. They register the
codeword from the crossbar (land), decode and correct all eighteen words
(correct), and add the wait to the cumulative slack of the header, saturating
at 65,535, as they register the outgoing flit (tx). A flit with an
uncorrectable word is dropped. The number of corrected words of each flit that
leaves is added to a counter. The correct stage registers an error flag and an
uncorrectable flag for each word, and the tx stage forms the drop and the
count from them, so that neither reduction over eighteen words shares a cycle
with the decoders.

Crossbar
--------

The crossbar registers one codeword with a valid bit for each of its five
outputs (cross). Its sources are the launch registers of both ways of the four
partitions, each with its output code, and the inject unit. Each output takes
the first valid source for it in this fixed order:

.. list-table::
   :header-rows: 1

   * - Output
     - Sources, highest priority first
   * - X+ (0)
     - xm way 0, xm way 1, inject
   * - X- (1)
     - xp way 0, xp way 1, inject
   * - Y+ (2)
     - xm way 0, xm way 1, xp way 0, xp way 1, ym way 0, ym way 1, inject
   * - Y- (3)
     - xm way 0, xm way 1, xp way 0, xp way 1, yp way 0, yp way 1, inject
   * - eject (4)
     - xm way 0, xm way 1, xp way 0, xp way 1, ym way 0, ym way 1,
       yp way 0, yp way 1

Every other valid source for that output in that cycle loses, is dropped and
adds one to the output's conflict counter. A partition flit whose output is
not in its partition's row is neither taken nor counted; the route check at
the schedule stage keeps such flits out of the wheel. The compiler keeps each output to
one flit per cycle, so conflicts only follow a table error or an upset.

The grants are computed a cycle ahead, from the read-stage valid and output
code of each way and from the inject unit's input register, and registered at
the launch edge beside the codewords, in one copy for each 64-bit slice of
the select. The cross register then only takes the AND-OR of the registered
grants and the codewords, so the priority logic and its fanout are out of
the cycle that crosses the middle column. Conflicts are counted at the same
edge as the grant would have taken effect. The grants have their own
registered copy of the core reset, one edge behind it, like the launch
registers that they follow.

Inject
------

An inject flit enters on ``inject_flit`` with ``inject_valid`` and the link
code ``inject_port`` (0 X+, 1 X-, 2 Y+, 3 Y-). It is registered (edge 1),
encoded with a zero wait field and its grant registered (edge 2), and enters
the crossbar at edge 3. It
leaves on its link at edge 6, six cycles after it was on the inject pins, with
its cumulative slack unchanged. Inject flits cannot go to eject.

Slack ledger
------------

The ledger holds a 64-bit entry for each of the 1,024 streams, in eight 128x64
two-port macros. Stream bits 9:7 select the macro and bits 6:0 the word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - slack sum, saturating at 2\ :sup:`32` − 1
   * - 63:32
     - flit count, saturating at 2\ :sup:`32` − 1

Every flit that leaves on the eject port updates its stream's entry: the
cumulative slack of the flit as it leaves is added to the slack sum, and one
to the flit count. Neither field wraps.

Every operation goes through one read-modify-write pipeline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - r
     - request
     - Operation, stream and value registered. An eject registers its request
       at the edge at which the flit is driven on the eject port.
   * - r + 1
     - read
     - The macro captures the read address.
   * - r + 2
     - data
     - Read data registered.
   * - r + 3
     - update
     - New entry computed and registered with its write address.
   * - r + 4
     - write
     - The macro captures the write.

A write and a read of one word at the same edge read the old data. The update
stage therefore takes the entry from the youngest of the three operations
ahead of it that have the same stream (in the update register, written at the
last edge, or written at the edge of its own read) in place of the read data.
The pipeline never stalls, and every operation sees the effect of all
operations that entered before it.

The operations are an eject update, and the register commands read, clear
(result zero) and write (result given). An eject has priority. A register
command enters the request stage in a cycle with no eject request, and only
one is in flight. Under sustained ejects a register command waits, and the
ledger busy bit stays set.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``. The master drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. The
block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid
while ``reg_ack`` is high. The master then drops ``reg_req``, and the block
drops ``reg_ack`` at the ``mgmt_clk`` edge that samples ``reg_req`` low. The
master must hold address and data while ``reg_req`` is high, and may raise
``reg_req`` again once ``reg_ack`` is low.

The request is carried into ``clk`` as a level through a two-flop
synchronizer, with the address and data held in ``mgmt_clk`` registers, and
the acknowledge comes back the same way with the read data held in ``clk``
registers. Each side takes the held data only after its synchronizer shows the
level, so the data is stable when it is sampled. On an idle port an access
to a top register is acknowledged at the third ``mgmt_clk`` edge after the
one that samples ``reg_req``, and one to a partition register at the third
or fourth, as the phase between the clocks falls. The management side never
raises ``reg_ack`` while ``reg_req`` is low. The port never waits on traffic:
table and ledger accesses are started by a register write and complete
later, shown by a busy bit.

Partition registers are reached over a register bus from the top to each
partition, on ``clk``, registered on both sides of the partition boundary.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 0.709 ns
     - datapath, tables, ledger, counters, registers
   * - mgmt_clk
     - ``mgmt_clk``
     - 5.0 ns
     - register port interface only, asynchronous to clk
   * - shift
     - ``clk``, ``mgmt_clk``
     - 10.0 ns
     - scan shift, mode ``shift``

Each clock domain has its own reset, asserted low: ``rst_n`` for clk and
``mgmt_rst_n`` for mgmt_clk. Each is synchronized in its own domain by two
flops and acts synchronously, because the kit has no scan flop with an
asynchronous reset. In ``test_mode`` the synchronizer is bypassed, so that
the reset pins control the resets directly. The top synchronizes ``rst_n``
once and gives each partition a registered copy.

Core reset
~~~~~~~~~~

While the core reset is asserted, and after it until they end, two sweeps run:
every ledger word is written to zero (128 cycles, eight macros in parallel),
and every schedule entry is written to zero, which clears its valid bit (256
cycles, the four macros of each partition in parallel). The memories come up
with arbitrary contents, and no other initial value is assumed.

The block is ready when the core reset has ended and both sweeps are done. The
minimum length of ``rst_n`` is 300 ``clk`` cycles with ``clk`` running, which
covers the two synchronizer flops, the partition copy and the longer sweep.
A reset of that length sweeps both memories from any start state, and the
links take flits from the fifth ``clk`` edge after the one that first samples
``rst_n`` high, and the inject port from the sixth. After a shorter reset, or
a further reset during the sweeps, the sweeps go on to their end. The inject
port then takes flits by the 263rd ``clk`` edge after the one that first
samples the last reset low, and the links by one edge earlier, or as after a
full reset if that is later. From power-up a shorter reset can leave some
table entries unswept.

A core reset alone, while ``mgmt_clk`` keeps running:

- Clears every pipeline, the wheel occupancy, all counters and all top and
  partition registers, and sweeps both memories. Flits in flight are lost and
  not counted.
- Until ready, ``tx_valid`` and ``eject_valid`` are low, and flits on
  ``link_*_rx_*`` and ``inject_*`` are ignored and not counted.
- A register request that is open stays unacknowledged until the block is
  ready, and is then performed. If it had already been performed before the
  reset, the reset has undone its effect, and it is performed once more.
- If ``reg_ack`` was already high, it falls within four ``mgmt_clk`` edges
  after the reset starts. A master that still holds ``reg_req`` when
  ``reg_ack`` falls gets the access repeated after the block is ready, with a
  second ``reg_ack`` if it keeps ``reg_req`` high and none if it drops it
  during the reset. A master that drops ``reg_req`` while ``reg_ack`` is
  still high has completed the access, and the reset clears its effect like
  that of any earlier access. A new request waits until any repeat has been
  performed, and is then performed and acknowledged with its own data.

Management reset
~~~~~~~~~~~~~~~~

The minimum length of ``mgmt_rst_n`` is 8 ``mgmt_clk`` cycles with
``mgmt_clk`` running. A management reset alone:

- Drops ``reg_ack`` and clears the management side of the handshake. Traffic,
  counters and all ``clk`` registers are untouched.
- A request that is open at the reset may or may not take effect.
- After the reset the port takes a new request once the ``clk`` side has
  dropped its acknowledge, which takes at most three ``clk`` cycles. A request
  raised in the first cycle after the reset is held until then and then
  performed.
- After the reset the first request is sampled at the second ``mgmt_clk``
  edge after the one that first samples ``mgmt_rst_n`` high.

While either reset is asserted ``reg_ack`` stays low, so the port accepts no
transfer while the logic behind it is in reset.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``func`` ``scan_en`` and
``test_mode`` are held at 0, in ``shift`` both at 1. Every flop is a scan
flop. Each partition has eight chains, and the top eight more, of which the
last holds only ``mgmt_clk`` flops. Chains are kept within one clock domain.
The scan ports are declared in the RTL with their outputs tied low, and the
chains are stitched after placement.

Wide pipeline registers are clock gated through a clock gate wrapper with a
test enable, driven by ``scan_en``, so that every gate is open in shift.
A clock gate enable always comes from a register on the gate's own side of
the partition boundary. The crossbar therefore sends the valid of each cross
register a cycle ahead of its codeword, and the egress registers it beside
the land bank that it gates.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Per partition
     - At top
     - Total
   * - fakeram7_256x32 (single port)
     - schedule table, 1,024 streams
     - 4
     - 0
     - 16
   * - fakeregfile_64x64 (two port)
     - wheel, 20 per way
     - 40
     - 0
     - 160
   * - fakeregfile_128x64 (two port)
     - slack ledger, 1,024 streams
     - 0
     - 8
     - 8

Every macro is instantiated through a wrapper in its own file. The kit ships
no usable model of the two register files, so the project has its own
behavioural models. The SRAM timing views are single-corner, so every timing
figure that rests on them is an estimate.

Table macro ``g`` holds streams ``256g`` to ``256g + 255``, addressed by stream
bits 7:0. A lookup reads all four macros with one address and selects the
result with stream bits 9:8. A table access from the register port takes a
cycle in which no flit is looked up.

Floorplan
---------

The die is 605.688 by 423.48 um, a ratio of 1.43. It is built outwards from
the partition outline, and each partition origin is snapped to a grid of
0.192 um, the least common multiple of the M4 and M6 track pitches (0.048
and 0.064 um), so that the partition pins lie on top tracks. The core
starts 1.08 um inside the die edges and ends on whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Holds
   * - Port buffer strip, west and east
     - 8.064
     - the link port buffers
   * - Partition column, west and east
     - 199.8
     - two partitions each
   * - Middle column
     - 189.96
     - crossbar, inject and eject units, ledger, register port, sensor
       keep-out
   * - Margin, south and north
     - 6.912
     - top rows along the die edges
   * - Partition row, south and north
     - 199.8
     - two partitions each
   * - Channel between the rows
     - 10.056
     - top rows between the two partitions of a column

The width is 2 x 8.064 + 2 x 199.8 + 189.96 = 605.688 um and the height
2 x 6.912 + 2 x 199.8 + 10.056 = 423.48 um. The channel is within the limit
of 12 um. A link wire crosses the strip with one port buffer and about 10 um
of wire, which is what the top's 40 ps share of the link budget covers
(Timing constraints, Partition budgets). The middle column must hold the
ledger row, two groups of 50.52 um on either side of the keep-out's column,
149.2 um in all, and its width of 189.96 um leaves about 20 um on each side
of that row for the north-south buses.

.. list-table::
   :header-rows: 1

   * - Instance
     - Link
     - Origin (um)
     - Orientation
   * - ``u_port_xm``
     - X-
     - 8.064, 216.768
     - R0
   * - ``u_port_ym``
     - Y-
     - 8.064, 6.912
     - R0
   * - ``u_port_xp``
     - X+
     - 397.824, 216.768
     - MY
   * - ``u_port_yp``
     - Y+
     - 397.824, 6.912
     - MY

The east copies are mirrored, so that each partition has its link pins on its
outer edge, facing a port buffer strip, and its crossbar pins on its inner
edge, facing the middle column.

Partition outline
~~~~~~~~~~~~~~~~~

The register files and table macros block M1 to M4, and the horizontal
layers are M2, M4 and M6. A vertical cut through a wheel column therefore
crosses M6 over the whole height of the partition, but M2 and M4 only in the
band between the banks. At a height of 199.8 um such a cut has 6,211 free
tracks after the supply straps (1,958 on M2, 1,827 on M4 and 2,426 on M6),
and each micron of band adds about 55.

Every vertical cut must carry its east-west wires within 70% of its tracks.
The innermost wheel column carries 3,560 planned wires, the read data of both
ways and the egress flit, which need 5,086 tracks. The placed design crosses
the worst cut with 4,268 nets (run P18), which need 6,097. The two banks take
112.4 um of the height (two macros of 28 um and a gap of 0.2 um each), so the
height sets the band. The first outline, 199.8 by 190.08 um, left its worst
cut 5,908 tracks, and its placement put 4,312 nets across it, 73.0% (run P1).
At 199.8 um the band is 87.34 um, above the 75 um that the floorplan script
requires, and the worst placed cut is at 68.7%, with about 2 um of band in
hand.

From the outer edge, the width holds the rx strip (11.99 um), the two table
columns with their pin channel (22.72 um), a gap of 3.96 um, the five facing
pairs of the wheel (117.92 um) and the inner strip (43.22 um).

Cells and macros take 21,440 um2 of the 39,920 um2 core in P18, 10,768 um2
of macros and 10,672 um2 of cells, which is 53.7%. The specification's 62%
would need 34,580 um2, a height of about 173 um at this width. A wheel cut
would then lose some 27 um of band and keep about 4,700 tracks, against the
6,097 that the nets of P18 need. The band would be 60.6 um, under the 75 um
of the Design review's fix R1, which the floorplan script refuses, so this
case was counted and not built.

Taking the area from the width instead keeps the height and the cuts. The
rx strip, the table columns and the wheel are set by their macros and pins
(156.58 um), so the inner strip would narrow from 43.22 um to 16.5 um, or
3,297 um2. In P24 that strip holds 3,327 um2 of cells (24,519 instances,
taps and fillers not counted), more than it would keep, and the launch and
land registers among them must stay beside the crossbar pins. A trial at
that width (run P25) placed its worst cut at 71.3% and doubled the overflow
of the global routes, which then ended in an error. Halving the pin
channels to widen the strip again (run P26) kept the cuts within 70% but
overflowed the channels. The utilization target is therefore open, and
stands in the sign-off pending list.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

Positions are given for the unmirrored copy, with the outer edge at x = 0.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - rx strip
     - 0 to 11.99
     - rx and tx registers, level with the band
   * - Table columns
     - 11.99 to 34.71
     - tables 0 and 1 at the foot of the north bank, 2 and 3 at the head of
       the south bank, with a 6 um pin channel between the two columns
   * - Wheel
     - 38.66 to 156.58
     - north bank (slices 0 to 9) and south bank (slices 10 to 19), ten
       columns of two macros each, and the band between them
   * - Inner strip
     - 156.58 to 199.8
     - launch, land and count registers, beside the crossbar pins

A column of the wheel holds both ways of one slice, with way 0 next to the
band and 0.2 um between the two ways, so that their M4 obstructions keep
their spacing. The columns stand in facing pairs 1.08 um apart. The west
column of a pair is mirrored, so that the pins of both face a 6 um pin
channel between them, and the south bank is flipped, so that its pins face
the band as well. Each macro origin puts the M4 pins on M4 tracks and lies
on the placement site. A soft placement blockage over each pin channel, of
the wheel and of the tables, keeps logic out of it and leaves room for ties
and buffers.

Two inclusive regions hold port registers beside their pins, and other cells
may share them:

- the tx bank, in the band within 24 um of the outer edge. Left to the
  placer, it stood up to 133 um from its pins (run T10), and a region that
  took the rx bank too overflowed the global routes beside the tables (run
  P14).
- the schedule count register, in the band within 20 um of the inner edge,
  since the top brings the count there from the south edge of the die (run
  T11).

The rx bank and the launch and land registers are placed freely. Fenced into
the edge strips, they pushed the port buffers out (run P1).

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - y (um)
   * - ``rx_valid``, ``rx_flit``
     - outer
     - M4
     - 44.90 to 154.90
   * - ``tx_valid``, ``tx_flit``
     - outer
     - M6
     - 44.90 to 154.90
   * - ``xb_out_code`` bits 0 to 639 (way 0, north bank)
     - inner
     - M4
     - 143.57 to 198.80
   * - ``xb_out_code`` bits 640 to 1234 (way 0, south bank)
     - inner
     - M4
     - 1.00 to 56.23
   * - ``xb_out_code`` bits 1235 to 1874 (way 1, north bank)
     - inner
     - M6
     - 127.57 to 198.80
   * - ``xb_out_code`` bits 1875 to 2469 (way 1, south bank)
     - inner
     - M6
     - 1.00 to 72.23
   * - ``xb_in_next_valid``, ``xb_in_code``
     - inner
     - M4
     - 56.23 to 143.57
   * - ``clk``, ``rst_n``, ``sched_count``, ``cfg_*``, ``ready``,
       ``link_id``, ``xb_out_next_*``, scan ports
     - inner
     - M6
     - 72.23 to 127.57

Pins keep 1 um from the north and south edges, because the router's vias
beside a corner pin reach past the die. Pins avoid the supply straps of
their layer. The partition routes on M2 to M6.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Span (um)
   * - Links X- and Y-
     - west, beside ``u_port_xm`` and ``u_port_ym``
     - M4 (rx), M6 (tx)
     - level with the partition pins
   * - Links X+ and Y+
     - east, beside ``u_port_xp`` and ``u_port_yp``
     - M4 (rx), M6 (tx)
     - level with the partition pins
   * - Inject
     - north, west half of the middle column
     - M5 and M7
     - x 212.86 to 302.34
   * - Eject
     - north, east half of the middle column
     - M5 and M7
     - x 303.34 to 392.82
   * - ``clk``
     - south centre
     - M5
     - x 302.54 to 303.14
   * - Register port, ``mgmt_clk``, ``mgmt_rst_n``
     - south, west of ``clk``
     - M5
     - x 262.84 to 300.84
   * - ``rst_n``, ``sched_count``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - south, east of ``clk``
     - M5
     - x 304.84 to 342.84

A link pin lies on the die edge level with the partition pin that it feeds,
on the same layer, so that its wire crosses the strip straight. North and
south pins are spread evenly over free tracks, clear of the supply straps.
Where a row uses M5 and M7, each layer takes a share of the pins in
proportion to its free tracks and spreads them over its own tracks, so that
no two pins of a layer stand on neighbouring tracks (at 48 nm apart on M5,
the router found no room for their vias and left inject and eject nets open
in run T27). The north rows have 2,944 free tracks for 1,091 and 1,089
pins. The top routes on M2 to M7, and M8 and M9 carry only the supply.

Sensor keep-out
~~~~~~~~~~~~~~~

The sensor cluster of 40 by 40 um and its halo of 2 um are kept free as a
square of 44.16 um, from (280.704, 237.696) to (324.864, 281.856), each edge
snapped outwards to the 0.192 um grid. Its centre is that of the middle
column, 48 um north of the die centre, beside the lower part of the north
partitions. It is a hard placement blockage and a routing obstruction on M1
to M5, so that only M6 and M7 pass over it. The rows that enter it end at its
edges. So do the rows just above and below it, since their outer rails
would otherwise be cut off from the straps there. A soft blockage 6 um wide
around it keeps cells off its edges, where the wires that turn round it meet
the pins of the cells beside it. At 3 um (runs T10 and T19 to T22) the last
router violations of each run sat at its corners, and from T19 on the
repair on routed wires could not close them.

Ledger
~~~~~~

The eight 128x64 register files stand near the north edge in two groups,
west and east of the keep-out's column and 2 um from it, with the eject unit
between them. A group is two facing pairs 1.08 um apart. A pair shares a pin
channel of 8 um, where the write data and addresses of both macros meet, and
the west macro of a pair is mirrored. A channel of 4.8 um left 965 router
violations on M4 at the ledger pins (run T4). The rows are cut out of each
channel, so that no cell stands where the grid keeps its straps out. Under
a soft blockage alone, the clock tree and repair put buffers there, one of
them 4.2% below VDD (run T17). The ledger spans x 228.184 to 377.384 um and y 369.84
to 403.44 um, which leaves a band of 20 um along the north edge for the
inject and eject port registers. No vertical cut crosses both the ledger and
the keep-out, which together would take its east-west tracks over the
budget.

The flow and sign-off read a copy of the kit's abstract of the 128x64
register file whose M4 supply stripes start and end 96 nm inside the macro,
as those of the 64x64 abstract do. The kit's stripes come 24 nm from the
signal pins and broke the spacing rule there (run T9). Pins, obstructions
and size are the kit's.

Cut track counts
~~~~~~~~~~~~~~~~

The partition's cut report counts, every 2 um from the outer edge, the free
tracks of M2, M4 and M6 after macro obstructions and supply straps, the
wires of the plan (the egress flit, the read data of each macro west of the
cut and the write data of each slice east of it), and the nets of the
placed design whose pins lie on both sides. The table gives the worst cut of
each region in run P18. The worst planned cut is 57.3%, at x = 153 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Worst cut x (um)
     - Free tracks
     - Planned wires
     - Placed nets
     - Share
   * - rx strip
     - 9
     - 11,029
     - 2,325
     - 2,272
     - 20.6%
   * - Table columns
     - 19
     - 7,427
     - 2,325
     - 2,547
     - 34.3%
   * - Wheel pair 0
     - 55
     - 6,211
     - 2,453
     - 3,235
     - 52.1%
   * - Wheel pair 1
     - 67
     - 6,211
     - 2,709
     - 3,721
     - 59.9%
   * - Wheel pair 2
     - 91
     - 6,211
     - 2,965
     - 4,107
     - 66.1%
   * - Wheel pair 3
     - 115
     - 6,211
     - 3,221
     - 3,911
     - 63.0%
   * - Wheel pair 4
     - 151
     - 6,211
     - 3,477
     - 4,268
     - 68.7%
   * - Inner strip
     - 165
     - 11,029
     - 3,560
     - 4,111
     - 37.3%

The top's cut report counts the free tracks of the layers that cross each cut,
the vertical layers M3, M5 and M7 for a cut across the middle column and the
horizontal M2, M4 and M6 for one along it, against the wires of the plan. A
bus is the 1,235-bit codeword and its valid bit, 1,236 wires, and 250 control
wires come besides. The sources of each output are merged before its bus
turns, so a cut across the column meets the Y+, Y- and eject buses, 3,958
wires. A cut along it meets those three and the two X crossings in its north
half, 6,430 wires, and the three merges in its south half. A cut at the
column's edge meets the 3,843 crossbar-side pins of the partition there. The
figures are those of the floorplan of run T17, in which all cuts are within
the budget.

.. list-table::
   :header-rows: 1

   * - Cut
     - At (um)
     - Free tracks
     - Wires
     - Share
   * - Across, channel
     - y 211.74
     - 11,220
     - 3,958
     - 35.3%
   * - Across, sensor band
     - y 259.78
     - 9,163
     - 3,958
     - 43.2%
   * - Across, sensor band at its south edge
     - y 238.20
     - 9,163
     - 3,958
     - 43.2%
   * - Across, ledger row
     - y 386.64
     - 9,289
     - 3,958
     - 42.6%
   * - Along, west or east edge, either half
     - x 209.86, 395.82
     - 12,411
     - 3,843
     - 31.0%
   * - Along, sensor centre, north half
     - x 302.78
     - 10,231
     - 6,430
     - 62.8%
   * - Along, sensor centre, south half
     - x 302.78
     - 12,135
     - 3,958
     - 32.6%
   * - Along, ledger west or east, north half
     - x 232.33, 331.04
     - 10,691
     - 6,430
     - 60.1%
   * - Along, ledger west or east, south half
     - x 232.33, 331.04
     - 12,135
     - 3,958
     - 32.6%

The ledger's pin channels have lost their rows since T17, which changes no
track of these cuts.

The register files and table macros are known only by their abstract views,
so their obstructions in these counts, like any figure here that rests on
them, are estimates.

Power grid
----------

The two levels have separate grids. The partition's supply pins are its M6
straps, and the top's M7 straps land on each of them.

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of a net (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - row
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 2.7
   * - M6
     - horizontal straps, VDD and VSS 0.096 um apart, the supply pins
     - 0.288
     - 5.4, and 2.7 over the wheel banks
   * - M5 over each macro
     - seven straps a net, a pair astride the centre line
     - 0.216
     - 1.08

The grid connects M1 to M2, M2 to M5 and M5 to M6. The register files drew
12.6 mA a net each in the drop analysis, and the drop along M6 from the
landings to them was half of the partition's drop (run I1), so each wheel
bank has a second pair of M6 straps halfway between those of the core. They
stop at the banks, where the cuts can spare their tracks. P18 has 58 M6
straps a net.

The M5 pairs stand every 2.7 um. At 5.4 um the clock leaf buffers at the
ends of rows beside the register files were up to 5.4 um of rail from a
strap, and the partition's drop was 0.97% on VDD and 1.08% on VSS (P18).
At 2.7 um it is 0.38% and 0.64% (P22 and P23). The VSS miss of P23 sat at
two leaf buffers of register file clocks at a row end, 1.4 um of rail from
the pair. After the clock tree is built, every buffer that drives memory
clock pins alone is moved onto the nearest strap pair within 3 um, and the
drop is 0.38% and 0.47% (P24).

The register files and tables have their supply pins on M4. Their grid,
with a halo of 1 um, connects M4 to M5 and M5 to M6. At a width of 0.216 um
the vias are bars of eight cuts. The drop analysis feeds each M4 pin at its
centre, hence the pair of straps there, and an eighth pair would cover the
signal pins of a flipped macro.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of a net (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - row
   * - M5
     - vertical straps outside the partitions
     - 0.12
     - 4.32
   * - M6
     - horizontal straps outside the partitions
     - 0.288
     - 8.64
   * - M7
     - vertical straps over the whole die, VDD and VSS alternating every
       3 um
     - 0.544
     - 6
   * - M8
     - horizontal straps over the whole die, alternating every 5 um
     - 1.6
     - 10
   * - M9
     - vertical straps over the whole die, alternating every 5 um, the
       supply pins
     - 1.6
     - 10

The grid connects M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to
M9. The vias from M6 to M7 take a cut pitch of 0.078 um and those from M8 to
M9 one of 0.114 um, because the default vias stand too close for the rule
deck. The partitions' grid connects their M6 straps to each M7 strap that
crosses them, with the same vias. The ledger's grid, with a halo of 1 um,
connects the register files' M4 pins to the core M5 straps.

A VDD strap of M7 lies on the die's centre line, so the east copies, mirrored
about that line, are fed at the same points of their M6 straps as the west
ones. The pitch of 6 um a net is within the 15 um that the Design review
asks (R10). At 12 um the drop along the partitions' M6 straps between
landings alone came to 0.6% on VSS (run I1). M8 and M9 follow the bumps,
so that every bump has a strap of its own net under it on both layers.

Three keep-outs stand while the grid is built and are removed before the
pins are placed, so that the router may use those layers there:

- M6 over each port buffer strip beside a partition, because the link wires
  take nearly all M6 tracks there.
- M5 and M6 in a band of 4 um beside each partition's inner edge, where via
  stacks down to the rails would stand in the way of the crossbar wires on M4
  and M6.
- M5 and M6 in the ledger's pin channels. Via stacks there left over a
  thousand router violations at the M4 pins (runs T4 and T7). The channels
  hold no rows (Ledger), so no cell needs a supply there.

The port buffer strips take M5 straps like the middle column. Each partition
M6 strap that ends on the outer edge, in a gap of the link pins, is continued
across the strip to the core edge at the same width, with vias up to the M7
straps and down to the strip's M5 straps of its net, of the kinds that the
grid already uses. In T17 the strips were fed by a pair of M3 straps each,
and their cells came 29% below VDD. With the strip straps no strip cell is
among those more than 1.5% below VDD (T19).

Drop budget
~~~~~~~~~~~

The static drop limit of 3% per rail is shared out as 0.5% inside the
partition and 2.5% at the top, and the two figures add. Each level's
sign-off takes its supply sources as follows:

- The partition is fed at the points where the top's M7 straps cross its M6
  straps, given in the partition's frame, 3,886 points of which 1,972 are on
  VDD and 1,914 on VSS (floorplan of T17). They are listed by a script on the
  top's floorplan, which also checks that all four copies are fed at the same
  points, so that one partition run serves all four. The drop along the M6
  straps between landings is thereby counted at the partition.
- The top is fed from a bump pattern on M9. Each rail has a bump every 50 um
  in both directions, VDD and VSS bumps lie 25 um apart in both directions,
  and no pad of 16 um comes within 8 um of the die edge. Each pad feeds its
  strap at five points 3 um apart, which gives 88 bumps and 440 points a
  rail. The top takes each partition's power from the partition's own
  sign-off run.

For the drop, the sign-off adds the specification's figure for each macro
(1.1 mW a 64x64 register file, 0.9 mW a 256x32 table and 1.4 mW a 128x64
register file) to the power that its Liberty view gives at the workload.
The macros have abstract and typical views only, so the drop at them is an
estimate.

Clock structure
---------------

``clk`` enters at the south centre of the die on M5, alone within 0.3 um of
the centre line, and ``mgmt_clk`` among the register port pins west of it.
Both levels build their trees with the same settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Buffers
     - BUFx4, BUFx8, BUFx12f, BUFx16f and BUFx24, SLVT
   * - Sink clustering
     - on
   * - Skew bound
     - 25 ps
   * - Clock routing layers
     - from M5 up (M5 and M6 in the partition, M5 to M7 at the top),
       estimated with the resistance of M5
   * - Timing repair in the tree builder
     - off, repaired after the tree

The clock wires run on M5 and above, whose resistance is a third of the
platform's clock estimate, and the SLVT buffers keep the latency near 210 ps,
because each port path pays the derates on it. Without the bound the tree
builder spends skew on slack, and the port registers drift from the mean
arrival that the port budgets count from.

The register files and table macros of both levels stay sinks of the register
tree, and the tree builder balances their clock pins with those of the
registers. Hung on the built tree by separate buffers, the partition's
register files came 20 to 70 ps late and loaded its trunks.

Once the tree stands, each level reads its constraints again with
propagated clocks, so that the port budgets count from the tree's mean
arrival. Timing repair then runs for setup, for hold without RVT buffers,
and for setup again. The tree of ``scan_en`` is repaired with its case
analysis lifted, because its slew is held to the limit in both modes. The
repair on routed wires holds ``scan_en`` like the functional constraints and
lifts it for a last round of slew and load repair alone, since with the
enable free its rounds spent themselves on scan paths, which only shift mode
times (run T19). At the top that repair aims 15 ps above the period, since
sign-off's extraction read the long schedule count nets from the south edge
to the north partitions about 10 ps slower than the flow (run T28); the
partition's aims 5 ps above it.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Clock buffers
     - Clock gates
     - Scan flops
   * - ``hop_port``
     - P18
     - 417
     - 44
     - 13,196
   * - ``hop_retimer``
     - T17
     - 709
     - 43
     - 14,382

Clock gates
~~~~~~~~~~~

The clock gates are integrated gates behind the clock gate wrapper. Their
test enable is ``scan_en``, which opens them all in ``shift``, and the enable
of each comes from a register on the same side of the partition boundary.

Partition clock pin
~~~~~~~~~~~~~~~~~~~

The partition's ``clk`` pin lies on M6 at the inner edge, 96.66 um above the
partition's south edge. Its slow view gives the insertion from that pin as
183 ps to the earliest register and 221 ps to the latest at a sharp clock
edge, and 190 and 228 ps at a clock slew of 40 ps (P18). The top's tree
builder meets the pin at the time that puts the latest of them level with
the top's registers.

Every register on a port path must be clocked within 20 ps of its level's
mean arrival, the figure that the port budgets assume (Timing constraints,
Partition budgets). The tree builder meets each partition's pin so that the
partition's latest register is level with the top's registers, which leaves
the partition's mean early. In T17 the partitions' registers came 19 to
26 ps before the mean of the top's registers at the slow corner and their
port registers up to 34 ps. The top therefore gives each partition's clock
pin a buffer of its own, about 1 um outside the pin, once the tree is built.

The buffer is chosen twice. After the global route it becomes the one of
BUFx2 and BUFx3 at the three threshold voltages that brings the partition's
registers nearest the target at both corners. After detailed routing it
may change threshold voltage alone, which keeps its outline, its pins and
its wires, on extracted parasitics and ahead of the routed repair. Each
choice compares the top's mean register arrival with the pin's arrival plus
the partition's own mean from its pin. The partition's flow writes that mean
for each corner at pin slews of 0, 20, 40 and 60 ps beside its views (210.4
ps slow and 142.1 ps fast at 20 ps, P24), and the top interpolates at the
pin's slew. The target puts the partition's registers 7 ps before the top's.
The port registers of a partition lie from about 7 ps before its mean to
16 ps after it, and the X partitions sat 7.5 ps early in T29 with their
crossing paths into the top at 15.6 ps of setup.

A fixed rule on the buffer did not hold. With a BUFx3 SLVT at every pin the
Y partitions' port registers came up to 22.8 ps early (T29). The rebuild T30
put the top's registers 10 ps later through the wires of one trunk (a branch
of 48 fF where T29 had 45), while the pins stayed where they were, so every
partition then came 11 to 15 ps early. On the global routes of T31 the
partitions read about 20 ps earlier against the top's registers than on the
extracted wires, so the first choice took the slowest BUFx2 at every pin
and the trim on extracted wires undid most of it. It gives the following
figures.

.. list-table::
   :header-rows: 1

   * - Partition (T31)
     - Buffer
     - Mean off the top's, slow / fast (ps)
     - Worst port register, slow / fast (ps)
   * - ``u_port_xm``
     - BUFx2 SLVT
     - −2.9 / +0.7
     - +13.6 / +16.6
   * - ``u_port_xp``
     - BUFx2 SLVT
     - −2.3 / +1.2
     - +14.2 / +17.1
   * - ``u_port_ym``
     - BUFx2 LVT
     - −4.9 / −7.1
     - −12.1 / −14.3
   * - ``u_port_yp``
     - BUFx2 LVT
     - −5.9 / −8.0
     - −13.1 / −15.2

The X partitions end nearer the top's mean than the target, since the
global routes chose the BUFx2 for them and SLVT is its fastest. The trim
can move a pin by about 4 to 14 ps at the slow corner, and RVT and LVT add
more delay at the slow corner than at the fast one, so a pin that the trim
cannot reach stays where it is and the project's clock check reports it.

Scan chains
~~~~~~~~~~~

Each flop is swapped for its scan twin after the floorplan, and the chains
are stitched by location after the first global placement. Spare flops are
in the chains. A chain holds the registers of one clock alone. At the top the
clock of each register is found by tracing its clock pin back through
buffers and clock gates to a port.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Ports
     - Clock
     - Flops a chain
   * - 0 to 31
     - ``hop_port``, eight in each copy
     - ``scan_in[7:0]``, ``scan_out[7:0]`` of the partition, at the top 0 to
       7 for X-, 8 to 15 for X+, 16 to 23 for Y- and 24 to 31 for Y+
     - clk
     - 1,649 or 1,650 (P18)
   * - 32 to 38
     - ``hop_retimer``
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - clk
     - 2,042 (T17)
   * - 39
     - ``hop_retimer``
     - ``scan_in[39]``, ``scan_out[39]``
     - mgmt_clk
     - 88 (T17)

The 40 chains hold 67,166 flops. A partition's chain takes a band of rows,
runs out from the inner edge along its upper half and back along its lower
half, so that both ends lie near the scan pins. A top chain on ``clk`` takes
one of seven vertical strips of those registers, runs north along its west
half and back south along its east half, and ends near the scan pins on the
south edge. A chain never ends on the first stage of a synchronizer, whose
capture from the other clock would reach the scan output. The output of each
top chain passes an AND with the scan enable of its last flop, so that it
holds 0 in ``func`` as the RTL ties it (run T15). The partitions' chains
reach the top's ports through the RTL's gates on ``scan_en``.

B0 revision
-----------

A0 ships unchanged. B0 keeps everything below M1, the placement and the clock
tree, and only rewires spare cells. Its two changes are patches of the RTL,
each applicable alone.

1. Trim. The spare entry bits 31:30 give a trim t of 0 to 3 cycles. The trim
   stage registers w + t in place of w, and the place stage takes every check,
   the slot and the stored wait from it. A flit then leaves t cycles later, is
   late when w + t < 0 and early when w + t > 61, and the egress adds w + t to
   the cumulative slack. Two spare flops carry t from the schedule stage to
   the trim stage. The trim is pending the compiler team's approval.
2. Ledger saturation. The status bit ``LEDGER_SAT`` is set whenever the sum
   of an eject update exceeds the range of either ledger field, so that the
   field is held at all ones, and is cleared by writing one to it. An update
   that lands exactly on all ones does not set it.
   A set and a clear in the same cycle leave it set. A0 reads the bit as 0.
