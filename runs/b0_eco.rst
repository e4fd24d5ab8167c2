B0 metal-only ECO
=================

B0 is made from the A0 databases by the scripts in ``flow/eco``, which
rewire spare cells and nothing else. The RTL of B0 is the A0 RTL with
``eco/b0_trim.patch`` and ``eco/b0_ledger_sat.patch`` applied to a copy in
``build/b0`` (each patch is first checked to apply alone). The patched RTL is
synthesized as A0 was, for the equivalence check and as the reference of the
hand-mapped change. Each script finds its registers by their RTL names and
every other net by query, takes the nearest free spares, routes the touched
nets with the incremental global router and the detailed router, places the
fillers again and fails if any cell was added, moved or resized. The flow's
own final steps then extract the layout and write the netlist, DEF and GDS.

========================  ====================================================
Target                    What it builds
========================  ====================================================
``rtl-b0``                patched copy of the RTL and bench in ``build/b0``
``gds-hop_port_b0``       B0 partition: final.odb, .def, .v, .spef, .sdc, .gds
``views-hop_port_b0``     B0 partition LEF and one Liberty per corner
``gds-hop_retimer_b0``    B0 top, with the B0 partition's views and GDS
``equiv-hop_port_b0``     equivalence of the B0 partition layout to its RTL
``equiv-hop_retimer_b0``  equivalence of the B0 top layout to its RTL
========================  ====================================================

Partition: trim
---------------

The patch registers the trim t (entry bits 31:30) beside the wait w and
feeds w + t to every user of the trimmed wait. In gates that is two
registers, a four-to-one selection of two table bits by the bank select
register, and an 8-bit sum whose outputs take over every functional load of
the wait register. The registers' outputs are QN only, so the change works on
the inverted wait and gives the inverted sum, which replaces the QN that the
loads read. The scan inputs that hang on the wait register stay where they
are, and the spare flops keep their clock leaves and scan connections.

The adder is built for the slow corner. The carry into bit 2 comes two gate
levels from the registers, inverted from an AOI22 and true from a MAJx2.
Each sum bit from 2 to 5 is then a selection by that carry (an OAI22, or an
XOR for bit 2) between the wait bit and the wait bit flipped where the bits
from 2 up to it are all set. The flipped value depends on the wait alone and
is ready about as early as the carry. A sum bit whose loads all stand within
12 um of the register is driven by its sum gate at those loads. The others
come true from a lightly loaded gate, and an INVx2 beside it drives all
their loads. Bits 0, 1, 3 and 5 always take this form, since they have loads
about 25 um east of the register as well as beside it. Bits 6 and 7 have
over 400 ps of slack in A0 and take a plain carry chain.

The adder reads wait bits 0 to 3 from copies on spare flops beside it. The
copies take the same D as the wait register and are clocked up to 16 ps
earlier, and the originals then drive only the scan input of the next flop
in their chain.

Spares are taken by their place against the wait register and the loads.
The carry gates take the ones nearest the register, the rest of the adder
is placed around them, and a gate that drives only loads beside the
register stands by those loads.

================  ==========================================================
Spares            Cells
================  ==========================================================
registers         2 SDFHx1 (trim), 4 SDFHx1 (copies of wait bits 0 to 3)
bank selection    2 INVx2, 4 AOI22x1, 2 OAI22x1
w + t             10 INVx2, 9 XOR2x1, 6 NOR2x1, 2 NAND2x1, 2 AOI22x1,
                  3 OAI22x1, 1 MAJx2, 1 OR2x2
================  ==========================================================

On the A0 layout of run P20 the ECO reroutes 76 nets. The detailed router
starts from 103 violations and ends with none, and no antenna violation is
found. The script takes about 9 s and the final steps about 15 s.

The first trial drove the sum bits from the spare full adders. Their SN
output took 205 ps into three loads (268 ps slew), and the partition's flow
report read −64.4 ps of setup on ``place_target_hot``. The next mapping took
XOR gates for the sum bits and a chain of single gates for the carries. On
the A0 layout of run P13 it left this slack on the changed paths, slow
corner, flow's timer on the extracted layout::

    bit 1 of the wait to place_target_hot[16]: 171.1 ps in A0, 67.9 ps in B0
    bit 0 of the wait to place_target_hot[16]: 186.3 ps in A0, 56.0 ps in B0
    trim bit 0 to place_target_hot[16]: 63.3 ps
    table RAM to trim bit 1: 268.3 ps setup, 54.2 ps hold

On the A0 layout of run P20 the same mapping missed setup by 114.2 ps, which
led to the present one (see the section on run P20 below).

Partition: equivalence
----------------------

