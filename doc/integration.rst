Integration notes
=================

The hop retimer is handed over as one hard block, ``hop_retimer``, in two
revisions. Its layout holds the four copies of the partition ``hop_port``,
and the chip sees only the top's pins and supply. B0 has the same outline,
pins and supply as A0 and keeps every layer below M1. Neither revision is
signed off yet. The open items are listed in the README and in
``signoff/pending``.

The ports and registers are specified in ``doc/interface.rst``, and the
port budgets, drivers and loads in ``doc/constraints.rst`` (Clocks and
modes, Top ports).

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
     - abstract with the outline, the signal pins, the supply pins on M9 and
       an obstruction on every layer from M1 to M9, which reaches 42 nm past
       the outline on each side
   * - ``hop_retimer_slow.lib``, ``hop_retimer_typical.lib``,
       ``hop_retimer_fast.lib``
     - timing models of mode ``func`` at SS (0.63 V, 100 C), TT (0.70 V,
       25 C) and FF (0.77 V, 0 C)
   * - ``hop_retimer.v``, ``hop_port.v``
     - routed netlists of the top and of the partition, which the top
       holds four times
   * - ``hop_retimer.spef``, ``hop_port.spef``
     - extracted parasitics of each level, one set for every corner, since
       the PDK has one set of extraction rules (the partition's file serves
       each copy under its instance path)
   * - ``hop_retimer_func.sdc``, ``hop_retimer_shift.sdc``
     - the top's constraints of both modes as the routed layout resolves
       them

Each timing model is written with its own corner only loaded, so that no
corner's delays or clock arrivals mix into another's. The models are written
from the functional constraints without the driving cells and with a source
latency of zero, so that each arc carries the block's own clock tree from
its clock pin. The crossings between ``clk`` and ``mgmt_clk`` lie inside the
block and have no arcs. Each reset pin has a setup arc to its own clock and
no hold arc, as its bound in the constraints gives. The partitions' scan
ports have no arcs, because ``func`` holds ``scan_en`` at 0, while the top's
``scan_in[38:32]`` have setup and hold arcs to ``clk`` and ``scan_in[39]``
to ``mgmt_clk``. Shift mode is timed with the netlists, the parasitics and
``hop_retimer_shift.sdc``.

The written constraints name the register clock pin that each port budget
counts from, so they can be read without the sign-off command's helper
script. Both keep the driving cells and loads with which the block was
closed. They derate only the ledger's register files as typical-only
views. Timing of the whole hierarchy from the netlists also takes the
partition's derate of its register files and tables, from
``constraints/hop_port/func.sdc``, as the project's flat timing check does.

Outline and pins
----------------

The outline is 605.688 by 423.48 um. The pin edges and layers are given in
the specification (Floorplan, Top pins). The block routes its signals on M2
to M7, and M8 and M9 carry its supply only. The abstract obstructs every
layer over the whole outline, so no chip wire passes over the block.

The thermal and voltage sensor cluster is not part of the block. The block
keeps the square from (280.704, 237.696) to (324.864, 281.856) um free of
cells and of wires on M1 to M5 for it (Floorplan, Sensor keep-out), while
M6 to M9 pass over it. The abstract covers this square like the rest of the
outline. How the sensor is placed and connected there is a matter for the
chip's flow, and these views do not provide for it.

Supply
------

VDD and VSS are the vertical M9 straps of the top grid (Power grid, Top
grid). The static drop was analysed with ideal supplies at the points where
the bump pattern of the specification feeds those straps (Power grid, Drop
budget), 440 points a rail, so the drop in the package and in the chip's
grid comes on top. The chip's bumps must land on the straps at that pitch
or closer, or the drop must be analysed again. The feed points are listed in
``signoff/hop_retimer.toml`` under ``[power]``, as printed by ``make
feeds-hop_retimer``.

Sign-off reports 1,705 mW at the typical corner on the workload, in which
each partition draws the 397 mW of its own run and each memory macro its
Liberty power plus the specification's macro figure (run T31). Those macro
figures are estimates (Memories below).

Clocks and resets
-----------------

``clk`` (0.709 ns) enters at the south centre of the die on M5.
``mgmt_clk`` (5.0 ns) is asynchronous to it and serves the register port
only. The mean clock arrival at the port registers is 414 ps at SS, 327 ps
at TT and 281 ps at FF after the ``clk`` pin, over 2,187 registers, and 95,
73 and 62 ps after the ``mgmt_clk`` pin, over 84 registers (clocks check of
the sign-off on T31). The port budgets assume that the chip's registers on
the block's ports are clocked at that mean arrival. The block's own port
registers lie within 12.9 ps (top) and 17.1 ps (partitions) of it, and the
timing models carry their real insertion delay.

``rst_n`` and ``mgmt_rst_n`` are asynchronous inputs, each synchronized by
two flops in its own clock domain. Their minimum lengths and what a reset of
one domain alone does are given in the specification (Clocks, resets and
modes). In ``test_mode`` the synchronizers are bypassed, so that the reset
pins act directly.

Test
----

``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in ``shift``, and
shift runs at 100 MHz on ``clk`` and ``mgmt_clk``. There are 40 chains on
``scan_in[39:0]`` and ``scan_out[39:0]``, whose order, clocks and lengths
are given in the specification (Scan chains). The longest chain holds
2,046 flops (run T31). The PDK's scan flop has an inverted output only, so a
chain may invert its data, and the project's scan shift check finds the
polarity of each chain. Every ``scan_out`` is held at 0 while ``scan_en`` is
low.

Memories
--------

The 184 memory macros are the PDK's abstracts with no layout: sixteen
``fakeram7_256x32``, 160 ``fakeregfile_64x64`` and eight
``fakeregfile_128x64``. Their cells in the GDS are empty. The top's
128x64 abstract is a copy of the PDK's with its M4 supply stripes
shortened (Floorplan, Ledger). Production memories must keep the
abstracts' outlines, pins and obstructions, or the layouts are built again.
Their timing views are single-corner, so the timing at the macro pins, the
macro power and the drop near the macros are estimates.

B0
--

B0 keeps all layers below M1, the placement and the clock tree of A0, and
rewires spare cells only. Its abstract and both written constraint files are
the same as A0's. Its netlists, parasitics, timing models and GDS differ,
and its behaviour differs at the schedule entry's bits 31:30 and at the
ledger saturation bit (B0 revision). The trim of bits 31:30 is pending the
compiler team's approval.

Open items
----------

- The top's static drop is 5.56% on VDD and 5.77% on VSS at sign-off,
  against its 2.5% share, and with the partition's own drop the two levels
  give 5.94% and 6.24% against 3% per rail. The sign-off power counts each
  register file at 6.5 to 8 times the specification's figure. With the
  specification's figures the top gives 1.12% and 1.16%, about 1.5% and
  1.6% with the partition's drop (an estimate, top routing record). The
  chip's supply plan must allow for the larger figure until the memories
  are known.
- Beyond the rules that stock ASAP7 blocks also break, the top's DRC fails
  one rule, M4.W.3 (2,031 markers), at the supply vias on the memory pins
  inside the partitions, where the GDS holds no memory layout. Those shapes
  need the production memories' layout to be judged. The deck checks 525 of
  the die's 2,623 windows of 10 um.
- The partition fills 53.7% of its outline against the specification's
  62%, which changes nothing at the chip.
