Top routing
===========

Runs T2 to T8 of the run table. Each is a build of the top from synthesis,
on the partition views of the run named, with the route gate lowered by
hand (``HOP_RETIMER_ROUTE_SLACK``) so that the layout goes on past global
route. Slack is the flow's own figure at the slow corner, with the tree
propagated after it is built. The partition and ledger views are estimates.

Scan pins and the schedule count (T2, T3)
-----------------------------------------

With the partition's routed views, placement missed by −268 ps. Next to the
schedule count, the worst paths ran from the partitions' scan outputs to the
scan pins on the south edge, which functional mode timed as data::

    u_port_ym/sched_count[28] (hop_port)  574.2  841.9 -267.7 (VIOLATED)
    scan_out[4] (output)                  405.0  646.2 -241.2 (VIOLATED)

The partitions' chains now reach the scan pins through gates on
``scan_en``, which hold them at 0 in functional mode. T3 also carried the
partition's next-cycle valid. Its global route failed (GRT-0116) with 14 gcell
edges short of tracks around the keep-out, and the router judged it unlikely
to close.

Crossbar merges (T4)
--------------------

Counting the nets that cross the middle of the die at T3 gave 8,518, where the
plan's merge order gives about 3,700. Synthesis had built each output's
select as one tree, in which the ways of a south partition meet those of the
north in the same gates, so both sets of ways ran the length of the column.
Each output now merges its far sources on their own, held by ``keep``: the
south partition's ways for Y+ and Y-, both south partitions for eject. T4's
global route then completed with every edge within its raw capacity, at
−143.5 ps. Detailed routing ended with 1,361 violations, 965 of them on M4 at
the ledger, whose facing pairs shared a 4.8 um pin channel.

Ledger channels and density (T5 to T8)
--------------------------------------

T5 widened the ledger's pin channels to 8 um under soft placement
blockages, and took the inject input register off its clock gate, whose
enable came from the port (−119 ps at T4). T6 added the egress change of the
partition's run P9. Its global route read −730.9 ps with 19,307 gcell edges
over the adjusted capacity: the placer, at a density of 0.35, had packed the
crossbar into the central 75 um of the middle column, where every bus met.
T7 placed at a density of 0.22 and came to −125.6 ps at global route, with
3,624 edges over the adjusted capacity and none short of raw tracks. Its
detailed route still left 1,642 violations, 1,332 on M4 in the four ledger
channels, and a few unrouted nets. The M5 straps crossed the channels with
via stacks down to the rails. T8 keeps the straps out of the channels while
the grid is built.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (ps)
     - Global route (ps)
     - Global route
     - Router violations
   * - T3
     - scan pins gated, next-cycle valid
     - −205.5
     - 
     - failed, 14 edges short
     - 
   * - T4
     - far sources merged apart
     - −103.7
     - −143.5
     - complete
     - 1,361
   * - T5
     - ledger channels 8 um, inject register ungated
     - 
     - −209.3
     - complete
     - 
   * - T6
     - egress drop a stage later
     - −95.1
     - −730.9
     - 19,307 edges over adjusted capacity
     - 
   * - T7
     - placement density 0.22
     - −56.8
     - −125.6
     - 3,624 edges over adjusted capacity
     - 1,642
   * - T8
     - M5 and M6 straps kept out of the ledger's pin channels
     - 
     - −64.0
     - complete
     - 1,363
   * - T9
     - ledger pins on M4 tracks, x on the placement site
     - −72.9
     - −61.2
     - complete
     - 1,781

Ledger pins (T8 to T10)
-----------------------

Neither change of T8 and T9 cleared the ledger. In T9, 1,666 of the 1,781
violations are on M4 within 5 um of the pin edges of the eight register
files, such as::

    violation type: Corner Spacing
        srcs: net:_024409_ net:VDD
        bbox = (360.9320, 370.2000) - (360.9490, 370.2240) on Layer M4

The abstract of fakeregfile_128x64 starts its M4 supply stripes, 96 nm wide,
24 nm from the inner end of its signal pins. The technology asks 72 nm from
metal that wide, and 40 nm at corners, so four pins in eight break the rule
before a wire reaches them, and a wire that ends on any of them breaks it
too. The kit's fakeregfile_64x64 starts its stripes 96 nm in and routes
clean. A trial of the same global routes with vias allowed inside M4 pins
ended at the same count.