The first proof of the B0 layout against the patched RTL ended with no
answer after 137 s::

    registers without partner (none found): golden _14216_[0], golden _14216_[1], candidate spare_0_0, ...
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The search pairs registers by the names in the ladder of the synthesis
stages, and the trim registers sit on spare flops of other names. The ECO
script now writes which spare flop holds which RTL register
(``registers.tsv``), and the equivalence rule puts those instances into the
ladder. The proof then passes in 7 to 10 s. The same rule run on the A0
layout against the B0 RTL fails (no answer, exit 2), as it must.

The copies of wait bits 0 to 3 are named in the same record in place of the
wait register, whose outputs then reach only the scan chain. Without them in
the record the proof ended with no answer after 141 s, and so it did after
95 s in a trial in which the original and its copy both drove adder gates.

The placement count of the script was run once on a database in which one
flop was moved by 54 nm and another resized, and it reported both and
failed.

Top: LEDGER_SAT
---------------

The patch adds a sticky bit in the ledger, set by an eject whose slack sum
carries out of bit 31 or whose flit count is all ones, and cleared by a
write of one to bit 1 of STATUS, which also reads it. Synthesis of A0 merged
the carry out and the all-ones test into the saturating bits, so neither
exists as a net. The script finds by random simulation of the fan-in cones
the highest partial term that does (the carry into bit 31 and the all-ones
test of the count's bits 32 to 61, in the A0 top used here), with the entry
bits above it, and completes the terms with spare gates. The core reset is
found the same way, behind the test mode's bypass. The STATUS decode is a
tree of NAND and NOR gates on the captured address. ``spare_83_17`` holds the
bit, on a clock leaf of the core clock.

The first trial placed each gate at the middle of its pins, which put the
sticky bit's gates between the ledger (north) and the register port (south).
The top's worst slack went from −116.6 ps to −152.8 ps, on the carry term
into that flop. The logic was rebuilt so that the carry term meets two gates
before the flop and the gates that take the clear stand beside the flop,
with the read term beside the register port. The worst slack then stayed
at A0's.

===============  ============================================================
Spares           Cells
===============  ============================================================
register         1 SDFHx1
STATUS decode    1 INVx2, 10 NAND2x1, 5 NOR2x1, 1 OR2x2
sticky bit       3 NAND2x1, 1 NOR2x1, 6 OR2x2, 1 INVx2, 1 AND2x2, 1 AOI22x1
read term        1 AND2x2, 1 OR2x2
===============  ============================================================

The ECO rerouted 72 nets; the detailed router started from 7 violations and
ended with none.

No ``final.odb`` of the A0 top was written during this work. The top's A0
database is the routed database of a clean build of the top at the time
(``route.odb``), finished in this build with the flow's final steps, and the
B0 top was made from it with ``make gds-hop_retimer_b0 -o
build/hop_retimer/final.odb`` (and the same for its .def, .sdc and .spef),
so that make does not route the top again.

Results
-------

These are the figures of the B0 layouts made from the A0 layout of run P13
and the top of that time. Sign-off figures come from ``signoff run --only``
on each layout (``build/so_a0_slack``, ``build/so_b0_1``,
``build/so_a0_top_slack``, ``build/so_b0_top_1``), the flow's from its final
report.

=========================  ===========  ===========  ===========  ===========
Figure                     hop_port A0  hop_port B0  top A0       top B0
=========================  ===========  ===========  ===========  ===========
setup WNS, flow (ps)       +1.6         +1.6         −116.6       −116.6
setup TNS, flow (ps)       0            0            −56,478      −56,484
hold WNS, flow (ps)        +6.4         +6.4         +5.7         +5.7
setup, sign-off (ps)       +14.9        +15.6        −59.6        −59.6
failing endpoints                                    83           84
output setup, sign-off     pass         pass         −81.3        −80.3
hold, sign-off (ps)        +2.9         +3.1         +5.1         +5.1
cells moved or resized                  0                         0
spares taken                            33                        33
nets rerouted (sign-off)                58                        74
router violations                       0                         0
frozen (sign-off)                       pass                      pass
equiv (sign-off)                        pass                      pass
routing (sign-off)                      pass                      fail
=========================  ===========  ===========  ===========  ===========

Sign-off counts 58 rerouted nets in the partition and 74 at the top, three
and two more than the ECO touched, which the detailed router moved beside
them. The top's worst setup paths are those of A0 (egress land to correct
registers, and the partition's tx outputs)::

    fail setup/func/SS: -0.059622 ns (at least 0), u_eject.u_egress.g_land[0].bank[127]$_DFF_P_/QN to u_eject.u_egress.g_correct[3].bank[1113]$_DFF_P_/D
    fail output_setup/func/SS: -0.080333 ns (at least 0), u_port_yp/tx_flit[926] to link_yp_tx_flit[926]

The top's routing check failed on 204 spacing faults between M4 wires and
the VDD and VSS straps beside the ledger::

    fail rules/Metal_Spacing/M4: 149 in .../routing/violations.txt: VDD and _014359_ at 278.657 377.124 um, ...

They lie on 135 nets, none of them touched by the ECO. The wiring of each of
the 134 that could be matched by name is the same in the A0 and B0 DEF, so
the faults stand in the A0 top's routing, which sign-off's routing check was
not run on here.

The project's scan shift check passed on both B0 levels (8 chains of the
partition, 40 of the top with the B0 partition inside).

