Make signoff 1
==============

``make signoff`` from a clean checkout of commit 8aeb07a, in a folder of its own with an empty
build directory, on 4 threads a stage (8 for the top's detailed route), started at the
beginning of the session while other runs shared the machine. It rebuilds the lane and the top
from their sources to GDS, runs ``signoff`` on each level and then the project's own scripts
(``scripts/signoff.sh``). Each step and its time, from ``build/signoff_steps/result``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane_flow (``make DESIGN=lsa_lane gds abstract``)
     - pass
     - 2,035
   * - lane_signoff
     - pass (SIGNOFF PASS)
     - 663
   * - top_flow (``make DESIGN=lsa gds``)
     - pass
     - 4,843
   * - top_signoff
     - fail (SIGNOFF OPEN, 21 passed; open: gatesim, routing, power, ir, drc, lvs, slack, clocks, electrical)
     - 911
   * - lane_targets
     - pass
     - 4
   * - top_targets
     - fail (14 passed, 15 failed)
     - 365
   * - lane_scan_shift
     - pass
     - 37
   * - top_scan_shift
     - pass
     - 3,201
   * - clock_mux_routed (all eight lanes as the rebuilt lane's netlist)
     - not ended when the session's work landed, after 2.5 hours of about three
     - -
   * - xprop
     - not reached
     - -

The lane rebuilt from the clean checkout gives SIGNOFF PASS again. The top's figures equal
those of run top-route-2 to the last digit (setup -74.45 ps, hold -68.4 ps, 28 M6.AUX.3
markers, flat clk_core skew 206.1 ps), so the flow repeats exactly at its fixed thread counts.
Only SIGNOFF PASS counts in the script, so the top's OPEN verdict is a failed step there.
