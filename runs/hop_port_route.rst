Partition routing and timing closure
====================================

Runs P5 to P9 of the run table. Each is a clean build of the partition from
synthesis to GDS, and each was read with ``signoff run --only
slack,electrical`` on its routed layout. The figures rest on the
single-corner views of the register files and the table RAMs and are
estimates on those paths.

Land clock gates (P5, P6)
-------------------------

The routed partition of the first pass missed setup at the slow corner on the
clock gate enables of the egress land bank::

    fail setup/func/SS: -0.056731 ns (at least 0), xb_in_valid to u_egress.g_land[4].u_gate.u_cell/ENA

The enable came straight from the input port, and a clock gate takes its
clock ahead of the registers that it feeds. Run P5 clocked the land bank
every cycle, which moved the miss to the land registers themselves (−7.5 ps
setup at SS, −2.8 ps hold at FF). Run P6 gated the bank again, from a
register inside the partition that takes ``xb_in_next_valid``, the crossbar's
valid one cycle ahead of the codeword. Setup then passed at every corner.

Port buffers (P6, P7)
---------------------

P6 failed hold at the register bus inputs and sign-off's port buffer check::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_addr[4], cfg_addr[6], cfg_addr[7]
    fail hold/func/SS: -0.015482 ns (at least 0), cfg_addr[6] to u_regs.request_address[6]$_DFF_P_/D

Setup repair after the clock tree had removed the input buffers of these
ports, and hold repair did not insert on a net driven by a port. Run P7 kept
every buffer (``SKIP_BUFFER_REMOVAL``) and passed the electrical check.

Budget of the input ports (P7 to P9)
------------------------------------

P7 missed by a few picoseconds at both ends of the same window::

    fail setup/func/SS: -0.006917 ns (at least 0), cfg_wdata[25] to u_regs.request_data[25]$_DFF_P_/D
    fail hold/func/FF: -0.002892 ns (at least 0), xb_in_code[97] to u_egress.g_land[0].bank[97]$_DFF_P_/D

The port budgets count from the mean clock arrival, and most registers sit
behind clock gates. An ungated register is clocked 37 ps ahead of the mean at
SS, where the gate adds most, and behind it at FF. The four hold buffers that
FF asked took 77 ps at SS, which the 140 ps share of the partition could not
hold. Run P8 gave the partition 200 ps on the crossbar inputs and the register
bus inputs, and run P9 on the register bus outputs too, as the constraints
document derives. P8 then stopped at the flow's own gate at global route
(−25.2 ps), on the egress correction::

    u_egress.g_correct[3].bank[1099]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  891.0  916.2  -25.2 (VIOLATED)

That register took the drop flag, an OR over the uncorrectable flags of
eighteen words after their syndromes. P9 registers the eighteen flags and the
eighteen error flags and forms the drop and the corrected count a stage
later, in the out stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Electrical
   * - first pass
     - land gates enabled from the port
     - −56.7
     - −3.7
     - pass
   * - P5
     - land bank clocked every cycle
     - −7.5
     - −2.8
     - pass
   * - P6
     - land gates enabled from ``xb_in_next_valid``
     - pass
     - −12.1 (−15.5 at SS)
     - 3 unbuffered ports
   * - P7
     - port buffers kept
     - −6.9
     - −2.9
     - pass
   * - P8
     - 200 ps on the crossbar and register bus inputs
     - stopped at global route, −25.2
     - 
     - 
   * - P9
     - drop and count a stage later, 200 ps on the register bus outputs
     - pass
     - pass
     - pass

P9 reached detailed routing with no router violation, and after it the flow
reads +4.2 ps of setup and +3.2 ps of hold. Its cells and macros fill 53% of
the core. Sign-off's slack check passed all 36 items (setup and hold in both
modes at SS, TT and FF) and its electrical check all 13.

Whole sign-off of P9
--------------------