Whole sign-off of the partition
-------------------------------

A whole run of ``signoff/hop_port_b0.toml`` (``build/signoff/hop_port_b0``)
passed lock, placement, size, structure, grid, design, frozen, LVS,
crossings, equiv, rtl, parasitics, electrical, corners, slack, macros,
routing and DRC. Every run of the bench failed on the patched RTL itself,
and with it coverage, mutants, gatesim, power and IR, which need the
workload run::

    fail run/test=workload: BENCH FAIL cycle 1539: Y+: flit due (from link 3 way 0, arrived 1494, wait 33) but valid is 0

The A0 bench fills the spare table bits at random and its reference model
leaves the trim out, so under B0 it expects flits up to three cycles early.
The bench change for B0 is a patch of its own (``eco/b0_bench.patch``),
which make applies to the copy once it is in ``eco/``; it was not there
during this run. The remaining checks of the run had not reported when this
record was written.

Partition on the A0 layout of run P20
-------------------------------------

The A0 partition was rebuilt in run P20 (flow's final report +11.8 ps of
setup, +6.5 ps of hold). The mapping of the P13 record then left −114.2 ps
of setup in the B0 flow's final report (TNS −4,267.2 ps), from wait bit 0
through the carry into bit 5::

    u_lookup.schedule_wait[0] QN 354.5 -> OR2 -> MAJ -> INV -> NAND2 -> NOR2
      -> spare_32_43 XOR2 609.5 (3 loads, 122 ps slew) -> A0 logic
      -> u_lookup.place_target_hot[36] D 987.2, required 873.0

Two things add up. The wait paths have less slack in this A0, 83 to 128 ps
for bits 0 to 5 (all of them to ``place_target_hot``) against the 171 and
186 ps recorded for P13. And the adder took about 255 ps from the register
output to the sum, twice its cost on P13. The wait register stands at
(63, 101) um, and its functional loads stand beside it and about 25 um east
(x from 86 to 91 um). The nearest spare clusters are cluster 29, 8 um to the
south-west, and cluster 32, 17 um to the south-east. The script placed each
gate at the mean of the pins of its nets, so a gate whose output had no
loads yet went by its sources alone. The carry went through six gates and
crossed between the two clusters, 12 um apart, twice (the OR2, MAJ and INV
in cluster 32, the NAND2 and NOR2 in cluster 29, the sum XOR in cluster 32),
and XOR2x1 gates drove the far loads over 20 um at slews of 122 to 138 ps.
The P13 layout was not examined again.

The mapping was rebuilt in four steps, each proved by the equivalence rule
and checked by sign-off (frozen, equiv, slack and routing):

1. The carry into bit 2 from AOI22s two levels from the registers, bits 3 to
   5 from selections by that carry, an INVx2 beside the sum gate for each
   bit with far loads, and the spares taken carry first.
2. Copies of wait bits 0 to 3 on spare flops beside the adder, which take
   the adder's loads off the wait register. Its bits 2 and 3 are clocked
   16 ps after the spare flops.
3. The true carry into bit 2 from a MAJx2, and carry 1 from two NOR2s, so
   that the one that feeds the inverted carry drives nothing else.
4. The form of sum bits 2 and 4 chosen by where their loads stand, which
   leaves them as they were on this layout.

=================  ==========  ==========  ===========  ==========  ============
Mapping            WNS, flow   TNS, flow   hold, flow   setup,      hold,
                   (ps)        (ps)        (ps)         sign-off    sign-off
                                                        (ps)        (ps)
=================  ==========  ==========  ===========  ==========  ============
P13 mapping        −114.2      −4,267.2    +6.5         not run     not run
step 1             −36.7       −602.9      +6.5         −20.8       +5.7
step 2             −19.5       −68.5       +6.5         −5.3        +5.9
step 3             −10.3       −51.2       +6.5         +6.4        +5.9
step 4             −10.5       −52.5       +6.5         +6.2        +5.5
=================  ==========  ==========  ===========  ==========  ============

