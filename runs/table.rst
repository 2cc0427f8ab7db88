Runs
====

One row for each run that decided something. Slack is at the slow corner in
func; before the clock tree it is with ideal clocks and placement parasitics.
The record of each run is the file of its name in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first-synthesis
     - a9140fc
     - synthesis
     - (estimate met)
     - 0
     -
     -
     -
     - 36,343
     - 17,237
   * - first-placement
     - 274a0ed
     - detailed placement
     - +59.6
     - 0
     - -5.7 (ideal clocks)
     -
     -
     - 38,397
     - 18,599 with taps and macros