``signoff run signoff/hop_port.toml`` on P9 took 37 minutes and passed 21
checks, among them slack, electrical, corners, parasitics, DRC, LVS,
equivalence, crossings, routing, placement and grid. It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - structure
     - 9 undriven pins and 9 nets with drivers that can fight, at
       ``scan_en`` and ``scan_in``
     - the port buffers of the scan ports gave the port's name to the inner
       net; the net on the pin keeps it now (P10 passes)
   * - ir
     - ``drop/VDD: 2.9427 % (at most 0.5)``, ``drop/VSS: 3.3351 %``, at the
       wheel register files
     - the core's M5 straps crossed each register file at one or two points
       a net; the macro grid now adds its own (P10: 1.25% and 1.60%, open)
   * - bench, coverage, gatesim, mutants
     - runs test=reset_core and test=registers fail
     - listed in signoff/pending with their cases
   * - record
     - no row in runs/signoff.csv
     - a run with ``--record`` writes it

Scan enable slew (P10 to P12)
-----------------------------

P10 and P11 failed the electrical check on the scan enable's tree::

    fail slew/func/SS: 7 pins over; worst load_slew28181/A 0.3581 ns (at most 0.32)

The functional constraints hold ``scan_en`` at 0, so the repairs of the
global-route stage passed its tree by, and routing slowed its leaves. A slew
margin of 20% brought it only to 0.333 ns (P11). P12 repairs the global
routes with ``scan_en`` free and holds it again afterwards, and passes the
structure, electrical and slack checks (13 of 13, 36 of 36).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS
     - Hold FF
     - Electrical
     - IR (VDD, VSS)
   * - P10
     - scan port net names, macro grid M5 straps
     - pass
     - pass
     - slew 0.358 ns
     - 1.25%, 1.60%
   * - P11
     - slew margin of 20%
     - pass
     - pass
     - slew 0.333 ns
     - 
   * - P12
     - scan enable free for the global-route repairs
     - pass
     - pass
     - pass
     - 
   * - P13
     - spare clusters for 27 um
     - pass
     - pass
     - pass
     - 

The whole sign-off of P12 (58 minutes at six cores, with ``--record``,
which wrote ``runs/signoff.csv``) passed 22 checks. Coverage and the
gate-level runs failed, and the bench stood open, on two bench runs that the
register-port fix of the next commit closed; the IR drop stood open as
listed.

Spare clusters (P13)
--------------------

A clean build of the top put one flop 30.2 um from its nearest spare
cluster, as legalization and repair move flops after the clusters stand.
Both levels now space their clusters for 27 um. In the partition a cluster
then started just outside the die edge and stopped the report's global
route (GRT-0076), so a place beside the edge is moved in by 3 um. P13 has
its farthest flop at 26.2 um with 2.83% of the cell area in spares, and
passes sign-off's structure, electrical and slack checks.

The whole sign-off of P13 (55 minutes at six cores) passed 27 checks and
ended ``SIGNOFF OPEN hop_port (not signed off): 27 passed; open: ir``, with
setup slack +14.9 ps and hold slack +2.9 ps over 65,922 timed endpoints.

Not run on P10 to P13 in this record: flat timing with the top, and IR on
P11 to P13, whose grid is that of P10.

Port registers for the top (P14 to P16)
---------------------------------------

The top's first extracted route (T10) missed its link outputs by up to
43.2 ps, because the partition's view gave most tx pins 30 fF or more (29.9
fF at the median, 46.0 at most). The tx bank stood next to the correct
stage, up to 133 um from its pins, so every tx pin drove a long wire inside
the partition::

    Net tx_flit[124]
     Wire capacitance: 35.29
    Driver pins
     output5210/Y output (BUFx4_ASAP7_75t_L) (133, 142)
    Load pins
     tx_flit[124] output port pin 4.00 (0, 142)