The sign-off runs are ``build/so_b0t_1`` to ``build/so_b0t_4``, with the
frozen start at the A0 layout of P20, and each passed frozen, equiv and
routing. Sign-off reads the limiting path about 15 ps better than the flow.
The worst slack of the loads of each wait bit, flow's timer on the extracted
layout, was:

===  ===========  ==============  ==============
Bit  A0 (ps)      P13 mapping     step 4
===  ===========  ==============  ==============
0    +83.2        +36.9           +9.4
1    +94.5        −34.1           −9.1
2    +102.3       −69.3           −8.7
3    +111.3       −62.6           +5.7
4    +127.8       −76.1           +7.9
5    +121.3       −114.2          −10.5
6    +426.9       +208.3          +242.8
7    +426.4       +180.9          +175.5
===  ===========  ==============  ==============

The flow's worst path now runs from the copy of wait bit 2 through the
flipped value of bit 5::

    spare_29_17 QN 349.2 -> OR2x2 390.3 -> NOR2 412.0 -> XOR2 452.7
      -> OAI22 477.4 -> INVx2 510.3 (9.3 fF, about 35 um to the loads)
      -> _045594_ INV 580.7 -> A0 logic
      -> u_lookup.place_target_hot[36] D 883.5, required 873.0

Bits 1, 2 and 5 miss by 9 to 11 ps in the flow. Each spare gate costs 20 to
41 ps at the slow corner, a spare flop's QN takes 124 ps into four loads, and
the far loads need an INVx2 to cross about 35 um. Cluster 29 holds six spare
flops and six of each small gate, and the mapping uses every flop and most
gates there. Trials that moved critical gates to the next clusters, 10 to 17 um
away, or changed their form (a full adder for bit 1, the far inverters a
third of the way east, one inverted carry for all selections, other pin
orders) were 3 to 28 ps worse.

While this work ran, the partition's build folder took a newer A0 layout
(its own flow report reads −0.1 ps of setup and +6.6 ps of hold). There the
wait register is built from SDFHx1 flops, cluster 28 stands beside it, and
the critical load of wait bit 2 stands 20 um east with 110 ps of A0 slack.
The final mapping reads −45.3 ps there in the flow (bit 2 −45.3, bit 1
−40.4, bit 5 −24.1 ps), because the carry into bit 2 arrives at 431 ps and an
XOR and the inverter across 26 um take 74 ps more. Neither sign-off nor the
equivalence rule was run on that layout. The P20 layout used above is the
copy that the ECO had taken of the build folder's A0 database before it
changed, with its SPEF extracted again and its DEF written from the
database for sign-off's frozen check (``build/so_b0t_4``).

B0 on the A0 layouts of P23 and T25
-----------------------------------

The A0 partition of P23 keeps the placement of P22, so the mapping meets
the same loads as above. ``make gds-hop_port_b0`` on it (B5) and sign-off's
checks (``signoff run signoff/hop_port_b0.toml --only
frozen,equiv,slack,routing``)::

    worst slack max -45.2 (flow, extracted)
    fail setup/func/SS: -0.032141 ns (at least 0), spare_28_16/QN to u_lookup.place_target_hot[7]$_DFF_P_/D; 51 of 29394 endpoints miss, by 0.7423 ns in all
    PASS  frozen, equiv, routing

Three mappings have missed on the A0 layouts since P20 (the first, 255 ps of
adder; the remapped one above; the same on P23), each for the A0 slack of
the place stage's users of the wait, 83 to 128 ps on P20 and about 110 ps
on P23 at the load of bit 2, against the 171 to 186 ps of P13. The miss
stands in the sign-off pending list with this figure.


Top on the A0 layout of run T25
-------------------------------

The A0 top was rebuilt in run T25 (flow's final report +1.8 ps of setup,
+18.3 ps of hold, no router violation). On it the ECO script took the same
34 spares as before and touched 73 nets, but the detailed route ended with
76 violations and the script stopped on unrouted nets. Every violation lay
on an ``inject_flit`` net: 58 at the net's pin on the north edge (x from
256 to 271 um), where the router found more nets than free tracks, and 18
at the M1 pin of its input buffer.

None of those nets was touched by the ECO. The router had moved 111
untouched nets, 97 of them ``inject_flit`` nets, to make way for the new
branch of ``u_ledger.data_valid``, whose register stands among the inject
port's input buffers at (271, 312) um. The branch runs west to the eject
gate at (255, 302) um. The inject nets come down from their pins on M5,
one on each track, to buffers between y = 300 and 318 um, and a net that was
moved there could not be brought back to its pin. With the valid input of
that gate left on its tie, the same route ended clean with one untouched net
moved, which showed the cause. Three trials did not help:

