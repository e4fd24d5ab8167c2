Runs
====

One row for each run that decided something. Slack is at the slow corner
with the sign-off constraints, ideal clocks before the clock tree. Overflow is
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
