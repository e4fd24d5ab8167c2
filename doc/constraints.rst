Timing constraints
==================

The hop retimer is timed at both levels in two modes, functional (``func``)
and scan shift (``shift``), at the slow and fast corners with 5% on-chip
variation. Each level has one constraint file for each mode, arranged by
clock and then by interface. Times are in ps and loads in fF, the units of the
ASAP7 libraries.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Level
     - Period in ``func``
     - Period in ``shift``
   * - clk
     - ``clk``
     - both
     - 709 ps
     - 10,000 ps
   * - mgmt_clk
     - ``mgmt_clk``
     - top
     - 5,000 ps
     - 10,000 ps

Every clock has 20 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5%, early and late. The schedule table RAMs and both register
files have a typical view only, so their arcs are derated by 10% instead, and
every figure that rests on them is an estimate.

Case analysis holds ``scan_en`` and, at the top, ``test_mode`` at 0 in
``func`` and at 1 in ``shift``. In ``shift`` every register takes its scan input, every clock
gate is open, and the reset pins reach the registers through the bypass of
their synchronizers.

Every input is driven by a BUFx4_ASAP7_75t_L and every output drives 4 fF.
Port delays count from the mean clock arrival at the level's own registers,
so that a budget means the same before and after the clock tree. Every
minimum delay is 0 but that of the partition's schedule count inputs.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Links
     - ``link_*_rx_valid``, ``link_*_rx_flit``, ``link_*_tx_valid``,
       ``link_*_tx_flit``
     - clk
     - 320
     - 320
   * - Inject and eject
     - ``inject_*``, ``eject_*``
     - clk
     - 285
     - 285
   * - Schedule count
     - ``sched_count``
     - clk
     - 250
     -
   * - Register port
     - ``reg_*``
     - mgmt_clk
     - 2,500
     - 2,500
   * - Scan chains 0 to 38
     - ``scan_in``, ``scan_out``
     - clk
     - 284
     - 284
   * - Scan chain 39
     - ``scan_in[39]``, ``scan_out[39]``
     - mgmt_clk
     - 2,000
     - 2,000
   * - Resets
     - ``rst_n``, ``mgmt_rst_n``
     - none
     - bounded, see below
     -

The scan ports take 40% of their clock's period. In ``shift`` every port
takes 4,000 ps, 40% of the shift period, on its own clock.

Partition budgets
-----------------

Every path across the partition boundary has 689 ps in all, the 709 ps period
less 20 ps of setup uncertainty. The partition's constraints give the top's
share as the port delay. The top is timed through the partition's Liberty
view, so it sees the partition's share as built and is held to the whole path.

The split rests on these estimates for the slow corner (SS, 0.63 V, 100 C),
taken from the kit's Liberty and the platform's layer resistance and
capacitance:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - Scan flop, clock to output
     - 57 ps
   * - Scan flop, setup
     - 25 to 40 ps
   * - BUFx4 port buffer
     - 30 to 35 ps
   * - Repeated wire on M6 (BUFx8, LVT)
     - 0.5 ps/um
   * - Repeated wire on M7 (BUFx12, SLVT)
     - 0.4 ps/um
   * - Clock arrival of one register off the mean
     - up to 20 ps

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Dir
     - Top's share
     - Partition's share
     - Partition port delay
   * - ``rx_valid``, ``rx_flit``
     - in
     - 360 (320 outside, 40 strip)
     - 329
     - 360
   * - ``tx_valid``, ``tx_flit``
     - out
     - 360 (40 strip, 320 outside)
     - 329
     - 360
   * - ``sched_count``
     - in
     - 480 (250 outside, 230 wire)
     - 209
     - 480
   * - ``xb_in_next_valid``, ``xb_in_code``
     - in
     - 509
     - 180
     - 509
   * - ``xb_out_next_valid``, ``xb_out_next_dest``, ``xb_out_code``
     - out
     - 549
     - 140
     - 549
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 509
     - 180
     - 509
   * - ``cfg_ack``, ``cfg_rdata``, ``ready``
     - out
     - 509
     - 180
     - 509
   * - ``rst_n``
     - in
     - 170
     - 519
     - 170
   * - ``link_id``
     - in
     - 140
     - 549
     - 140

The link and count ports are registered only in the partition, since a top
register on them would add a cycle to the hop latency. The link pins of a
partition face the die edge across the 8 um port buffer strip, so the top's
share is one port buffer and about 10 um of wire, 40 ps. The partition keeps
329 ps for its pin buffer, the wire to the rx or tx register in its own
outer strip, and the setup or clock-to-output time.

