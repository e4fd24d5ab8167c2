Integration notes
=================

The hop retimer is handed over as one hard block, ``hop_retimer``, in two
revisions. Its layout holds the four copies of the partition ``hop_port``,
and the chip sees only the top's pins and supply. B0 has the same outline,
pins and supply as A0 and differs above M1 only. Neither revision is signed
off yet. The open items are listed in the README and in
``signoff/pending``, and the last section below gives what they mean for
the chip.

Views
-----

``make handoff`` builds the views of both revisions from the routed
databases into ``build/handoff/A0`` and ``build/handoff/B0``. Each folder
has a file ``MANIFEST`` with the SHA-256 sum of every view. ``make signoff``
builds them too, after the layouts.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hop_retimer.gds``
     - layout of the top with the partition's layout merged in, in the
       platform's layer map
   * - ``hop_retimer.lef``
     - abstract: outline, signal pins, the supply pins on M9, and an
       obstruction over the whole outline on every layer that the block uses
   * - ``hop_retimer_slow.lib``, ``hop_retimer_typical.lib``,
       ``hop_retimer_fast.lib``
     - timing models of mode ``func`` at the SS, TT and FF corners
   * - ``hop_retimer.v``, ``hop_port.v``
     - routed netlists of the top and of the partition, which the top
       holds four times
   * - ``hop_retimer.spef``, ``hop_port.spef``
     - extracted parasitics of each level; the partition's file serves each
       copy under its instance path
   * - ``hop_retimer_func.sdc``, ``hop_retimer_shift.sdc``
     - the constraints of both modes as the routed layout resolves them

Each timing model is written in a session with its own corner alone,
because with several corners loaded the fast model can take the slow
corner's delays.
They are written from the functional constraints without the driving cells,
which the model would otherwise count into every arc, and with a source
latency of zero, so that each arc carries the block's own clock tree from
its clock pin. The models leave out path exceptions given with ``-through``
or ``-to``. In this block those are the crossings between ``clk`` and
``mgmt_clk``, which lie inside it. The scan ports have no arcs in the
models, because ``func`` holds ``scan_en`` at 0. Shift mode is timed with
the netlists, the parasitics and ``hop_retimer_shift.sdc``.

The written constraints name the register clock pin that each port budget
counts from (``Port budgets`` below), so they can be read without the
sign-off command's helper script. The functional file also keeps the
driving cells and loads with which the block was closed.

Outline and pins
----------------

The outline is 605.688 by 423.48 um. The pin edges and layers are given in
the specification (Floorplan, Top pins). The block routes its signals on M2
to M7, and M8 and M9 carry its supply alone. The abstract obstructs every
layer from M1 to M9 over the whole outline, so no chip wire passes over the
block.

The thermal and voltage sensor cluster is not part of the block. The block
keeps the square from (280.704, 237.696) to (324.864, 281.856) um free of
cells and of wires on M1 to M5 for it (Floorplan, Sensor keep-out), while
M6 to M9 pass over it. The abstract covers this square like the rest of the
outline, so the sensor is placed there by a step of the chip's flow that
allows it to overlap the block.

Supply
------

VDD and VSS are the M9 straps, 1.6 um wide, vertical, alternating every
5 um. The static drop was solved with a bump pattern of 16 um pads, a bump
of each rail every 50 um in both directions and VDD and VSS 25 um apart
(Power grid, Drop budget). The chip's bumps must land on those straps at
that pitch or closer, or the drop must be solved again. The feed points
are listed in ``signoff/hop_retimer.toml`` under ``[power]``, written by
``make feeds-hop_retimer``.

Sign-off reports 1,705 mW at the typical corner on the workload, in which
each partition draws the 397 mW of its own run and each memory macro its
Liberty power plus the specification's macro figure (run T31). Those macro
figures are estimates, as the next section says.

Clocks and resets
-----------------

``clk`` enters at the south centre of the die on M5. Its tree reaches the
registers on the port paths at a mean of 414 ps at SS, 327 ps at TT and
281 ps at FF after the pin, and ``mgmt_clk`` reaches its port registers at
95, 73 and 62 ps (run T31). The port budgets of the specification count
from those mean arrivals, so the chip's registers that drive or take the
block's ports are to be clocked level with that mean. The block's
constraints leave only their clock uncertainty (20 ps for setup, 8 ps for
hold) for any difference. The timing models carry these latencies in their
arcs.

``rst_n`` and ``mgmt_rst_n`` are asynchronous inputs that each block clock
synchronizes. ``rst_n`` must stay low for at least 300 ``clk`` cycles and
``mgmt_rst_n`` for at least 8 ``mgmt_clk`` cycles, each with its clock
running. What a reset of one domain alone does is given in the
specification (Clocks, resets and modes).

Test
----

``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in ``shift``, and
shift runs at 100 MHz on ``clk`` and ``mgmt_clk``. There are 40 chains on
``scan_in[39:0]`` and ``scan_out[39:0]``. Chains 0 to 38 are on ``clk`` and
chain 39 on ``mgmt_clk`` (Scan chains). The kit's scan flop has an
inverted output only, so values invert from flop to flop along a chain, and
the pattern tool takes each flop's polarity from the netlist. Every
``scan_out`` is held at 0 while ``scan_en`` is low.

Memories
--------

The 184 memory macros are the kit's abstracts with no layout: sixteen
``fakeram7_256x32``, 160 ``fakeregfile_64x64`` and eight
``fakeregfile_128x64``. Their cells in the GDS are empty. The top's
128x64 abstract is a copy of the kit's with its M4 supply stripes
shortened (Floorplan, Ledger). Production memories must keep the
abstracts' outlines, pins and obstructions, or the layouts are built again.
Their timing views are single-corner, so every figure that rests on them,
the timing at the macro pins, their power and the drop near them, is an
estimate.

B0
--

B0 keeps all layers below M1, the placement and the clock tree of A0, and
rewires spare cells alone. Its abstract is the same as A0's. Its netlists,
parasitics, timing models and GDS differ from A0's, and its behaviour
differs at the schedule entry's bits 31:30 and at the ledger saturation
bit (B0 revision).

Open items
----------

- The top's static drop is 5.56% on VDD and 5.77% on VSS at sign-off,
  against its 2.5% share. The sign-off power counts each register file at
  about eight times the specification's figure. With the specification's
  figures the same layout gives 1.12% and 1.16%, an estimate (top routing
  record). The chip's supply plan must allow for the larger figure until the
  memories are known.
- The top's DRC shows one rule, M4.W.3, at the supply vias on the memory
  pins inside the partitions, where the GDS holds no memory layout. Those
  shapes need the production memories' layout to be judged.
- The partition fills 53.7% of its outline against the specification's
  62%, which changes nothing at the chip.