* Removing the wires of the nets that ended in a violation and routing
  again spread the fault over the pin band: 283, then 233, then 690
  violations, on eject nets too.
* Taking the valid bit from its buffered copy (the input of the
  ``command_done`` logic, 70 um south-west, beside the operation registers)
  and keeping that net's wire still gave 75 violations, since the copy's
  driver stands among the same buffers and its net was routed again there.
* Keeping the wires of the touched nets, the register's own among them,
  made no difference.

The fix holds the wires of every port net during the ECO's detailed route.
The ECO library takes a list of nets to hold (``hold_wires``) and makes each
of them that the change does not touch a special net for the route, since
the router takes the wires of special nets as fixed, and a regular net
again afterwards. The top's script holds every net that has a port, 11,093
of them. The mapping is unchanged.

========================  ==================  ==================
Figure                    before (T25)        after
========================  ==================  ==================
router violations         76                  0
unrouted nets             76                  0
untouched nets moved      111                 4
setup WNS, flow (ps)      not reached         +1.8
setup TNS, flow (ps)      not reached         0
hold WNS, flow (ps)       not reached         +18.3
setup, sign-off (ps)      not reached         +1.4
hold, sign-off (ps)       not reached         +17.6
spares taken              34                  34
cells moved or resized    0                   0
equivalence rule          not reached         pass (17 s)
frozen (sign-off)         not reached         pass
equiv (sign-off)          not reached         pass
slack (sign-off)          not reached         fail (partition)
routing (sign-off)        not reached         not finished
========================  ==================  ==================

A comparison of the nets of the A0 and B0 DEF finds 77 nets changed: the 73
touched and four untouched nets beside the new gates, none of them a port
net. The
equivalence rule of the B0 top (``make equiv-hop_retimer_b0``) proved the
layout equal to the patched RTL.

