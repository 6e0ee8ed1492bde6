Runs
====

One row for each flow run that decided something. Setup WNS is at the slow corner (SS,
0.63 V, 100 C) and hold WNS at the fast corner, both with 5% derates and the locked
uncertainty, in the worst of the modes hs, hr and shift unless noted. Before the clock tree
the clocks are ideal. A dash means the stage was not reached, so the figure does not exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - lane-place-1
     - 1ad0d6a
     - ``lsa_lane``
     - placement
     - +68.1 (hs, hr); +5,518 (shift)
     - 0
     - -11.3 (ideal clocks, before hold repair)
     - -
     - -
     - die 71.7 x 105.3 um, 18,558 cells, 54.4%
   * - top-place-1
     - 4dff7bd (RTL 81e8388), REGIONS 16
     - ``lsa``
     - global route (5 rip-up rounds)
     - -44.6 (hs, hr); +5,202 (shift)
     - -44.6
     - -100.7 (lane views before their tree)
     - 89,477 (spine 11,717)
     - -
     - die 327.6 x 228.7 um, 27,342 cells and 8 lanes, 52.0% of the top's regions
   * - top-place-2
     - 4dff7bd, REGIONS 8
     - ``lsa``
     - global route (5 rip-up rounds)
     - +11.2 (hs, hr); +5,046 (shift)
     - 0
     - -101.1 (lane views before their tree)
     - spine 5,418, lanes 30,678
     - -
     - die 322.7 x 228.7 um, 20,918 cells and 8 lanes, 47.7% of the top's regions

Records
-------

- ``lane_place_1.rst``: first lane placement at full size.
- ``top_place_1.rst``: first top placement and global route; REGIONS chosen, spine overflow.
- ``top_place_2.rst``: the top at REGIONS 8, the utilization miss and the remaining overflow.