The schedule count enters at the south centre and feeds all four
partitions. The farthest pin, at the middle of the inner edge of a north
partition, is about 400 um of wire away, which with the port buffer and the
branch to four partitions comes to 230 ps. The partition keeps 209 ps, enough
for its pin buffer, up to 200 um of wire and the count register's setup.
The count register stands beside the pins, at the inner edge, so that the
top's wires get the time. With a minimum input delay of 0 its short path
took about 90 ps of hold buffers, which the top's setup then paid (run T13).
The top's shortest path to a count pin, a port buffer and about 100 um of
wire to a south partition, took 83 ps at the fast corner in T13, so the
partition takes 60 ps as its minimum input delay there. The top's hold check
at the partition's count pins, against the view's hold times, keeps the top
to it.

The crossbar ports, the register bus and ``ready`` are registered on both
sides of the boundary. The partition's share is a clock-to-output and a pin
buffer, or a pin buffer and a setup, with the clock of the launch or land
register off the mean, 140 ps in all. The launch, land and register bus
registers must therefore line the inner edge. The top keeps 549 ps on the
crossbar outputs and 509 ps on every other port of this kind. The inputs
leave the partition 180 ps because an input register must take hold buffers for the fast corner,
and an ungated register's clock runs ahead of the mean at the slow corner,
where the mean is set by the many gated registers (run P7). The register
bus outputs take 180 ps as well (run P8), since on the top's side they need
only wire and a register, not the crossbar's select. Towards
the crossbar this covers up to about 300 um of wire to the merge point and
the select among up to eight sources, whose decode fans out to 1,235 bits.
Towards a partition it covers the cross register's clock-to-output and up to
about 400 um of wire. For the register bus it covers the wire from the
register port at the south of the middle column.

The top gives each partition its own reset copy register. Placed beside the
partition's ``rst_n`` pin, it needs 170 ps.
The partition keeps 519 ps to spread the reset over its control registers,
where synthesis merges it into their next-state logic. ``link_id`` is tied
at the top beside the pin, and takes 140 ps, so that it can feed the route
check inside the partition without a register.

Two conditions hold the split together in flat timing. The top's clock tree
must clock the partition's registers at the top's mean arrival, so it
balances the partition's own insertion delay. Every minimum delay but the
count's is 0, so at either level the data at a port changes no earlier than
the mean clock arrival (60 ps after it at the count pins), and each level
repairs hold against that.

Crossings and asynchronous inputs
---------------------------------

Only the register port crosses between clk and mgmt_clk, and only the two
reset pins are asynchronous. Every such path has a maximum delay, measured
without clock latency, and no hold check. No path is false for setup, and
no clock group is declared.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound in ``func``
     - Bound in ``shift``
     - Scheme
   * - ``rst_n``
     - ``u_reset_sync_core`` first stage
     - 709
     - 5,000
     - reset
   * - ``mgmt_rst_n``
     - ``u_reset_sync_mgmt`` first stage
     - 5,000
     - 5,000
     - reset
   * - ``u_register_mgmt.request_level``
     - ``u_register_core.u_request_sync`` first stage
     - 709
     - 709
     - synchroniser
   * - ``u_register_mgmt.held_write``, ``held_address``,
       ``held_write_data``
     - ``u_register_core`` access registers
     - 709
     - 709
     - qualified
   * - ``u_register_core.acknowledge_level``
     - ``u_register_mgmt.u_acknowledge_sync`` first stage
     - 5,000
     - 5,000
     - synchroniser
   * - ``u_register_core.held_read_data``
     - ``u_register_mgmt.reg_rdata``
     - 5,000
     - 5,000
     - qualified

Paths into clk are bounded to one clk period and paths into mgmt_clk to one
mgmt_clk period. The held address and data are loaded at the mgmt_clk edge
that raises the request level. The level needs two clk edges to pass its
synchronizer, and the access registers take the data at the edge after that,
so the data has settled at least one clk period before it is taken. The read
data and the acknowledge level work the same way on mgmt_clk.

In ``shift`` the reset synchronizers are bypassed, so each reset pin reaches
the reset logic of every register of its clock, and is bounded to half the
shift period. The register port crossings keep their functional bounds,
because the paths are the same. Shift mode needs no crossing entry of its
own, because with ``scan_en`` at 1 every register takes its scan input and
sign-off searches no crossing there.

The partition has one clock. Its ``rst_n`` comes from a top register and is
timed as a synchronous input.

Exceptions
----------

The partition's only exception is the case analysis on ``scan_en`` in each
mode, since the partition has no reset synchronizer and so no test mode
input. The top adds, in each mode, a maximum delay with
no hold check from each reset pin and from each clock to the other. Neither
level has a false path for setup, a multicycle path or a disabled arc.

Checks
------

Each configuration passes ``signoff validate``, and the design check passes at
both levels. The early run (ideal clocks, no parasitics) on each level's
placed layout gives SIGNOFF PARTIAL, with every item of the sdc, constrained
and exceptions checks passed. The crossings check passes at both levels. On
the routed layouts with extracted parasitics the slack check passes in both
modes at the slow and fast corners at both levels (runs P24 and T31).
