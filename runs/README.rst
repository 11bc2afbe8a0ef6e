Runs
====

Each row is one run of the flow or of sign-off. Figures are from the run's
own reports at the slow corner unless the column says otherwise. A record
(``.rst``) beside this file explains each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - p1_lanes32
     - 41b083b
     - detailed placement
     - -3.074
     - -215.8
     - not run
     - 
     - 
     - 1,033,332 (global placement)
     - p1_lanes32_placement.rst
   * - p1_grt_trial
     - 41b083b
     - global route (trial, not in the flow)
     - 
     - 
     - 
     - 23,813
     - 
     - 
     - p1_lanes32_placement.rst
   * - p2_lanes24
     - 4c53e5c
     - detailed placement
     - -2.034
     - -14.28
     - not run
     - 
     - 
     - about 999,000
     - p2_p3_lanes24_placement.rst
   * - p3_scan_gates
     - this landing
     - detailed placement
     - -0.278
     - -0.334
     - not run
     - 
     - 
     - 999,300 (54.1%)
     - p2_p3_lanes24_placement.rst
