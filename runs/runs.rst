Runs
====

One row for each run that decided something. Slack is at the slow corner
with the sign-off constraints, ideal clocks before the clock tree, and the
flow's own figure at global route unless marked as sign-off's. Overflow is
that of a global route of the stage. Every figure rests on the single-corner
SRAM views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - hop_port
     - placement, 199.8 x 190.1 um
     - 
     - 
     - 
     - 
     - 
     - 
     - 4 cuts over 70% (73.0%), outline raised (partition placement record)
   * - P2
     - hop_port
     - detailed placement, 199.8 x 199.8 um
     - −31.5
     - −112
     - −8.8
     - 3,293 gcell edges over derated capacity, none over raw
     - 
     - 8,300 (48% utilization)
     - partition placement record
   * - P3
     - hop_port
     - global route after the clock tree
     - −82.9
     - −1,624
     - +0.1
     - 
     - 
     - 20,302 with macros (51%)
     - partition placement record
   * - P4
     - hop_port
     - detailed route
     - −58.8
     - −525
     - −0.4
     - 0
     - 23 router markers
     - 
     - partition placement record
   * - T1
     - hop_retimer
     - global route after placement, provisional partition views
     - −460 (−311 at placement)
     - −798,800
     - +1.5
     - 183,602
     - 
     - 102,633 cells
     - top placement record
   * - P5
     - hop_port
     - detailed route, GDS
     - −7.5 (sign-off)
     - 
     - −2.8 (sign-off, FF)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P6
     - hop_port
     - detailed route, GDS
     - pass (sign-off)
     - 
     - −15.5 (sign-off, SS)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P7
     - hop_port
     - detailed route, GDS, views
     - −6.9 (sign-off)
     - 
     - −2.9 (sign-off, FF)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P8
     - hop_port
     - global route, stopped at the −20 ps gate
     - −25.2
     - 
     - 
     - none over raw
     - 
     - 
     - partition routing record
   * - P9
     - hop_port
     - detailed route, GDS, views; whole sign-off
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - none over raw
     - 0
     - 10,268 (53%)
     - partition routing record
   * - P10
     - hop_port
     - detailed route, GDS, views
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P11
     - hop_port
     - detailed route, GDS, views
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P12
     - hop_port
     - detailed route, GDS, views
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P13
     - hop_port
     - detailed route, GDS, views
     - pass (sign-off)
     - 0
     - pass (sign-off)
     - none over raw
     - 0
     - 
     - partition routing record
   * - T2
     - hop_retimer
     - placement, views of the first routed partition
     - −267.7 at placement
     - 
     - 
     - 8% of the die over capacity, 44 edges short
     - 
     - 
     - top routing record
   * - T3
     - hop_retimer
     - global route failed
     - −205.5 after the tree
     - 
     - 
     - 14 edges short of raw tracks
     - 
     - 
     - top routing record
   * - T4
     - hop_retimer
     - detailed route, unrouted nets
     - −143.5
     - −31,381
     - −15.2
     - none over raw
     - 1,361
     - 
     - top routing record
   * - T5
     - hop_retimer
     - global route
     - −209.3
     - −93,767
     - −108.4
     - none over raw
     - 
     - 
     - top routing record
   * - T6
     - hop_retimer
     - global route
     - −730.9
     - −166,611
     - −55.0
     - 19,307 edges over adjusted capacity
     - 
     - 
     - top routing record
   * - T7
     - hop_retimer
     - detailed route, unrouted nets
     - −125.6
     - −126,452
     - −90.6
     - 3,624 edges over adjusted capacity
     - 1,642
     - 
     - top routing record
   * - T8
     - hop_retimer
     - detailed route, unrouted nets
     - −64.0
     - 
     - −82.8
     - 
     - 1,363
     - 
     - top routing record
   * - T9
     - hop_retimer
     - detailed route, unrouted nets
     - −61.2
     - 
     - +11.1
     - 
     - 1,781
     - 
     - top routing record
   * - T10
     - hop_retimer
     - detailed route, 4 violations; final stopped by a short
     - −43.2 (extracted, routed)
     - −3,864
     - +6.3
     - complete
     - 4
     - 
     - top routing record
   * - P14
     - hop_port
     - global route failed: rx and tx banks in one region at the outer edge
     - 
     - 
     - 
     - 1,643 gcell edges short of tracks
     - 
     - 
     - partition routing record
   * - P15
     - hop_port
     - detailed route, GDS, views: tx bank in a region at the outer edge
     - +4.5
     - 0
     - +6.0
     - none over raw
     - 0
     - 
     - partition routing record
   * - T11
     - hop_retimer
     - global route failed: port register regions reaching on to X-
     - −118.2 (after the tree)
     - 
     - 
     - 797 gcell edges short of tracks
     - 
     - 
     - top routing record
   * - P16
     - hop_port
     - detailed route, GDS, views: count register beside its pins
     - +1.6 (extracted, routed)
     - 0
     - +5.1
     - none over raw
     - 0
     - 
     - partition routing record
   * - T12
     - hop_retimer
     - detailed route, stopped in the routed repair: port register regions above the ledger
     - −193.3 (extracted, routed)
     - −27,038
     - +4.8
     - 135% at the ledger gap
     - 0
     - 
     - top routing record
   * - T13
     - hop_retimer
     - detailed route, GDS (partition P16)
     - −70.2 (extracted, routed)
     - 
     - +5.7
     - complete
     - 0
     - 
     - top routing record
   * - P17
     - hop_port
     - detailed route, GDS, views: count pins with a minimum delay of 60 ps
     - +10.1 (final report)
     - 0
     - +5.5
     - none over raw
     - 0
     - 
     - partition routing record
   * - T14
     - hop_retimer
     - detailed route, repair on extracted wires, GDS (partition P17)
     - −7.8 (final report)
     - −7.8
     - +13.3
     - complete
     - 0
     - 178,429 with macros
     - top routing record
   * - P18
     - hop_port
     - detailed route, GDS, views: grid of I2
     - +6.2 (final report)
     - 0
     - +6.7
     - none over raw
     - 0
     - 
     - partition routing record; IR 0.97% VDD, 1.08% VSS (sign-off)
   * - T15
     - hop_retimer
     - detailed route, repair, GDS (partition P18, M7 every 6 um); whole sign-off stopped in its DRC deck
     - −6.6 (final report)
     - −15.8
     - +10.9
     - complete
     - 0
     - 
     - top routing record
   * - T16
     - hop_retimer
     - detailed route failed with unrouted nets: M7 every 12 um in the middle column
     - −67.0 (after repair)
     - 
     - +10.1
     - complete
     - unrouted nets
     - 
     - top routing record
   * - P19
     - hop_port
     - detailed route, GDS: port nets untouched from the clock tree on (not kept)
     - +7.8 (final report)
     - 
     - −38.3
     - none over raw
     - 0
     - 
     - partition routing record
   * - T17
     - hop_retimer
     - detailed route, repair, GDS: top chain outputs gated (partition P18)
     - +5.0 (final report)
     - 0
     - +10.2
     - complete
     - 0
     - 
     - top routing record
   * - T18
     - hop_retimer
     - detailed route failed with unrouted nets: partition scan inputs buffered (not kept)
     - −111.7 (after repair)
     - 
     - +8.6
     - complete
     - 37 after the first route
     - 
     - top routing record
   * - P20
     - hop_port
     - detailed route, repair, GDS: input ports buffered before global route
     - +11.8 (final report)
     - 0
     - +6.5
     - none over raw
     - 0
     - 
     - partition routing record
   * - P21
     - hop_port
     - detailed route: scan_en freed in a last repair round only
     - +11.8 (final report)
     - 0
     - +6.5
     - none over raw
     - 0
     - 
     - partition routing record
   * - P22
     - hop_port
     - GDS: M5 pairs every 2.7 um; IR 0.38% VDD, 0.64% VSS (sign-off)
     - −0.1 (final report), +10.3 (sign-off)
     - −0.1
     - +6.6, +4.8 (sign-off)
     - none over raw
     - 0
     - 
     - partition routing record
   * - P23
     - hop_port
     - GDS: repair rounds kept for any gain
     - +5.5 (final report)
     - 0
     - +6.6
     - none over raw
     - 0
     - 
     - partition routing record
   * - P24
     - hop_port
     - GDS: memory clock buffers on the strap pairs; IR 0.38% VDD, 0.47% VSS; whole sign-off passes
     - +5.3 (final report), +10.1 (sign-off)
     - 0
     - +5.3, +5.4 (sign-off)
     - 9,910 tracks over derated capacity at global route, 5 edges short
     - 0
     - 10,414
     - partition routing record
   * - P25
     - hop_port
     - global route, 173.1 x 199.8 um (inner strip 16.52 um), stopped by the router's congestion error
     - +9.3 (clock tree)
     - 
     - 
     - 19,312 tracks over derated capacity, 7 edges short; worst placed cut 71.3%
     - 
     - 
     - partition placement record
   * - P26
     - hop_port
     - global route, 173.1 x 199.8 um with 3 um pin channels (inner strip 34.49 um), stopped by the router's congestion error
     - +10.0 (clock tree)
     - 
     - 
     - 47,716 tracks over derated capacity, 4,090 edges short; worst placed cut 69.8%
     - 
     - 
     - partition placement record
   * - T19
     - hop_retimer
     - detailed route, repair, GDS: strip supply, port buffers, partition clock buffers, scan_en free in repair (not kept); IR 3.80% VDD, 4.42% VSS (sign-off)
     - −159.5; −92.8 (final report)
     - −16,594.6
     - +17.3
     - complete
     - 0
     - 
     - top routing record
   * - T20
     - hop_retimer
     - GDS: T19 without partition clock buffers, four threads (not kept)
     - −145.2; −119.7 (final report)
     - −12,317.0
     - +8.6
     - complete
     - 0
     - 
     - top routing record
   * - T21
     - hop_retimer
     - detailed route: scan_en free in a last round only; repair rounds undone (not kept)
     - −159.5
     - 
     - +17.2
     - complete
     - 0
     - 
     - top routing record
   * - T22
     - hop_retimer
     - GDS: no M5 and no rows in the ledger channels (not kept)
     - −129.2; −89.2 (final report)
     - −30,237.4
     - +16.8
     - complete
     - 0
     - 
     - top routing record
   * - T23
     - hop_retimer
     - GDS: keep-out margin 6 um, rounds for any gain (partition P22)
     - −145.7; +10.0 (final report)
     - 0
     - +16.9
     - complete
     - 0
     - 
     - top routing record
   * - T24
     - hop_retimer
     - detailed route: T23 with a 3 um margin (stopped)
     - −94.8
     - 
     - 
     - complete
     - 
     - 
     - top routing record
   * - T25
     - hop_retimer
     - detailed route, repair, GDS (partition P23)
     - −276.7; +1.8 (final report)
     - 0
     - +18.3
     - complete
     - 0
     - 
     - top routing record
   * - T26
     - hop_retimer
     - GDS: scan outputs buffered (partition P23); sign-off every check but DRC
     - +4.3 (final report), +2.2 (sign-off)
     - 0
     - +18.1, +17.5 (sign-off)
     - complete
     - 0
     - 
     - top routing record
   * - T27
     - hop_retimer
     - detailed route (partition P24), stopped on unrouted nets at the north pins
     - 
     - 
     - 
     - complete
     - 50 router
     - 
     - top routing record
   * - T28
     - hop_retimer
     - GDS: north pins spread by layer (partition P24)
     - +3.5 (final report)
     - 0
     - +8.7
     - 4,303 tracks over derated capacity at global route, 578 edges short
     - 0
     - 
     - top routing record
   * - T29
     - hop_retimer
     - GDS: T28 with the repair on routed wires aiming 15 ps above the period; sign-off every check but DRC
     - +10.8 (final report), +8.3 (sign-off)
     - 0
     - +10.8, +11.8 (sign-off)
     - as T28
     - 0
     - 
     - top routing record
   * - T30
     - hop_retimer
     - GDS: T29 with the partition clock pin buffers set level with each other on estimated and global routes; stopped there
     - +14.3 (final report), −0.3 (flat timing)
     - 0
     - +12.0
     - as T28
     - 0
     - 
     - top routing record
   * - T31
     - hop_retimer
     - GDS: the partition clock pin buffers set against the top's mean arrival on the global routes and trimmed on extracted wires; sign-off every check but DRC, and DRC
     - +14.2 (final report), +9.9 (flat timing)
     - 0
     - +6.2, +6.2 (flat timing)
     - as T28
     - 0
     - 
     - top routing record
   * - B1
     - hop_port B0
     - ECO on the A0 layout, detailed route, GDS, views
     - +15.6 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B2
     - hop_retimer B0
     - ECO on the A0 layout, detailed route, GDS
     - −59.6 (sign-off), as A0
     - 
     - +5.1 (sign-off)
     - 
     - 0 router, 204 sign-off (A0's wiring)
     - as A0
     - B0 ECO record
   * - B3
     - hop_port B0
     - ECO on the A0 layout of P20, detailed route, GDS
     - −114.2 (flow, extracted)
     - −4,267
     - +6.5 (flow)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B4
     - hop_port B0
     - ECO on the A0 layout of P20 with the adder remapped, detailed route, GDS
     - −10.5 (flow, extracted), +6.2 (sign-off)
     - −53
     - +6.5 (flow), +5.5 (sign-off)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B5
     - hop_port B0
     - ECO on the A0 layout of P23, detailed route, GDS, views
     - −45.2 (flow, extracted), −32.1 (sign-off)
     - −1,444.7
     - +4.5 (flow), +4.3 (sign-off)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B6
     - hop_retimer B0
     - ECO on the A0 layout of T25, detailed route, stopped on unrouted nets
     - 
     - 
     - 
     - 
     - 76 router (inject pins)
     - as A0
     - B0 ECO record
   * - B7
     - hop_retimer B0
     - ECO on the A0 layout of T25 with the port nets held, detailed route, GDS
     - +1.8 (flow, extracted), +1.4 (sign-off)
     - 0
     - +18.3 (flow), +17.6 (sign-off)
     - 
     - 0 router, sign-off's routing check not finished
     - as A0
     - B0 ECO record
   * - B8
     - hop_retimer B0
     - ECO on the A0 layout of T26 with the port nets held, detailed route, GDS
     - +4.3 (flow, extracted); top paths pass at sign-off, partition pins' minimum period −45.3
     - 0
     - +18.1 (flow)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B9
     - hop_port B0
     - ECO on the A0 layout of P24, detailed route, GDS, views
     - +5.3 (flow, extracted), +10.1 (sign-off)
     - 0
     - +5.3 (flow), +4.8 (sign-off)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B10
     - hop_retimer B0
     - ECO on the A0 layout of T28 with the port nets held, detailed route, GDS
     - −20.4 (sign-off)
     - 
     - +11.8 (sign-off)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B11
     - hop_retimer B0
     - ECO on the A0 layout of T31 with the port nets held, the read term on the AND-OR gate's inputs and the net search of 64 rounds, detailed route, GDS; proved equal
     - +10.7 (flow, extracted)
     - 0
     - +6.2 (flow)
     - 
     - 0
     - as A0
     - B0 ECO record
   * - B12
     - hop_retimer B0
     - B11 with the clear repeated by two spare inverters, detailed route, GDS; proved equal; whole sign-off (every check but DRC, DRC, and the timing audit again at patience 8)
     - +13.6 (flow, extracted), +7.5 (sign-off), +0.7 (flat timing)
     - 0
     - +6.2 (flow), +9.4 (sign-off), +6.2 (flat timing)
     - 
     - 0
     - as A0
     - B0 ECO record