P14 kept the rx and tx banks together in a region at the outer edge, also
beside the tables. Its global route failed with 1,643 gcell edges short of
tracks, 6,174 nets against 4,843 tracks at the east side of that region,
most of it over the table macros, where only M5 and M6 pass. P15 keeps the
tx bank alone, in the band and within 24 um of the outer edge. The median
tx pin capacitance of its view fell to 5.0 fF (6.5 at the 90th percentile),
while that of the rx pins rose from 1.9 to 7.0 fF at the median, with the
rx bank a little further in. P15 routed with no violation at +4.5 ps of
setup and +6.0 ps of hold (flow's figures), and the repair on extracted
wires behind the router took them to +5.7 and +11.2 ps in 10 s.

P16 also keeps the schedule count register beside its pins on the inner
edge, in the band, since the top brings the count from the south edge of the
die to those pins: beside the ingress at the outer edge, its path inside the
partition took the time that the top's wires need (T11).

The register beside its pins made a short path, which hold repair filled
with about 90 ps of buffers against the minimum input delay of 0, and the
top's setup paid for them on all 32 bits (T13, −45 ps at the count pins of
X-). The top's shortest path to a count pin took 83 ps at the fast corner,
so P17 gives those inputs a minimum delay of 60 ps. P17 reads +10.1 ps of
setup and +5.5 ps of hold in its final report.

Static IR drop (I1, I2)
-------------------------

I1 is P13 rebuilt at four threads, with the grid of P10. Its IR check
reproduced the open figures::

    fail drop/VDD: 1.2519 % (at most 0.5), 8.76 mV at u_wheel.g_way[0].g_slice[11].u_rf.u_macro (57.154, 42.312)
    fail drop/VSS: 1.5953 % (at most 0.5), 11.2 mV at u_wheel.g_way[1].g_slice[12].u_rf.u_macro (66.604, 14.088)

The segment currents show that the macros draw 533 of the 566 mA of each
net. Every register file takes 12.6 mA a net, since the analysis adds the
1.1 mW of the limits to the 7.6 mW that its Liberty view gives at the
workload. The logic's via stacks carry 33 mA. Weighting the drop of every
segment by its current (the sum of I squared R over the load current) splits
the mean drop at the loads as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path (I1)
     - VDD (mV)
     - VSS (mV)
   * - M6 straps from the landings to the macros
     - 2.1
     - 4.5
   * - V5 from M6 to the macro straps
     - 0.5
     - 0.5
   * - M5 macro straps
     - 1.1
     - 1.0
   * - V4 onto the M4 pins (two single cuts)
     - 1.2
     - 1.1
   * - M4 pins of the macros
     - 2.1
     - 2.4
   * - rails and the logic's via stacks
     - under 0.1
     - under 0.1

The VDD landings fall near the register files' centre lines and the VSS
landings between the macros, so VSS pays twice the M6 drop. The analysis
feeds each M4 pin at its centre, which makes the pins carry the current
east and west to the straps.

A resistor model of one bank, built on the same geometry and resistances,
gave 10.7 and 8.6 mV for I1 and was used to choose the change. With the
landings 12 um apart a net, it left 5.0 mV (0.72%) on VSS for the new
partition grid below, 2.8 mV of it on M6, and doubling the M6 straps once
more would break the bound of 70% on the cuts. The top's M7 pitch over the
partitions was therefore halved as well. The changes are:

- The macro grid lays seven M5 straps a net over each macro, 0.216 um wide
  at a pitch of 1.08 um, with a pair astride the centre line. Its vias to
  M4 are two bars of eight cuts (two single cuts before) and to M6 four
  bars (two).
- Each wheel bank gets a second pair of M6 straps halfway between the core
  pairs. They are supply pins, so the top lands on them too.
- The top's M7 straps alternate every 3 um (pitch 6 um). The landings were
  regenerated with ``make feeds-hop_retimer`` (1,972 on VDD, 1,914 on VSS).

I2 brought the register files to 2.65 mV (VDD) and 2.71 mV (VSS), as the
model had predicted, but the check still fails, now at clock leaf buffers
beside the macros::

    fail drop/VDD: 0.71686 % (at most 0.5), 5.02 mV at clkbuf_leaf_1_clk (160.002, 166.59)
    fail drop/VSS: 1.0167 % (at most 0.5), 7.12 mV at clkbuf_leaf_30_clk (51.516, 30.78)