Sign-off ran frozen, equiv, slack and routing on the result
(``build/so_b0top_1``). Frozen passed all 7 items and equiv all 6. Slack
passed 35 of 36 items. Setup and hold at the top meet at every corner. The
worst setup path is A0's worst, from ``sched_count[4]`` into the X+
partition (+1.4 ps, where the sign-off slack check of the A0 top of T25
reads +2.1 ps through the A0 partition's view), and hold is +17.6 ps in both.
The one failing item is the minimum period of the four partition clock
pins::

    fail min_period/func/SS: -0.045251 ns (at least 0), u_port_xm/clk; 4 of 4 endpoints miss, by 0.181 ns in all

The slow view of the B0 partition in the build folder gives a minimum period
of 754.3 ps, against 697.4 ps in the A0 partition's view. That is the miss
of the trim adder on the newer A0 partition, recorded above as −45.3 ps in
the flow, and the top ECO does not bear on it.

The routing check did not finish. The machine ran out of memory while other
sign-off runs were going, and the kernel ended this run during the fourth of
its 18 strips. The three strips that had finished cover x up to 264.2 um,
which holds every ECO gate and every touched net but the east end of the
valid register's net (to x = 275 um). Each of their 141 raw router markers
is also among those of the same strips in the routing check of the A0 top
of T25, which passed. The routing check of the B0 top must still be run in
full. The whole sign-off of the B0 top, its DRC and LVS, the bench on its
netlist and the project's scan shift check were not run on this layout.

Top on the A0 layout of run T26
-------------------------------

The A0 top became T26 (scan outputs buffered), and the same script with the
port nets held (11,093 of them) made B8 on it: 34 spares taken, 73 nets
rerouted, no router violation, +4.3 ps setup and +18.1 ps hold in the flow.
Sign-off (``--only frozen,equiv,slack,routing``) passed frozen and equiv,
and slack on every path of the top; its one failing item is again the
minimum period at the partition clock pins, from the B0 partition's view::

    fail min_period/func/SS: -0.045251 ns (at least 0), u_port_xm/clk; 4 of 4 endpoints miss, by 0.181 ns in all

Not run or not passed
---------------------

On the A0 layout of P23 the B0 partition misses setup by 32.1 ps at
sign-off (51 endpoints), which also gives the B0 top a minimum period miss
at the partition clock pins. The B0 top routes on T25 with the port nets
held (B7), and so it does on T26 (B8). Neither B0 level had a whole
sign-off run on these layouts, and their spare-cell share was not
measured.

B0 on the A0 layouts of P24 and T28
-----------------------------------

The same scripts on the A0 partition of P24 (B9) take 48 spares and reroute
77 nets. The flow's final report on extracted wires reads +5.3 ps of setup,
and sign-off's slack and electrical checks pass, +10.1 ps setup and +4.8 ps
hold at their worst, so the trim adder's miss of B5 (−32.1 ps) is gone on
this placement. Why P24 leaves the adder more room than P23 was not traced;
P24 differs from P23 in the place of the memory clock buffers and in the
detailed placement that follows their move.

With the B0 partition's views from B9, the B0 top on the A0 top of T28
(B10) meets the minimum period at the partition clock pins, and misses
setup at the register port's read data::

    fail setup/func/SS: -0.020368 ns (at least 0), u_register_core.answer_data[33]$_DFFE_PP_/QN to u_register_core.held_read_data[1]$_DFFE_PP_/D; 4 of 38625 endpoints miss, by 0.02895 ns in all

The path ends in ``spare_80_25`` (OR2x2, 33 ps), the gate that joins the
sticky bit to the read data of status bit 1, behind a chain of RVT gates
of the read multiplexer. The A0 top was then rebuilt as T29, with more
setup margin in its routed repair, and the B0 top was not rebuilt on it.
Only ``--only slack`` (B10) and ``--only slack,electrical`` (B9) were run.

Whole sign-off of the B0 partition on B9
----------------------------------------

``signoff run signoff/hop_port_b0.toml`` in full on B9 (six cores, 44
minutes, with ``--record``)::

    PASS  frozen       7 of 7 items passed, 226 s
    PASS  slack        36 of 36 items passed, 331 s
    PASS  bench        14 of 14 items passed, 1095 s
    PASS  equiv        6 of 6 items passed, 1441 s
    PASS  gatesim      22 of 22 items passed, 1704 s
    PASS  drc          3 of 3 items passed, 2041 s
    SIGNOFF PASS hop_port_b0: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The figures (setup +10.1 ps, hold +4.8 ps, power 397.1 mW) are in
``runs/signoff.csv``.

B0 top on the A0 layout of T31
------------------------------

The sticky bit's term in the wrong place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The equivalence rule of the B0 top ended with no answer on B10 and on trial
ECOs on T29, each after 95 to 140 s, with the old read term mapping and
the new one alike::

    diagnosis: registers without partner (none found): golden _6680_[0], candidate spare_0_0, ...
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``_6680_`` is ``u_ledger.saturation_seen``. A SAT proof of each term's fan-in
cone, cut out of the layout netlist, against its RTL expression showed that
the net taken as the carry into ledger bit 30 (``_055937_``) is the carry into
bit 29. The saturation test then left out base bit 29, so an eject with
entry bits 31:0 at 0xDFFF_FFFF and a slack of 1, which does not saturate,
would set LEDGER_SAT. The two carries differ only where bit 29 is clear and
bits 16 to 28 are set, and the stimulus sets entry bits from 16 up with a
probability of 31/32. Eight rounds of 64 lanes leave them apart on no lane
in about a quarter of the draws, and the fixed seed drew such a case on
every layout. The rule's longer budget (1,200 s) gave the same answer after
117 s, and the proof with that one pin moved to the true carry
(``_055939_``) passed in 17 s.

The net search now runs 64 rounds, and it stops with an error where a
matching net is made by a gate from another match and a net that does not
match, since the two then differ somewhere that the lanes did not reach.
The sticky bit's search then falls back to a lower bit. On T31 the 64
rounds alone find the true carry::

    eco: _055939_ (true) of 2 matching nets in a cone of 168

The read term
~~~~~~~~~~~~~

B10 missed setup by 20.4 ps at sign-off on the OR2 between the read data's
next state and ``held_read_data[1]``. That next state comes from an AO22
whose A inputs carry the read multiplexer (25 ps of A0 slack in T29, flow's
timer) and whose B inputs have 172 to 440 ps. The read term now joins each B
input through an OR2, which gives the same function
(a1 a2 | (b1 | t)(b2 | t) = a1 a2 | b1 b2 | t). Where the gate is not an
AND-OR, the script keeps the OR2 in front of the flop::

    eco: the read term joins _097489_/B1,B2 of AO22x1_ASAP7_75t_L, 172.3 ps of slack

Results on T31 (B11)
~~~~~~~~~~~~~~~~~~~~

The ECO takes 35 spares and reroutes 75 nets, with no router violation and
no cell added, moved or resized. The equivalence rule proves the layout
equal to the patched RTL in 18 s. The flow's final report reads +10.7 ps
of setup, at ``held_read_data[1]``, and +6.2 ps of hold.

Sign-off's frozen, equiv, slack and electrical checks on B11 (``--only``,
two cores)::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  frozen       7 of 7 items passed, 330 s
    FAIL  electrical   11 of 13 items passed, 1243 s
        fail slew/func/SS: 1 pins over; worst spare_85_19/B 0.3696 ns (at most 0.32)
    figures: period_ns=0.709 setup_slack_ns=0.007758 hold_slack_ns=0.0094

