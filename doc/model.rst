Protocol models
===============

The slot protocol of the wheel and the read-modify-write pipeline of the slack
ledger are each checked by a small Murphi model, cycle by cycle, at the
smallest size at which requests collide. Each rule of a model is one edge of
``clk``, and each model carries its own reference beside the design state. The
models are ``model/wheel.m`` and ``model/ledger.m``.

``make model`` runs them outside CI. It needs the Debian package ``rumur``,
which turns each model into a C verifier that is compiled with
``cc -O2 -mcx16`` and run on eight threads. Every configuration below is a
copy of a model with one or two constants changed, built under
``build/model/``, with its log. A configuration that must hold fails the
target unless the verifier reports no error. A configuration that must fail
is run on one thread, so that its trace is the shortest one and the same on
every run, and it fails the target unless the verifier stops on the named
check.

Wheel model
-----------

The model follows one partition from the schedule register to the read of the
slot. At each edge at most one flit enters the schedule register with a wait,
a trim, an output, a route flag and an entry-valid flag, all chosen freely.
The trim stage adds the trim, and the place stage makes the drop checks, the
slot and way choice and the occupancy and destination set, all from the
occupancy before the edge. The write stage stores the flit in its way one edge
later, and at every edge the read slot is read in both ways and its occupancy
cleared. A free-running read slot counter advances at every edge.

The stored word of a way holds the name of its flit and the wait field, in
place of the codeword. A placed flit is named by the read slot of its place
edge, which is unique among the flits in the wheel because none stays longer
than one turn.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - slots
     - 64
     - 5
   * - horizon (slots − 3)
     - 61
     - 2
   * - ways
     - 2 (1 allowed)
     - 2, and 1 in one run
   * - outputs
     - up to 4 per link
     - 3, interchangeable
   * - saturated wait
     - −64 to 63
     - −1 to 4 in A0, −4 to 4 in B0
   * - wait at the schedule stage
     - any
     - one beyond each saturation end
   * - trim
     - 0 (A0), 0 to 3 (B0)
     - 0 (A0), 0 to 3 (B0)

Five slots is the smallest wheel in which three flits can aim at one slot
(waits 2, 1 and 0 in consecutive cycles), so that both ways of a slot are
taken and a flit for a third output finds it full. With four slots only two
flits can meet. The saturation ends keep the design's margins, so the low end
lies one below −3 in B0 and the high end two above the horizon, as 63 does.

The reference takes the wait before saturation plus the trim. It drops a flit
under the first cause in the order of the specification (invalid entry, route
error, late, early), and otherwise expects it to leave at edge 7 + w + t
after its arrival. A slot-full drop is correct only when the flits that the
reference holds for the same departure edge already fill every way or include
one for the same output.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Message
   * - Every occupied way holds exactly one placed flit, with that flit's
       output and, from its write edge on, its name.
     - every occupied way holds exactly its own flit
   * - No write lands on a way whose flit has not left.
     - write over a flit that has not left
   * - Every flit that is read leaves at its own departure edge, from its own
       way, with its own output and wait field.
     - flit leaves at the wrong cycle, flit leaves from a way it does not
       own, flit leaves for the wrong output, flit leaves with the wrong
       stored wait, flit leaves that was never placed
   * - No placed flit stays past its departure edge.
     - placed flit missed its departure cycle
   * - Every flit is placed or dropped under exactly the reference's cause,
       and slot full only when the slot is full.
     - drop counted under the wrong cause, slot-full drop of a flit that fits,
       flit placed into a full slot
   * - The ways of a slot hold different outputs, so no output gets two flits
       from one partition in one cycle.
     - ways of a slot hold different outputs
   * - Every state has a successor that differs from it.
     - deadlock

.. list-table:: Runs
   :header-rows: 1

   * - Configuration
     - Change
     - States
     - Rules fired
     - Time
     - Result
   * - ``wheel``
     - none (A0)
     - 345,015
     - 5,865,255
     - 9 s
     - no error
   * - ``wheel_one_way``
     - ``WAYS`` = 1
     - 138,015
     - 2,346,255
     - 2 s
     - no error
   * - ``wheel_b0``
     - trim 0 to 3, two outputs
     - 994,545
     - 58,678,155
     - 86 s
     - no error
   * - ``wheel_horizon_62``
     - horizon = slots − 2
     - 20,594
     - 44,700
     - 1 s
     - counterexample, as required

The B0 run has two outputs so that it finishes in well under five minutes
(with three it takes 209 s for 2,041,650 states). The trim changes only the
wait that reaches the place stage, and the A0 run covers every such wait with
three outputs.

The model leaves out the rx and table stages, which only delay the flit, so
the schedule count and the table read are not modelled, and the stages from
launch to tx, which follow the read at a fixed distance. It has no crossbar,
no other partition and no output conflict, and no SEC-DED codeword. Counters
are not modelled beyond the one cause of each flit, so their saturation is not
checked. Reset, table writes during traffic and error injection are left out.
A flit with an invalid entry or a route error enters with no wait and no
output, because the place stage reads neither for it.

Decisions
~~~~~~~~~

The specification does not say which wins when the place edge sets a way of
the slot that the same edge reads and clears. The model applies the set after
the clear, so the set wins. With w ≤ 61 the two never meet on one slot, which
the ``wheel`` run confirms, and the partition RTL uses the same order.

The write of a way lands one edge after the place edge, and the read at
edge 7 + w never meets a write of the same slot in one edge for any legal
wait (that would need w = −1 or 63). The wheel therefore needs no
write-to-read bypass, but the register file must return at edge e + 1 a word
written at edge e, which is the case for w = 0.

The stored wait field is the trimmed wait w + t, and the reference checks it
against the true wait at every read.