The macro has no layout of its own, so its abstract is all that the router
and sign-off see of it. From T10 on, the flow and sign-off read a copy of
the kit's abstract, written at build time by
``flow/hop_retimer/ledger_lef.tcl``, whose supply stripes start and end
96 nm inside the macro, as the 64x64 file's do. Pins, obstructions and size
are the kit's. T10 routed on the same floorplan with 4 violations left, all
at one corner of the sensor keep-out::

    Violations left: 2 Lef58EolKeepOut on M6, 1 Cut Spacing on V4, 1 Short on M6.
      4 at ( 324.91 236.54 ) - ( 325.20 237.36 ): more nets than tracks

A second router pass on those wires left the same four, and one with the
six nets' wires removed left seventeen. The short stopped extraction
(RCX-0577), so T10 has no final database.

Port registers (T10, T11)
-------------------------

T10's routed design, extracted, missed setup by up to 43.2 ps on 237
endpoints. 110 of them were link outputs, where each partition tx pin drove
36 fF (its view's pin capacitance, 29.9 fF at the median), because the
partition's tx bank stood next to its correct stage, up to 133 um from the
pins::

    u_port_ym/tx_flit[124] (hop_port)    310.4 slew  437.0  618.4
    link_ym_tx_flit[124] (out)                               763.6
                                                     -43.2 slack (VIOLATED)

The inject input register stood up to 346 ps of buffered wire from its pins
(−43.0 ps), and the eject output bank up to 260 ps (−25.8 ps). The partition
now keeps its tx bank in a region at its outer edge (P15), which brought the
median tx pin capacitance to 5.0 fF, and its schedule count register beside
its count pins (P16), which turned the setup time at those pins from about
+50 ps to −38 ps.

Regions that held the inject register and the eject bank in the band along
the north edge did not serve. Reaching on to X- (T11), they overflowed the
global routes at its corner, where the top has only M7. Held above the
ledger (T12), they drew the inject encoder and the eject correct stage
north, and every wire to the rest of the middle column had to pass the gap
between the ledger groups or cross the ledger on M5 and M7. Its tightest
gcells reached 135% there, and the routed design missed setup by 193.3 ps
(−27,038 ps in all) on those two stages. T13 has no such regions.

A soft placement blockage of 3 um around the keep-out keeps cells away
from its edges, where T10's last violations were, and both levels repair
timing on the extracted wires of the routed design, in rounds that are kept
only where they gain.

Repair on extracted wires (T13, T14)
------------------------------------

T13, with the partition views of P16 and no port register regions, routed
with no violation, and its extracted setup was −70.2 ps on 216 endpoints:
the eject correct stage (−70.2), the count pins of all four partitions
(−44.9 at X-), the Y+ and Y- crossbar output registers (−41.1) and a few
eject outputs (−24.2). The count pins paid about 90 ps of hold buffers
inside the partition, which P17 removes with a minimum input delay of
60 ps at those pins (see the budget in the constraints document). The
correct bank of the eject was clocked 53 ps before its land bank. The
repair behind the router kept no round in T13: its reroutes left Tie and
Open violations at the eject pins on the north edge, and each round was
undone.

T14 (partition P17) went through the same stages::

    global route                         -158.3 ps
    Routed: setup slack -75.387, total -5138.028, hold slack 2.878
    Round 1 kept: setup slack -66.174, total -3382.532, hold slack 13.173
    Round 2 kept: setup slack -13.694, total -105.421, hold slack 13.229
    Round 7 kept: setup slack -7.679, total -7.679, hold slack 13.235

Its rounds left router violations at the same pins, but the repair put the
cells round them back, and the kept rounds route clean. A routed clock-tree
repair ahead of it was tried once at both levels and undone (1,525 design
rule violations at the top), so it is not part of the flow. The final
report of T14 reads −7.8 ps on one endpoint (``u_port_xm/sched_count[8]``),
hold +13.3 ps, 0 router violations, 178,429 um2 of cells and macros. The
top's gate at global route now stands at −200 ps, since its global-route
estimate reads some 150 ps below the routed timing.

The partition's grid of I2 and the top's M7 straps at 6 um (T15)
-----------------------------------------------------------------

T15 builds both levels from a clean folder with the partition's denser grid
(P18) and the top's M7 straps every 6 um a net. Its global route read
−148.9 ps, the routed design −112.2 ps, and the repair took it to −6.5 ps
in four kept rounds. The final report reads −6.6 ps on five Y+ and Y-
crossbar output registers (−15.8 ps in all), hold +10.9 ps and no router
violation, but ten pins over the slew limit, the worst at 424 ps on a
50 um net that crosses the keep-out on M7 with no room for a buffer::

    rebuffer39666/A                       320.0  424.2 -104.2 (VIOLATED)
    Net net57665  Wire capacitance: 36.99
     load_slew58648/Y (317, 233) -> rebuffer39666/A (317, 283)

T14, with M7 every 12 um, had two pins at or over a limit at the end of its
repair. T16 kept every other pair of M7 straps out of the middle column, so
that it had the pitch of 12 um there again: its global route read −180.4
ps, its repair ended at −67.0 ps and the router left unrouted nets, so the
change was not kept. The whole sign-off of the top runs on T15.

Whole sign-off of T15, and T17 and T18
--------------------------------------

The whole sign-off of T15 (at four cores) passed lock, size, structure,
design, equivalence, placement, bench (15 items), coverage, crossings, rtl,
grid, parasitics, corners, macros and LVS, and failed three checks::

    FAIL  gatesim      11 of 22 items passed
        fail final/test=reset_core: ... scan_out is 0xb700000000 in mode func
    FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 10 pins over; worst load_slew92837/A 0.4237 ns (at most 0.32)
        fail port_buffers: 23 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.000998 ns (at least 0), sched_count[0] to u_port_xm/sched_count[0]

Hold passed at every corner in both modes. Its DRC deck had checked 109 of
525 windows after two hours, so the run was stopped there, before its IR,
power, mutant and audit checks had reported; the top's DRC and IR have no
complete run.

The gate-level runs saw the last bits of the top's own chains at
``scan_out`` in functional mode, where the RTL ties them to 0. The stitch now
ends each of those chains in an AND with the scan enable of its last flop.
T17, the same partition views with that change, routed with no violation,
and its repair took it from −100.4 ps to +5.3 ps; its final report reads
+5.0 ps of setup and +10.2 ps of hold. The partitions' scan inputs meet the
RTL's gates on the scan enable at the ports, which the flow's port buffering
passed by. T18 buffered them in the stitch, but its first route left 37
violations, at the inject and eject pins on the north edge and at a corner
of the keep-out, and the repair ended with unrouted nets, so that change was
not kept.

Sign-off checks of T17
----------------------

T17 took sign-off's layout and timing checks (at six cores, without DRC,
LVS and the function checks, which ran on T15)::

    PASS  gatesim      22 of 22 items passed
    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 30 pins over; worst u_crossbar.u_output_xp.u_code.g_slice[3].data[793]$_DFF_P_/SE 0.4211 ns (at most 0.32)
        fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_in[0], ...
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 29.077 % (at most 2.5), 204 mV at hold71328 (6.75, 109.35)
        fail drop/VSS: 29.835 % (at most 2.5), 209 mV at hold75847 (1.296, 111.24)