These cells stand in the 6 um channels between macro pairs and beside the
banks, where the macros' 1 um halo clears the core M5 straps. Their rail
has one via stack up to M5, 2 to 3 um away, which carries 50 to 70 uA. On
VSS 188 cell pins read more than 3.5 mV, 35 of them clock buffers. In I1
the same cells read up to 8.4 mV under the macros' figures. The core grid
in the channels is the next change.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Drop VDD
     - Drop VSS
     - Register files
     - Router violations
     - Setup, hold (flow)
     - Worst placed cut
   * - I1
     - P10 grid, M7 pitch 12 um
     - 1.25% (8.76 mV)
     - 1.60% (11.2 mV)
     - 8.76 and 11.2 mV
     - 0
     - +1.6, +6.4 ps
     - 65.7%
   * - I2
     - dense macro M5, second M6 pair over the banks, M7 pitch 6 um
     - 0.72% (5.02 mV)
     - 1.02% (7.12 mV)
     - 2.65 and 2.71 mV
     - 0
     - +6.4, −1.5 ps
     - 68.7%

The flow's slack figures are from its final report at four threads. Its
hold miss on I2 is one fast-corner endpoint,
``u_ingress.u_rx.g_gate[1].bank[465]$_DFF_P_/D``, which sign-off does not
see. ``signoff run --only slack,electrical,routing`` on I2 passed all three
checks (36, 13 and 6 items), with setup slack +14.0 ps and hold slack
+1.7 ps.

Not run on I2: the top's flow beyond the floorplan with the new M7 pitch,
its cuts, routing and IR, the partition's whole sign-off, and the eight-
thread rebuild. The partition grid with the old landings was judged by the
model only.

Whole sign-off of P16
---------------------

The whole sign-off of P16 (52 minutes at four cores, with ``--record``,
which rewrote ``runs/signoff.csv``) ended::

    OPEN  ir           0 of 2 items passed, 2100 s
        fail drop/VDD: 1.2526 % (at most 0.5), 8.77 mV at u_wheel.g_way[0].g_slice[11].u_rf.u_macro
        fail drop/VSS: 1.5953 % (at most 0.5), 11.2 mV at u_wheel.g_way[1].g_slice[12].u_rf.u_macro
    SIGNOFF OPEN hop_port (not signed off): 26 passed; open: ir; not applicable: frozen,
        antenna, rebuilt, levels, goals, faults, record

with setup slack +2.8 ps and hold slack +5.8 ps over 65,994 timed endpoints,
and 397 mW at the workload. P16 has the grid of P10; the grid of I2 comes in
with P18.

P18 is the grid of I2 built at eight threads with the rest of P17. Its
final report reads +6.2 ps of setup and +6.7 ps of hold, and sign-off's IR
check::

    fail drop/VDD: 0.97214 % (at most 0.5), 6.8 mV at clkbuf_leaf_74_clk (144.126, 29.97)
    fail drop/VSS: 1.0754 % (at most 0.5), 7.53 mV at clkbuf_leaf_71_clk (119.88, 2.16)

The analysis adds the limits' 1.1 mW to the 7.75 mW that the register
file's Liberty view gives at the workload, so each of the 40 register files
draws 8.85 mW, 354 of the partition's 397 mW, where the specification takes
1.1 mW a macro. Sign-off's slack check passes in both modes at every corner
on P18 (36 items, with the count's minimum delay of 60 ps in shift mode
too), but its electrical check fails on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Repair after the clock tree had taken the input buffer of ``rst_n`` away
and hung a gate and a hold buffer on the port itself. P19 kept every port
net as it was from the clock tree on, by a dont-touch before the tree. Its
final report then read −38.3 ps of hold at the register-bus inputs
(``u_regs.request_data[2]``), since hold repair puts its buffers on the port
nets, so P19 was not kept and the ``rst_n`` port buffer stays open.

P20 to P22: port buffer, scan enable and M5 pitch
-------------------------------------------------

P20 rebuilt the partition with a buffer at every input port whose net
reaches anything but one buffer, inserted in the global-route hook after all
repairs that could remove it. The hook buffered one port, ``rst_n``. P20
also froze ``scan_en`` out of case analysis for the whole repair on routed
wires. At the partition this changed nothing (final report +11.8 ps setup,
+6.5 ps hold), but at the top it wrecked the repair (T19, top routing
record), so P21 routed again with the scan enable freed only for a last
round of slew and load repair, with the same figures.

