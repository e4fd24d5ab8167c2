Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who worked concrete cases through it. A second review of the plan
added cases S1 to S5. Each row gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Bench runs are
those of the top-level testbench, named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A column of five register files leaves only M6 east-west over 140 um
       of the partition, and the innermost column must carry 3,560 wires,
       over all of its tracks.
     - high
     - Wheel in a north and a south bank of facing pairs, a macro-free band
       of at least 75 um between them, every vertical cut held to 70% of its
       east-west tracks.
     - Cut track count in the floorplan section of the specification, and
       global-route congestion of the placed partition (runs).
   * - R2
     - B0 with w = −2, t = 3 stores a wait of 62 and adds it to the slack, and
       w = 61, t = 3 passes an untrimmed early check and leaves 64 cycles
       early.
     - high
     - One registered wait feeds slot, late and early checks and the stored
       wait. B0 adds t to that value alone.
     - B0 bench test ``trim`` (the bench patch in ``eco/``), trims 0 to 3 at
       w = −3, −1, 0, 58 and 61.
   * - R3
     - With w = 62 the occupancy is set in the edge in which the same slot's
       previous occupants are read and cleared.
     - medium
     - Horizon of 61, stated for the compiler.
     - Bench run ``test=drops`` at w = 61 and 62, and the wheel model.
   * - R4
     - After power-up the ledger and table hold arbitrary data, so the first
       eject writes a wrong entry for good.
     - high
     - Sweeps of both memories during the core reset, a minimum reset length
       that covers them, and a ledger clear command.
     - Bench run ``test=resets`` from a random start, and ledger reads after
       reset.
   * - R5
     - The first way-choice rule never fills an empty slot.
     - high
     - Lowest free way, provided that no occupied way holds the same output.
     - Bench run ``test=drops`` (slot with zero, one and two flits) and the
       wheel model.
   * - R6
     - Registering the link ports at the top makes the hop 13 cycles and the
       arrival cycle one cycle old.
     - medium
     - Links and schedule count pass the top through port buffers only. The
       arrival cycle is the count registered beside the flit.
     - Bench figure ``hop_latency_cycles`` and the departure check of every
       flit.
   * - R7
     - Two sources for one output, double errors and invalid entries have no
       outcome.
     - medium
     - Fixed priority at every output with conflict counters, uncorrectable
       flits dropped and counted, invalid entries dropped and counted.
     - Bench runs ``test=conflicts`` and ``test=errors``.
   * - R8
     - Merging each side's sources separately needs more vertical tracks in
       the middle column than it has, the sensor band most of all.
     - high
     - All sources of each output merged before the turn, middle column about
       190 um wide, every cut held to 70%.
     - Cut track count of the middle column in the floorplan section of the
       specification, and global-route congestion of the placed top (runs).
   * - R9
     - The top is well above its estimate of 38,000 instances.
     - medium
     - Planned at 50,000 to 75,000 and counted at the first synthesis.
     - Cell count of the first synthesis of each level (runs).
   * - R10
     - The drop along a partition's M6 straps between top landings is counted
       by neither IR run.
     - medium
     - M7 straps at most 15 um apart over each partition land on every M6
       strap, and the partition's IR run takes its sources there.
     - Partition IR figures (P22 to P24) and top IR figures (T19 to T29).
   * - S1
     - The top IR run carries only the ledger macros' current, so M7 to M9
       can pass 2.5% while the partitions' 190 mW and more are not drawn.
     - high
     - The top run takes each hardened partition's power from the
       partition's own sign-off run, its default for a hardened block. The
       top's runs of T19 and T26 gave each partition 0 W, while the
       partition's run in the build folder was no whole passing run. With
       the whole passing run of P24 there, T28 and T29 count each
       partition with its 397 mW.
     - Top IR runs of T28 and T29 (the drop is open, in the sign-off
       pending list).
   * - S2
     - An early flit whose true wait is far above the 8-bit range wraps to a
       legal wait and leaves 256 cycles early, uncounted.
     - high
     - The wait saturates at both ends, to −64 and 63, before any check.
     - Bench run ``test=drops`` (A = 1000, D = 1278, a true wait of 266).
   * - S3
     - B0's trim adder lands in series with the one-cycle way choice, on
       spare cells that cannot be resized.
     - high
     - The reserve cycle is spent in A0 as a trim stage between schedule and
       place, L = 12, so that the adder has its own cycle.
     - Bench figure ``hop_latency_cycles`` (12), and the whole sign-off of
       the B0 partition (B9, setup +10.1 ps).
   * - S4
     - Spare flops tied off in A0 would join the frozen clock tree and the
       chains only in B0.
     - medium
     - Spare flops are scan flops on ungated leaves of the clock tree and in
       the chains in A0, D tied, so B0 rewires data pins alone.
     - Spare-cell check of both routed levels (P24, T31), and sign-off's
       frozen check of the B0 partition (B9), which keeps the clock tree and
       the placement of A0.
   * - S5
     - A ledger clear in a free write cycle is undone by an eject of the same
       stream already in flight.
     - high
     - Clear, write and read go through the update pipeline in an eject-free
       cycle, with the same forwarding as ejects.
     - Bench run ``test=ledger`` (clear in flight with an eject, both orders)
       and the pipeline model.
