Runs
====

One row per run that reached a stage, newest last. Slack is at the SS corner with wires estimated
from placement, ideal clocks, 5% derates and 28 ps uncertainty. Hold is not judged before the clock
tree. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Cell area um2
     - WNS ps
     - TNS ns
     - Hold
     - Overflow
     - DRC
     - Record
   * - synth-1
     - 86e0d0f
     - synthesis
     - 166,145
     - 36,852
     - 
     - 
     - 
     - 
     - 
     - 2026-12-24-synth-size
   * - place-1
     - ed320fd
     - placement (repair_design only)
     - 121,939
     - 35,205 placed
     - -825.6
     - -2,172.7
     - not run
     - 0 (global route, clock left out)
     - not run
     - 2026-12-24-place-timing