P22 puts the M5 pairs every 2.7 um in place of 5.4 um. The worst cells of
P18's drop were clock leaf buffers at row ends beside the register files,
up to 5.4 um of 0.018 um rail from a strap pair. Sign-off's checks on P22
(``signoff run --only ir`` and ``--only slack,electrical``)::

    drop/VDD: 0.38 % (at most 0.5)
    fail drop/VSS: 0.64 % (at most 0.5), 4.46 mV at clkbuf_leaf_67_clk (122.958, 2.16)
    figures: setup_slack_ns=0.010313 hold_slack_ns=0.004823
    pending/port_buffers fail nothing fails under the pending row hop_port:electrical:port_buffers

=========  ==========  ==========  ==============  ==============
Run        VDD drop    VSS drop    setup (final)   hold (final)
=========  ==========  ==========  ==============  ==============
P18        0.97%       1.08%       +6.2 ps         +6.7 ps
P22        0.38%       0.64%       −0.1 ps         +6.6 ps
=========  ==========  ==========  ==============  ==============

The flow's final report of P22 reads −0.1 ps on one path, where sign-off's
slack check passes at every corner (+10.3 ps). The VSS miss sits at two
clock leaf buffers stacked at a row end beside a register file; the
register files still draw 8.85 mW each in the analysis, against the
specification's 1.1 mW. The partition's whole sign-off was not run on P22.

P24: memory clock buffers on the straps
---------------------------------------

The VSS miss of P22 and P23 sat at ``clkbuf_leaf_67`` and ``clkbuf_leaf_68``
(BUFx8), each driving the clock pin of one register file, at the end of a
channel row 1.4 um of M1 and M2 rail from the nearest M5 pair. The strap
node itself was at 1.9 mV and the rail added 2.6 mV. P24 moves every buffer
whose loads are memory clock pins alone (83 of them) after the clock tree,
so that its centre sits between the two straps of the nearest VSS and VDD
pair within 3 um, and the detailed placement that follows legalizes it. A
first try that took every buffer driving memory pins of any kind (159,
data inputs too) was stopped before the route, and the rule was narrowed to
clock pins.

The whole sign-off of P24 (``signoff run signoff/hop_port.toml``, six
cores, with ``--record``)::

    PASS  slack        36 of 36 items passed, 429 s
    PASS  electrical   13 of 13 items passed, 425 s
    FAIL  ir           2 of 3 items passed, 1833 s
        fail pending/drop/VSS: nothing fails under the pending row hop_port:ir:drop/VSS: remove the row
    SIGNOFF FAIL hop_port (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The IR analysis reads 0.38% (2.65 mV) on VDD and 0.47% (3.27 mV) on VSS. With
the pending row removed, a second whole run on the same layout ends::

    PASS  ir           2 of 2 items passed, 1392 s
    PASS  drc          3 of 3 items passed, 2027 s
    PASS  mutants      2 of 2 items passed, 2229 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hop_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

This is the partition's first whole sign-off to pass. The project's own
checks on P24 pass too (flat timing in both modes at both corners, +7.3 ps
setup and +20.3 ps hold at SS, +7.2 ps hold at FF; port register clocks
within +16.5 ps of the mean; scan shift through 8 chains of 13,190 flops;
SLVT 15.8%; spare cells 2.64%, farthest flop 26.9 um), except utilization,
53.7% against 62%, which stays open.

=========  ==========  ==========  ================  ================
Run        VDD drop    VSS drop    setup (sign-off)  hold (sign-off)
=========  ==========  ==========  ================  ================
P23        0.38%       0.64%       +10.3 ps          +4.7 ps
P24        0.38%       0.47%       +10.1 ps          +5.4 ps
=========  ==========  ==========  ================  ================

The final report of P24 reads +5.3 ps of setup and +5.3 ps of hold with no
router violation. Its wire length is 1,209,020 um against 1,164,650 um in
the last recorded run, so ``runs/signoff.csv`` was renewed from this run.
