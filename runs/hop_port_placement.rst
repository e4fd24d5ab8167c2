Partition placement
===================

Runs P1 to P3 of the run table, on the partition RTL as first committed, with
the partition's functional constraints.

Outline
-------

Synthesis gave 39,968 cells, of which 12,933 are flops and 44 macros, and
16,843 um2 with the macros (10,549 um2). The first outline of 199.8 by
190.08 um, the plan's size, placed with four vertical cuts through the
eastern wheel pairs at up to 73.0% of their east-west tracks, against the
plan's bound of 70%. The cut count (flow/hop_port/cuts.tcl) printed::

    cut x=163.0  tracks 5908  nets 4312  73.0%  over

The vertical cut's tracks follow the height, so the outline was raised to
199.8 by 199.8 um. The worst placed cut is then 67.4% (4,360 nets over 6,468
tracks at x = 163). Fencing the launch, land and link registers into the edge
strips was tried and undone: the placer treated the regions as exclusive,
pushed the port buffers out, and the worst cut rose to 168%.

Placement and global route
--------------------------

With ideal clocks the placed partition has a WNS of −31.5 ps and a TNS of
−112 ps, within the 5% of the period asked of placement. The worst paths end
at the output ports (xb_out_code, tx_flit) and in the egress correction. The
global route of the placed cells leaves 3,293 gcell edges over the derated
capacity, none over the raw capacity, at x = 161 to 168 where the banks meet
the inner strip.

After the first clock tree the global-route timing reads −82.9 ps, on the
enables of the egress land clock gates::

    u_egress.g_land[3].u_gate.u_cell/ENA (ICGx3_ASAP7_75t_SL)  795.6  878.6  -82.9 (VIOLATED)

The detailed route of that database (run P4) ended with 23 router markers,
a WNS of −58.8 ps, a TNS of −525 ps and a hold slack of −0.4 ps, after
16 s of routing. It is the first routed partition and has not been read
further here.

Utilization
-----------

Cells and macros fill 48.2% of the core after placement and 51% after the
clock tree, against the specification's 62%. The outline is set by the east-
west tracks of the wheel's cuts and by the pins, not by area, so a smaller
outline breaks the cut bound. This target is open and listed in
signoff/pending.

Run P25 tried the other way, with the width cut to 173.1 um at the full
height (``DIE_AREA`` and ``CORE_AREA`` of ``flow/hop_port/config.mk`` set to
0 0 173.1 199.8, everything else as P24). The rx strip, tables and wheel
keep their places, and the inner strip narrows from 43.22 um to 16.52 um::

    floorplan: die 173.10 x 199.80 um, band 87.34 um, rx strip 11.99 um, inner strip 16.52 um
    worst cut: 57.3% planned, 71.3% placed, budget 70%

The placed cut at x = 151 um carries 4,429 nets across 6,211 tracks, over
the 70% bound, where P24's worst placed cut stays at 68.8%. After the clock
tree the design fills 60% of the core (P24: 52%) with +9.3 ps of setup
slack (P24: +12.1 ps), but the global router ended in its congestion
error::

    [INFO GRT-9038] Overflow: 19312 tracks on 13005 gcell edges, 7 edges short of tracks.
    [INFO GRT-9011] Tightest area (152.8, 143.6) (155.0, 145.9) um: 153% of what detailed routing can fill; 15.3% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

P24's last iteration leaves 9,910 tracks on 8,393 edges and then finds
free tracks for all of them. The overflow of P25 is twice that, and it
grows most on the vertical layers (M3 4,155 and M5 3,539 tracks, against
474 and 625 in P24). The tightest area lies at the east end of the wheel,
where the north and south banks meet the inner strip and the wires from
the banks to the crossbar pins turn north and south, now in 16.5 um
instead of 43.2 um. P25 was not taken further.