Slack met every mode and corner (it failed only on the pending row of B10,
which is removed). The slew miss is the clear, which a NAND2x1 at the
register port drove about 120 um north to the sticky bit's hold gate.
Two spare INVx2 now repeat it, one halfway (240, 200 um) and one beside the
flop (B12).

On B12 the same checks pass, with the ECO taking 37 spares and rerouting 78
nets, and the equivalence rule proving the layout equal to the patched RTL::

    PASS  frozen       7 of 7 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 1164 s
    PASS  slack        36 of 36 items passed, 1165 s
    figures: period_ns=0.709 setup_slack_ns=0.007507 hold_slack_ns=0.0094

The whole sign-off of the B0 top, its DRC, LVS and bench on its netlist,
and the project's scan shift check were not run on B11 or B12.

The first DRC run and a run of the other checks on B12 both stopped when
the machine's disk filled (``No space left on device``), and old build
copies were removed. A second run of the checks but DRC, IR, clocks,
exceptions, constraints, sdc, mutants, coverage, macros and the record
(``--only``, eight cores) passed bench, gatesim, grid, rtl, power,
parasitics, corners, LVS, routing, lock, size, structure, placement,
crossings and design.

Whole sign-off of the B0 top on B12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off was then run on B12 as on T31: every check but DRC in
one run (six cores, with ``--record``), and DRC alone beside it. Because B0
keeps A0's cells, macros and grid, the B0 top's rows for IR and M4.W.3 were
listed in ``signoff/pending`` before the run, with A0's figures. The run of
every check but DRC ended::

    PASS  frozen       7 of 7 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  slack        36 of 36 items passed, 1506 s
    PASS  power        4 of 4 items passed, 1682 s
    OPEN  ir           0 of 2 items passed, 2156 s
        fail drop/VDD: 5.5607 % (at most 2.5), 38.9 mV at u_port_ym (107.964, 106.803)
        fail drop/VSS: 5.7694 % (at most 2.5), 40.4 mV at u_port_xp (497.724, 316.619)
    ERROR clocks       0 of 1 items passed, 5225 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  lvs          7 of 7 items passed, 5771 s
    PASS  routing      6 of 6 items passed, 7031 s
    SIGNOFF FAIL hop_retimer_b0 (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: ir; not applicable: antenna, rebuilt, faults, record; not run: drc

The 24 checks that passed are lock, size, structure, placement, design,
equiv, crossings, bench, coverage, frozen, gatesim, rtl, mutants,
parasitics, electrical, slack, corners, grid, power (1,704.9 mW), macros,
LVS, routing, levels and goals. The IR figures are those of T31 to the
last digit. Clocks, sdc, constrained and exceptions share one timing audit,
which stopped at its time-out: the B0 configuration had the default
patience of 3, where the A0 configuration has had 8 since T17. The B0
configuration now has 8 as well.

The four checks were run again alone at patience 8 (``--only``, six
cores, 110 minutes)::

    PASS  clocks       16 of 16 items passed, 6568 s
    PASS  exceptions   3 of 3 items passed, 6569 s
    PASS  constrained  19 of 19 items passed, 6569 s
    PASS  sdc          21 of 21 items passed, 6578 s
    figures: timed_endpoints=88276 exceptions=20 excepted_endpoints=1488 max_delays_ns=5.709

With them, 28 checks of the B0 top pass on B12, and IR and DRC are open
on their rows, as on the A0 top. That run was made without ``--record``,
so ``runs/signoff.csv`` holds the B0 top's figures of the first run only.

The DRC run (six cores, 83 minutes)::

    OPEN  drc          3 of 4 items passed, 4999 s
        fail rule/M4.W.3: 2031 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (534.10, 154.42) in hop_retimer, ...

Its M4.W.3 markers are those of T31, at the same places (the two lists
compare equal), on the partitions' register files and tables. ``make check-drc-hop_retimer`` on the B0 databases passes::

    PASS drc hop_retimer: 2031 markers of M4.W.3, all on memory macros in the partition copies

The B0 top's sign-off on B12 was then run whole, every check in one
command at patience 8 (ten cores, 174 minutes, with ``--record``)::

    PASS  frozen       7 of 7 items passed, 611 s
    PASS  slack        36 of 36 items passed, 1418 s
    OPEN  ir           0 of 2 items passed, 2074 s
        fail drop/VDD: 5.5607 % (at most 2.5), 38.9 mV at u_port_ym (107.964, 106.803)
        fail drop/VSS: 5.7694 % (at most 2.5), 40.4 mV at u_port_xp (497.724, 316.619)
    OPEN  drc          3 of 4 items passed, 4772 s
        fail rule/M4.W.3: 2031 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  clocks       16 of 16 items passed, 8209 s
    PASS  lvs          7 of 7 items passed, 8707 s
    PASS  routing      6 of 6 items passed, 10082 s
    SIGNOFF OPEN hop_retimer_b0 (not signed off): 28 passed; open: ir, drc; not applicable: antenna, rebuilt, faults, record

The DRC markers equal those of the DRC run above, and the figures those of
the split runs. ``runs/signoff.csv`` now also holds the timing audit's
figures for the B0 top (88,276 timed endpoints, 20 exceptions), which the
first run had left out.

The project's own checks on B12 with the B0 partition of B9:

================================  =========================================
Check                             Result
================================  =========================================
scan shift, partition             pass, 8 chains, 13,190 flops
scan shift, top                   pass, 40 chains, 67,170 flops
flat timing, partition            pass, +7.2 ps setup at SS, +6.7 ps hold
                                  at FF
flat timing, top                  pass, +0.7 ps setup at SS, +6.2 ps hold
                                  at FF
port register clocks              pass, partition within 16.5 ps, the
                                  partitions' port registers in the top
                                  within 17.1 ps
IR of both levels (check-ir)      fail, 5.94% VDD, 6.24% VSS against 3%
================================  =========================================

The top's flat setup slack is 9.2 ps below A0's (+9.9 ps), on a path that
the ECO does not touch::

    u_eject.u_egress.g_out[3].bank[1014]$_DFF_P_/QN to eject_flit[1014]

The output budget counts from the register whose clock arrival lies
nearest the mean. In the flat hierarchy of A0 that register stands in the
crossbar and shares most of its clock path with the eject register, so the
path takes 22.2 ps of reconvergence credit and has +12.0 ps. In B0 the
nearest register is one inside ``u_port_yp``, whose clock comes 0.6 ps
earlier, the credit falls to 11.5 ps and the path has +0.7 ps. The arrival
is 793.8 ps in both. The top timed alone with the partition's slow view
and the flow's parasitics, as sign-off times it, gives the same path
+15.0 ps on B12.

Floorplan check and four-state run of B0
----------------------------------------

``make signoff`` had left the routed floorplan check and the four-state run
out of the B0 checks. Both now run on B0 as on A0: the floorplan check on
the B0 layouts (``PORT_FINAL`` and ``TOP_FINAL`` naming the B0 folders),
and the four-state run on the patched RTL copy that holds the trim flops
and the ledger-saturation flop (``XSTATE_SOURCE``). They ran on B9 and B12
rebuilt in an empty build folder, whose ECOs again took 48 and 37 spares
and rerouted 77 and 78 nets, and whose final report on the B0 top again
read +13.6 ps of setup and +6.2 ps of hold.

A spare now counts as spare only while every input but clock and scan
stays on its cluster's tie net, so the spares that the ECO rewires count
as logic. The final DEF holds no routing blockages, and B0's ECO routes on
that database, so the sensor keep-out item also counts the signal wires,
vias and grid shapes on M1 to M5 inside the keep-out. The blockages
themselves are read from A0's routed DEF, since B0 keeps A0's floorplan.

=====================  ==============  ==============  ==============  ==============
Item                   P24             B9              T31             B12
=====================  ==============  ==============  ==============  ==============
utilization            53.7% (fail)    53.7% (fail)
spare share            2.64%           2.57%           3.56%           3.54%
spare reach            26.9 um         26.9 um         27.0 um         27.0 um
SLVT share             15.8%           15.8%           11.7%           11.7%
sensor keep-out                                        no wire inside  no wire inside
pins, macros, chains,  pass            pass            pass            pass
layers, channels
=====================  ==============  ==============  ==============  ==============

The four-state run passes on the B0 RTL::

    PASS xstate: 1197 clk and 170 mgmt_clk edges, 0 unknown control outputs, 9 register accesses, 1 flits out on links, 1 on eject

and fails with the acknowledge register left without its reset::

    FAIL xstate: 3121 clk and 442 mgmt_clk edges, 439 unknown control outputs, 0 register accesses, 0 flits out on links, 0 on eject, no acknowledge at address 0001

B0 keeps the spare-cell share target at both levels, so no B0 row is
needed for it. The B0 partition misses utilization by A0's figure, and
stands in ``signoff/pending`` with it. The keep-out's wire count fails on a
copy of T31's final DEF with one M3 wire drawn across the keep-out and one
cell moved into it (``BAD_STAGE=final BAD_ITEMS=sensor``)::

    sensor       FAIL 44.16 x 44.16 um at 280.70 237.70, 48.04 um north of centre, placement and M1 to M5 blocked and free of wires (1 cells inside; 1 signal wires or vias on M1 to M5 inside)