Setup and hold now pass at every corner in both modes (+1.6 ps and +9.8 ps),
and the routing check passed (6 of 6 items, no marker). The clocks and
exceptions checks stopped with errors: their timing audit had not finished
after 60 minutes at patience 3, so neither was judged. The slew misses are
scan enable pins, which the repair on routed wires passes by because the
functional constraints hold ``scan_en`` by case analysis there, as they did
at global route before its own repair was given the enable free. The IR
drop sits in the port buffer strips on the west and east edges. The M5 and
M6 straps stay out of the strips so that the link wires can cross them on
M4 and M6, and M3 and M7 both run north-south, so the strips' rails reach
the grid only along two M3 straps a strip, some 200 um long. Neither was
changed in this record: a via stack from those straps up to M8 at every M8
strap would stand in the way of the link wires, and no trial of another
feed was run.

The project's own checks on T17 and P18: scan shift through all 40 chains
(67,166 flops) and the routed floorplan targets of the top pass; flat timing
of the partition passes in both modes; flat timing of the hierarchy passes
in shift mode and reads −23.7 ps in functional mode at the eject outputs
(2,256 endpoints, against the reference register's early clock); the
partitions' registers are clocked up to 25.8 ps before the top's mean. A
fresh clone of commit fa1d758 passed CI in 10 of 10 steps, its top route
the same as T17's (0 violations, +5.0 ps, +10.2 ps).

Not run: the top's clock tree and timing beyond the flow's own reports,
flat timing, any sign-off check of the top but the early one, and IR.

T19 to T25: strip supply, scan enable slew, port buffers and partition clocks
-----------------------------------------------------------------------------

T19 took four changes at once on the partition of P20: the strips' supply
(each partition M6 strap that ends on the outer edge continues across the
strip, with vias to the M7 straps and to M5 straps that now run through the
strips), M5 straps in the ledger pin channels 2 um from each pin edge, a
buffer at every input port that reaches more than one buffer (in the
global-route hook: 15 scan inputs and ``test_mode``), a BUFx3 SLVT buffer
before each partition's clock pin, and ``scan_en`` freed from case analysis
for the whole repair on routed wires. Sign-off's IR check on T19::

    drop/VDD: 3.80 %, at u_ledger.g_bank[1].u_rf.u_macro (248.69, 386.78)
    drop/VSS: 4.42 %, at u_ledger.g_bank[6].u_rf.u_macro (356.80, 386.40)

against 29.1% and 29.8% in T17. No strip cell is left among those over
1.5%. The worst are the ledger register files, each at 9.12 mW in the
analysis (its Liberty power plus the limits' 1.4 mW), and two clock leaf
buffers in the ledger's pin channels.

T19's repair on routed wires saw −212 ps on scan paths, which only shift
mode times, undid every round after the first and ended at −92.6 ps. T20
(no partition clock buffers, four threads) ended at −119.7 ps the same way,
so the clock buffers were not the cause. T21 held ``scan_en`` for the
repair again and freed it only for a last round of slew and load limits; its
repair kept one round (−92.4 ps) and undid the rest, each leaving router
violations that did not close at the north pins and the keep-out. T22 took
the M5 straps out of the ledger channels again and cut the channels' rows,
so that no cell can stand there; its rounds left violations at the
keep-out's south corners (``more nets than tracks`` at 325 to 329, 235 to
237 um) and it ended at −89.2 ps.

T23 widened the soft blockage round the keep-out from 3 to 6 um and let the
repair keep a round for any gain, on the partition of P22::

    Routed: setup slack -51.888, total -4227.004, hold slack 11.251
    Round 2 kept: setup slack -3.101, total -31.318, hold slack 16.916
    Round 4 kept: setup slack 11.200, total 0.000, hold slack 16.917
    Round 6 kept: setup slack 11.200, total 0.000, hold slack 16.917, pins at or over limits 0.

and its final report read +10.0 ps setup and +16.9 ps hold with no router
violation. T24, the same on P22 with the 3 um margin and without rounds for
any gain, undid its rounds again and was stopped. T25 is T23's flow on the
partition of P23, built from the committed scripts at eight threads.

======  =============================================  ==========  ========
Run     change                                         setup       hold
======  =============================================  ==========  ========
T17     (before)                                       +5.0 ps     +10.2 ps
T19     all four changes, scan_en free in repair       −92.8 ps    +17.3 ps
T20     T19 without partition clock buffers            −119.7 ps   +8.6 ps
T21     scan_en free in a last round only              undone      undone
T22     no M5 and no rows in the ledger channels       −89.2 ps    +16.8 ps
T23     keep-out margin 6 um, rounds for any gain      +10.0 ps    +16.9 ps
======  =============================================  ==========  ========

Figures are the flow's final reports on extracted wires. T19 to T24 were
alternate builds beside the main one and were deleted after their figures
were taken; a disk that filled during T24 stopped it once.

T26: scan outputs buffered, and sign-off on it
----------------------------------------------

Sign-off's electrical check of T25 failed on 11 scan outputs driven straight
by the RTL's gates on the scan enable. The flow's port buffering passes by
outputs that the functional constraints hold constant, and the global-route
hook buffered inputs only. T26 buffers each output that one cell other than
a buffer drives alone (32 scan outputs), and otherwise repeats T25. Its
final report reads +4.3 ps of setup and +18.1 ps of hold with no router
violation, and a fresh clone of commit 3c0d819 rebuilt both levels in CI to
exactly these figures.

Its last repair round, the one that frees the scan enable for slew and load
limits, was undone for its loss of total slack, and sign-off finds one pin
over the slew limit::

    fail slew/func/SS: 1 pins over; worst load_slew93976/A 0.3551 ns (at most 0.32)

``signoff run --only`` with every check but DRC (``build/so_T26_all``, six
cores) passed lock, size, structure, placement, design, equiv, crossings,
grid, bench, coverage, gatesim, macros, rtl, parasitics, mutants, slack
(+2.2 ps setup, +17.5 ps hold), corners and power, and::

    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 3.663 % (at most 2.5), 25.6 mV at u_ledger.g_bank[6].u_rf.u_macro (356.8, 386.784)
        fail drop/VSS: 4.2761 % (at most 2.5), 29.9 mV at u_ledger.g_bank[5].u_rf.u_macro (347.404, 386.4)

Its power report gives each partition 0 W. The partition's own sign-off
run in the build folder was then the whole run of P16, on another layout, so
the partition's power was run on P23 (``signoff run signoff/hop_port.toml
--only power``, 396.97 mW) and the top's power check again
(``build/so_T26_ir``): the partitions still drew 0 W, with the note that
the power of ``hop_port`` is only what Liberty and power.macro_mw state. The
top's IR figure leaves out the partitions' current in M7 to M9.