Run P26 kept P25's width and gave the inner strip back 18 of the 26.7 um
that it had lost, by halving the pin channels of the wheel and of the
tables from 6 um to 3 um (``channel`` in ``flow/hop_port/floorplan.tcl``)::

    floorplan: die 173.10 x 199.80 um, band 87.34 um, rx strip 11.99 um, inner strip 34.49 um
    worst cut: 57.3% planned, 69.8% placed, budget 70%

Its cuts keep within the bound and the clock tree leaves +10.0 ps of setup
slack at 60% utilization, but the global routes overflow far more than
P25's, inside the north bank's pin channels::

    [INFO GRT-9038] Overflow: 47716 tracks on 32032 gcell edges, 4090 edges short of tracks.
    [INFO GRT-9011] Tightest area (130.0, 175.6) (132.2, 177.8) um: 213% of what detailed routing can fill; 30.8% of the die is above 100%.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

M6 alone carries 24,103 tracks of the overflow, against 6,090 in P24. The
tightest area is the east edge of the fifth channel of the north bank,
where the wires to the macro pins now have half the room to leave by.
The width of P24 is therefore kept.

Floorplan check in CI
---------------------

The floorplan check of the placed partition fails on its utilization alone
in every build. CI had counted the whole step as passed while
``signoff/pending`` held any row for it, so a fault in any other item (pins,
macros, chains, routing layers, spares or SLVT share) would have passed CI
too. CI now counts a failed check as listed only when every item that fails
has its own row, keyed by step and item, that gives the figure measured. The
row for utilization gives P24's placed figure, 48.5% (53.7% routed). The
spare item is now two, share and reach, so that each can fail alone.

On a copy of P24's placement with one link pin moved to the crossbar edge
(``BAD_ITEMS=pins``), the CI step fails::

    FAIL floorplan hop_port: utilization 48.5% (target 62), pins 1 misplaced
    listed: ci-floorplan-hop_port/utilization 48.5%
    not listed: ci-floorplan-hop_port/pins 1 has no row
    0 passed, 1 failed

On P24's own placement it passes as listed::

    ci: floorplan-hop_port failed as listed in signoff/pending in 3 s
    listed: ci-floorplan-hop_port/utilization 48.5%
    1 passed, 0 failed

Hand-written logs were not listed either where the utilization read 51.9%
against the row's 48.5%, or where the step failed before the check printed
its items.

A check that stopped after its first item was still listed. When the tool
ends before the check's verdict, the rule prints the item lines written so
far and its own ``FAIL floorplan hop_port: stopped before the end`` line,
and CI took that line for the verdict and the utilization line for the only
failed item, so the items that were never judged passed with it. CI now
lists a step only when the log holds exactly one verdict line, the check's
own for that level, and it names each failed item line with its figure, in
order. An item that could not be checked is never listed.

The tool was ended by its process id once the first item was in the check's
log (``make build/checks/bad/ci-floorplan-hop_port.log``, and once through
``make ci`` with the floorplan step alone). The earlier rule lists that log
and passes the step; the present one fails it::

    ci: floorplan-hop_port FAILED in 2 s
      utilization  FAIL 48.5% (target 62), cells 8578 and macros 10768 um2 in a core of 39920 um2
      pins         ok   0 misplaced, links 2178 west, crossbar 3714 east
      pins         ok   0 misplaced, links 2178 west, crossbar 3714 east
    Killed
    FAIL floorplan hop_port: stopped before the end, see build/checks/hop_port/floorplan.log
    not listed: ci-floorplan-hop_port: the verdict gives 'stopped before the end' where the item line fails 'utilization' with '48.5% (target 62), ...'
    0 passed, 1 failed

On P24's placement the step is still listed by its utilization alone, and
with one link pin moved (``BAD_ITEMS=pins``) it still fails on the pins
item. Logs edited by hand were not listed where the verdict was removed,
named another level, left out a failed item, or gave ``cannot check`` as
the utilization figure.

Not run
-------

The partition's views, GDS, and every sign-off check but the early one.