Counterexample at w = 62
~~~~~~~~~~~~~~~~~~~~~~~~

With the horizon at slots − 2 (62 at full size) the model stops on
"slot-full drop of a flit that fits" after this trace:

.. list-table::
   :header-rows: 1

   * - Model edge
     - Stimulus
     - Effect
   * - 1
     - flit A, w = 0, output O
     - A enters the schedule register.
   * - 2
     - none
     -
   * - 3
     - flit B, w = slots − 2, output O
     - A is placed, and B enters the schedule register.
   * - 4
     - none
     - A is written.
   * - 5
     - none
     - B reaches the place stage in the edge that reads A's slot. The way
       choice still sees A, and B is dropped as slot full although it would
       leave one turn after A.

With the clear applied after the set instead, the same wait loses the flit
without a count. The testbench turns this into two directed runs on one
partition, from an empty wheel, with every flit for the same allowed output:

.. list-table::
   :header-rows: 1

   * - Run
     - Link-in cycle c
     - Link-in cycle c + 2
     - Link-in cycle c + 3
     - Expected
   * - w = 62
     - flit A, w = 0
     - flit B, w = 62
     -
     - A leaves at c + 12. B is dropped and counted once as early. No slot-full
       count.
   * - w = 61
     - flit A, w = 0
     -
     - flit B, w = 61
     - A leaves at c + 12. B is placed in way 0 of A's slot at edge c + 8 and
       leaves at c + 76. No drop count.

Ledger model
------------

The model follows the ledger pipeline of the specification: request, read,
data, update and write, with the two registers of earlier writes (written at
the last edge, and written at the edge before it) that feed forwarding. At
each edge an eject of either stream, with a slack of 0 or 1, may enter the
request stage. Between edges a register read, clear or write may be issued
while busy is clear. It waits in a pending register, sets busy, and enters
the request stage at the first edge with no eject. Busy clears at the update
edge of the command. The macro's read port takes the word as it was before
the write of the same edge.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - streams
     - 1,024 in eight macros
     - 2 in one, interchangeable
   * - slack sum field
     - 32 bits
     - 2 bits (0 to 3)
   * - flit count field
     - 32 bits
     - 2 bits (0 to 3)
   * - eject slack
     - 16 bits
     - 1 bit
   * - register write value
     - any
     - all ones, or slack sum 2 and count 1

The reference applies each operation whole, with the same saturating rule, in
the order in which operations enter the request stage. The model drops read
data that a forwarded result will replace, and earlier writes that no
operation in flight can still take, to keep the state space small.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Message
   * - Every register read returns the reference's entry.
     - register read returns the wrong entry
   * - The memory equals the reference whenever no operation is in flight.
     - memory matches the reference when the pipeline is empty
   * - Busy is set exactly while a command is pending or in the request, read
       or data stage, so at most one is in flight.
     - at most one register operation in flight
   * - From every state a state with busy clear can be reached, so a command
       completes whenever the ejects leave a free cycle.
     - register operation completes
   * - No field is written out of its range, so none wraps.
     - write of out-of-range value
   * - Every state has a successor that differs from it.
     - deadlock

.. list-table:: Runs
   :header-rows: 1

   * - Configuration
     - Change
     - States
     - Rules fired
     - Time
     - Result
   * - ``ledger``
     - none
     - 5,992,406
     - 34,331,358
     - 140 s
     - no error
   * - ``ledger_no_read_edge_forward``
     - no forwarding from the write at the read edge
     - 175,913
     - 264,933
     - 0 s
     - counterexample, as required

Most of the time of the ``ledger`` run goes to the reachability check of busy;
the state space itself is explored in about 20 s.

The model leaves out the reset sweep (the memory starts at zero, as after it),
the register port handshake and its synchronizer, the two 32-bit data
registers (a write gives the whole entry), B0's ``LEDGER_SAT`` bit and the
eject datapath.

Decisions
~~~~~~~~~

A register read has no write, so its result is not a forwarding source in the
model. Taking it as one is also correct, because it equals the entry at that
point. That form was run once without the data reduction above and found no
error in 17,053,440 states. Clear and write commands take no read data.

Counterexamples
~~~~~~~~~~~~~~~

Without the forwarding from the write at the edge of an operation's own read,
the model stops on "memory matches the reference when the pipeline is empty".
The first eject is written at the edge at which the second is read, the read
returns the old entry, and the first eject is lost.

.. list-table::
   :header-rows: 1

   * - Model edge
     - Stimulus
     - Effect
   * - 1
     - eject of stream S, slack 0
     - first eject in the request stage
   * - 2, 3
     - none
     -
   * - 4
     - eject of stream S, slack 0
     - second eject in the request stage
   * - 5
     - none
     - first eject written as the second is read
   * - 6 to 8
     - none
     - the memory holds count 1, the reference count 2

Each forwarding path was also removed by hand, one at a time. Without the
update register, an eject followed in the next cycle by a register read of
the same stream returns the entry without the eject. Without the write of the
last edge, two ejects of one stream two cycles apart lose the first. Taking
the oldest match instead of the youngest also fails.

The testbench covers the three paths with ejects of one stream whose entry was
cleared first, then a register read of that entry:

.. list-table::
   :header-rows: 1

   * - Path
     - Eject cycles
     - Expected entry
   * - update register
     - n and n + 1
     - slack sum of both flits, count 2
   * - written at the last edge
     - n and n + 2, no eject of that stream at n + 1
     - slack sum of both flits, count 2
   * - written at the read edge
     - n and n + 3, no eject of that stream at n + 1 and n + 2
     - slack sum of both flits, count 2
   * - command and eject
     - eject at n, register read of the stream in the next free cycle
     - the entry including the eject at n