The project's own checks on T26 and P23: scan shift through all 40 chains
(67,182 flops) and the routed floorplan targets pass; flat timing of the
hierarchy passes in shift mode and at FF, and reads −4.3 ps at SS in
functional mode from the Y partitions' tx registers to the Y links' outputs;
the Y partitions' port registers are clocked up to 25.3 ps before the top's
mean, the X partitions and the top's own within 20 ps.

The run's later checks::

    FAIL  exceptions   3 of 4 items passed, 6793 s
        fail pending/*: nothing fails under the pending row hop_retimer:exceptions: remove the row
    FAIL  clocks       16 of 17 items passed, 6793 s
        fail pending/*: nothing fails under the pending row hop_retimer:clocks: remove the row
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL hop_retimer (not signed off): 23 passed; failed: clocks, electrical, exceptions; open: ir, levels

The clocks and exceptions audit finished for the first time, and both checks
pass every item of their own; their pending rows were removed. DRC was not
run.

T27 and T28: north-edge pins
----------------------------

T27 built the top on the partition of P24 from the committed scripts. Its
detailed route did not close at the north edge, where the inject and eject
pins stand::

    Violations left: 42 Tie, 8 Open.
      10 at ( 295.39 423.45 ) - ( 296.50 423.47 ): more nets than tracks
      8 at ( 293.90 423.47 ) - ( 294.91 423.47 ): more nets than tracks
    [WARNING DRT-9910] 50 violations are left after 21 rounds; this layout does not close.

Every repair round on routed wires then rerouted round those open nets and
was undone for them (``violations of design rules, antennas, connections 3
0 3``), and the flow stopped with ``Design has unrouted nets``. The pins of
each row were spread over the free tracks of M5 and M7 sorted together, so
two pins often came on neighbouring M5 tracks (``inject_flit[989]`` at
294.336 um and ``inject_flit[990]`` at 294.384 um, one 48 nm pitch apart),
with no room for a via beside either. T28 gives each layer a share of the
pins by its free tracks and spreads them evenly over that layer alone, with
at least two tracks a pin; the north rows have 2,944 free tracks for 1,091
and 1,089 pins.

T28 routes with no violation. Its repair rounds on routed wires were kept
up to round 9, and the last round, which frees the scan enable for the slew
and load limits, was kept as well::

    [INFO RCX-0910] Routed: setup slack -126.829, total -2618.398, hold slack 8.703, pins at or over limits 6.
    [INFO RCX-0911] Round 1 kept: setup slack -126.829, total -2618.398, hold slack 8.703, pins at or over limits 0.

(the setup figure there includes the scan paths that the freed scan enable
exposes). The final report reads +3.5 ps of setup and +8.7 ps of hold.

======  ===================================  ==========  ========  =========
Run     change                               setup       hold      router
======  ===================================  ==========  ========  =========
T26     (before, partition P23)              +4.3 ps     +18.1 ps  0
T27     partition P24                        stopped     stopped   50
T28     pins spread by layer                 +3.5 ps     +8.7 ps   0
======  ===================================  ==========  ========  =========

Sign-off on T28
---------------

With the partition's whole run of P24 passing in the build folder, the
top's run of every check but DRC (``signoff run --only``, six cores) took
the partitions' power for the first time::

    PASS  power        4 of 4 items passed, 1296 s
        note: each hop_port counts with the 397.1 mW of its own run
    OPEN  ir           0 of 2 items passed, 1961 s
        fail drop/VDD: 5.5607 % (at most 2.5), 38.9 mV at u_port_ym (107.964, 106.803)
        fail drop/VSS: 5.7694 % (at most 2.5), 40.4 mV at u_port_xp (497.724, 316.619)

So the partitions' 0 W of T26 came from the partition's run in the build
folder, which was then not a whole passing run, and not from a fault of the
command. Of each partition's 397 mW, 354 mW is its 40 register files at
8.85 mW each (Liberty power plus the limits' 1.1 mW), where the
specification takes 1.1 mW each. The scan enable's last repair round was
kept, and electrical passed with no slew pin over its limit. Slack failed::

    fail setup/func/SS: -0.006352 ns (at least 0), sched_count[27] to u_port_xp/sched_count[27]; 5 of 38624 endpoints miss, by 0.009663 ns in all

The five paths run from the schedule count pins on the south edge through
seven BUFx2 and BUFx3 to the north partitions' count pins, 311 ps from pin
to pin, where the flow's final report had read +3.5 ps for the worst path
of the whole top. The run
was stopped in its clock and exception audit once T29 had passed slack.
Its first complete DRC run (525 of 2,623 windows, 70 minutes on eight
cores) found one rule beyond those that stock blocks break::

    FAIL  drc          3 of 4 items passed, 4214 s
        fail rule/M4.W.3: 2287 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (534.10, 154.42) in hop_retimer, ...

Every marker lies on a register file or table inside a partition copy
(for example ``u_port_yp``'s ``u_wheel.g_way[0].g_slice[2].u_rf.u_macro``
at 534.10, 154.42): the via landings of the partition's grid on their M4
supply pins, 216 by 96 nm, where the kit's stripes are 96 nm high too. The
partition's GDS holds those macros as empty cells, and the top's run draws
only its own black boxes as their pins and leaves out the markers on them,
which the partition's run does for its own. ``make check-drc-hop_retimer``
holds every marker of the rule to such a nested macro and passes on this
run; it fails on a copy with one marker moved into the middle column.

T29: repair margin for sign-off's extraction
--------------------------------------------

T29 repeats T28 with the top's repair on routed wires aiming 15 ps above
the period instead of 5 ps. Its rounds kept +15.2 ps, the scan enable's
round was kept with no pin at or over a limit, and the final report reads
+10.8 ps of setup and +10.8 ps of hold with no router violation. Sign-off's
slack and electrical checks on T29 pass (+8.3 ps setup, +11.8 ps hold).

The DRC run on T29 (six cores, 90 minutes) gives the same result as on
T28: 2,287 markers of M4.W.3, all on the partitions' memory macros
(``make check-drc-hop_retimer`` passes on them), and no other rule beyond
those that stock blocks break.

The top's run of every check but DRC on T29 (six cores, 145 minutes, with
``--record``)::

    PASS  slack        36 of 36 items passed, 1325 s
    PASS  power        4 of 4 items passed, 2035 s
    OPEN  ir           0 of 2 items passed, 2926 s
        fail drop/VDD: 5.5607 % (at most 2.5), 38.9 mV at u_port_ym (107.964, 106.803)
        fail drop/VSS: 5.7694 % (at most 2.5), 40.4 mV at u_port_xp (497.724, 316.619)
    PASS  clocks       16 of 16 items passed, 8092 s
    PASS  exceptions   3 of 3 items passed, 8092 s
    PASS  lvs          7 of 7 items passed, 8670 s
    FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row hop_retimer:levels: remove the row
    SIGNOFF FAIL hop_retimer (not signed off): 25 passed; failed: electrical, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Electrical failed only on the slew row, which had been removed after the
run read the pending list, and levels only on its own row; both rows are
gone. The figures (setup +8.3 ps, hold +11.8 ps, power 1,704.9 mW) are now
in ``runs/signoff.csv``. The project's own checks on T29: flat timing passes
in both modes at both corners (+0.9 ps setup at SS, at ``eject_flit[1043]``),
scan shift through 40 chains of 67,170 flops and the routed floorplan
targets pass, the Y partitions' port registers are up to 22.8 ps early
against 20 ps, and ``check-ir`` reads 5.94% on VDD and 6.24% on VSS for the
two levels together, against 3%.

T30: partition clock pins level with each other
-----------------------------------------------

The Y partitions' port registers came up to 22.8 ps before the top's mean
arrival in T29. Their clock pins were reached 7.3 ps before the X pair's on
the extracted wires (mean of early and late, slow corner)::

    u_port_xm/clk (clk ^) r 178.66:203.77    u_port_ym/clk (clk ^) r 172.73:196.11
    u_port_xp/clk (clk ^) r 178.96:204.09    u_port_yp/clk (clk ^) r 171.56:194.81

T30 chose each pin's buffer so that the four pins arrive with the latest,
on the placement's estimate in the clock tree stage and again on the
global routes. The estimates read the gap as 3.2 to 4.3 ps and 8.2 to
9.7 ps on the same T29 layout, and T30 took BUFx3 RVT buffers at the Y
pins. The layout routed clean (+14.3 ps setup, +12.0 ps hold in the final
report), but the project's clock check failed on all four partitions::

    ports of u_port_xm     FAIL ... slow -20.6 ps ..., fast -13.6 ps ...
    ports of u_port_yp     FAIL ... slow -19.4 ps ..., fast -22.3 ps ...

The top's own registers had moved 10 ps later (mean 409.2 ps in T29,
418.8 ps in T30, slow corner). The clock paths of the two layouts part at
one trunk net, whose load grew from 45.5 to 48.2 fF in the new routes::

    T29  clkbuf_3_0__f_clk/Y 144.2 -> clkbuf_4_0_0_clk/Y 181.1
    T30  clkbuf_3_0__f_clk/Y 146.5 -> clkbuf_4_0_0_clk/Y 189.2

Balancing the pins against each other therefore cannot hold the rule, and
the RVT buffers, which slow the Y pins more at the slow corner than at the
fast one, left the Y pair 7 ps further off at the fast corner. Flat timing
also missed by 0.3 ps at an eject output. T30 was not run through sign-off.

T31: partition clock pins against the top's mean
------------------------------------------------

T31 compares each pin with the top's mean register arrival, at both
corners, using the partition's own mean arrival from its pin, which the
partition's flow now writes beside its views for pin slews of 0 to 60 ps.
The buffer is chosen on the global routes among BUFx2 and BUFx3 at the three
threshold voltages, and trimmed on the extracted wires before the routed
repair, by threshold voltage alone. The target is the partition's registers
7 ps before the top's. The two choices were::

    pin clocks (global_routes): u_port_xm BUFx2_ASAP7_75t_R, -1.6 ps slow, -2.8 ps fast from the target
    pin clocks (global_routes): u_port_ym BUFx2_ASAP7_75t_R, -7.2 ps slow, -10.6 ps fast from the target
    pin clocks (extracted): u_port_xm BUFx2_ASAP7_75t_SL, +4.5 ps slow, +7.9 ps fast from the target
    pin clocks (extracted): u_port_ym BUFx2_ASAP7_75t_L, +2.5 ps slow, +0.1 ps fast from the target

so the global routes misjudged the partitions by about 20 ps against the
top's registers, and the trim undid most of that. The final report reads
+14.2 ps of setup and +6.2 ps of hold with no router violation. The
project's checks on T31::

    ports of u_port_xm     ok   12762 registers, worst off the mean slow +13.6 ps ..., fast +16.6 ps ...
    ports of u_port_yp     ok   9892 registers, worst off the mean slow -13.1 ps ..., fast -15.2 ps ...
    PASS clocks hop_retimer
    setup slow             ok   9.9 ps, u_port_ym/u_egress.g_land[2].bank[658]$_DFF_P_/QN to u_port_ym/u_egress.g_correct[3].bank[1121]$_DFF_P_/D
    hold fast              ok   6.2 ps, u_eject.u_egress.g_land[4].bank[1052]$_DFF_P_/QN to u_eject.u_egress.g_correct[3].bank[940]$_DFF_P_/D

=========================================  ==========  ==========  ==========
Figure                                     T29         T30         T31
=========================================  ==========  ==========  ==========
top's mean arrival, slow (ps)              409.2       418.8       410.9
worst partition port register, slow (ps)   −22.8       −21.3       +14.2
worst partition port register, fast (ps)   −18.7       −22.3       +17.1
flat setup, slow (ps)                      +0.9        −0.3        +9.9
flat hold, fast (ps)                       +8.1        +6.2        +6.2
=========================================  ==========  ==========  ==========

The X partitions end 4 to 8 ps after the target, at the fastest BUFx2,
since the trim has no faster buffer of that outline to give them.

The top's sign-off on T31 ran as every check but DRC (six cores, 143
minutes, with ``--record``) beside DRC alone (six cores, 85 minutes)::

    PASS  electrical   13 of 13 items passed, 1536 s
    PASS  slack        36 of 36 items passed, 1538 s
    PASS  power        4 of 4 items passed, 1651 s
    OPEN  ir           0 of 2 items passed, 2371 s
        fail drop/VDD: 5.5607 % (at most 2.5), 38.9 mV at u_port_ym (107.964, 106.803)
        fail drop/VSS: 5.7694 % (at most 2.5), 40.4 mV at u_port_xp (497.724, 316.619)
    PASS  clocks       16 of 16 items passed, 8050 s
    PASS  lvs          7 of 7 items passed, 8571 s
    figures: ... power_mw=1704.9 period_ns=0.709 setup_slack_ns=0.006813 hold_slack_ns=0.0094 ...
    SIGNOFF PARTIAL hop_retimer (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

    OPEN  drc          3 of 4 items passed, 5111 s
        fail rule/M4.W.3: 2031 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

``make check-drc-hop_retimer`` holds all 2,031 markers to the memory macros
in the partition copies, and ``check-ir`` reads 5.94% on VDD and 6.24% on
VSS for the two levels together, as on T29. The scan shift check (40 chains,
67,170 flops) and the routed floorplan check (SLVT 11.7%, spares 3.56%,
farthest flop 27.0 um) pass on T31.

T31: the whole sign-off in one run
----------------------------------

The top's sign-off on T31 was then run whole, every check in one command
(ten cores, 137 minutes, with ``--record``), which also tried the DRC
``tool:`` row again with the same sign-off version::

    OPEN  ir           0 of 2 items passed, 1572 s
        fail drop/VDD: 5.5607 % (at most 2.5), 38.9 mV at u_port_ym (107.964, 106.803)
        fail drop/VSS: 5.7694 % (at most 2.5), 40.4 mV at u_port_xp (497.724, 316.619)
    PASS  lvs          7 of 7 items passed, 1895 s
    PASS  routing      6 of 6 items passed, 3030 s
    OPEN  drc          3 of 4 items passed, 3794 s
        fail rule/M4.W.3: 2031 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  clocks       16 of 16 items passed, 7403 s
    PASS  sdc          21 of 21 items passed, 7416 s
    SIGNOFF OPEN hop_retimer (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of ``report.json`` equals that of the two runs above but the
simulation time, and the recorded figures in ``runs/signoff.csv`` did not
change. The DRC markers are the same 2,031 in the same places, so the
row stays as it was.

The DRC check alone was tried once more on T31 rebuilt in an empty build
folder from the flow of c1a446f, with the same sign-off version 1.6d (eight
cores, 126 minutes)::

    OPEN  drc          3 of 4 items passed, 7546 s
        fail rule/M4.W.3: 2031 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (534.10, 154.42) in hop_retimer, ...
    PASS drc hop_retimer: 2031 markers of M4.W.3, all on memory macros in the partition copies

The count is the same, and the own check holds every marker to a memory
macro, so the row stays.

IR drop by layer, and at the specification's macro power
--------------------------------------------------------

Sign-off's IR run writes its solver script with the layer resistances and
each instance's power. That script was run again in a scratch folder on the
routed B12 layout, which has A0's grid, once with one layer's resistance
set near zero at a time, and once with the memories at the specification's
power. These are estimates for the diagnosis and not sign-off figures.

=====================================================  ==========
VDD solved with                                        drop
=====================================================  ==========
the sign-off run's resistances and power               5.56%
M7 and the M6 to M7 vias near zero                     4.24%
M7 to M8 vias near zero                                5.34%
M8 near zero                                           2.34%
M8 and the M7 to M8 vias near zero                     2.26%
M9 and its vias near zero                              3.83%
M8 and M9 at 0.48 of their resistance                  3.78%
=====================================================  ==========

M8 carries the largest share, about 3.2 of the 5.56 points. M8 and M9
are 1.6 um straps at a pitch of 10 um for each net, so each layer covers
32% of the die with supply metal. The kit allows a strap width of 2.0 um,
and at the wide-wire spacing of 1.0 um a pair of nets could repeat every
6 um, which covers 67%. The last row stands in for that grid by its
resistance alone, and it still gives 3.78% against the top's 2.5%.

With each 64x64 register file at the specification's 1.1 mW, each table at
0.9 mW and each ledger register file at 1.4 mW, in place of their Liberty
power plus those figures, a partition draws 71.4 mW instead of 397.1 mW and
the top 340 mW instead of 1,705 mW. The same layout then gives 1.12% on VDD
and 1.16% on VSS, within the top's share, and with the partition's own
0.38% and 0.47% at the limits' power still within 3% per rail. The top's IR target is missed by the
memory power that the limits add to the kit's Liberty power, not by the
grid at the specification's figures.
