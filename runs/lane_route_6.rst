Lane route 6
============

The lane rebuilt from synthesis with one change of constraints (finding C-1 of the design
review): in shift, ``clk_sel`` and ``lane_en`` keep their hold check, counted from the mean
``scan_clk`` arrival with no time outside, where every mode had dropped it. The ``views`` mode
drops the check only against ``clk_core``, ``clk_hs`` and ``clk_hr``, so the lane's Liberty view
now carries a hold arc on both pins against ``scan_clk``; the sign-off configuration gives the two
pins the core inputs' budget (0 to 0.5 ns) in shift. The RTL is unchanged: synthesis gave the
same 18,025 cells.

``make DESIGN=lsa_lane gds abstract`` ran in a worktree of its own at the flow's four threads,
20:04 to 21:14 UTC on 28 December, beside run make-signoff-6; ``signoff run
signoff/lsa_lane.toml -j 4`` then gave **SIGNOFF FAIL lsa_lane: 28 passed; failed: record**
(lock compared; not applicable: frozen, antenna, rebuilt, levels, faults). The record check
compares the main figures with ``runs/signoff.csv``, and this change moves two of them by more
than 2%: 17 exceptions against 15 recorded and 1,944 excepted endpoints against 1,952. The
file was not renewed with ``--record`` in that session. This record first said SIGNOFF PASS
with 29 checks; that was wrong, and so was the same line of that session's closing note.

In make-signoff-7 the lane was rebuilt from a clean clone of 175c0c5 byte for byte to this run's
netlist (sha256 5544c2698f3013b8), and its sign-off step failed on the same two figures.
``signoff run signoff/lsa_lane.toml -j 4 --record`` on that build then gave SIGNOFF PASS
lsa_lane, 28 passed (record not compared, since it wrote the 16 figures), and the renewed
``runs/signoff.csv`` is committed with this correction: exceptions 17, excepted endpoints
1,944, setup +10.1 ps, hold +1.8 ps, power 53.89 mW.

A first sign-off run without the new port entry failed the sdc check on exactly the two pins:
"input_delay/shift: clk_sel, lane_en: no [[timing.port]] gives input_ns".

.. list-table::
   :header-rows: 1

   * - Figure
     - Make-signoff-6's lane (release 1.1's netlist)
     - Lane route 6
   * - Shift hold repair (the flow's estimate)
     - 1,424 endpoints, 1,548 hold buffers
     - 1,427 endpoints, 1,563 hold buffers
   * - Setup slack at sign-off, SS (worst mode)
     - +22.5 ps
     - +10.1 ps
   * - Hold slack at sign-off, FF (worst mode, shift)
     - +2.5 ps
     - +1.8 ps
   * - Detailed route
     - 0 violations
     - 0 violations
   * - SLVT share (``scripts/targets.sh lsa_lane``)
     - 31.26% (6,522 of 20,867 cells)
     - 31.24% (6,520 of 20,874 cells)
   * - Utilization at the floorplan
     - 54.01%
     - 54.01%
   * - Scan shift simulation (``tests/scan/run.sh lsa_lane``)
     - pass
     - pass; its negative check (two scan inputs swapped) caught
   * - Final netlist, sha256
     - 329e811d8369cec2
     - 5544c2698f3013b8

The lane's FF view (``lsa_lane_ff.lib``, read in the file) now holds a hold arc against
``scan_clk`` on both pins: ``clk_sel`` 58.8 to 99.2 ps over its slew table, ``lane_en`` 71.8 ps
(rise) and 78.7 ps (fall); release 1.1's view had none. The top's sign-off times the top's
paths to these pins against them once the top is built with this view.

The setup slack moved from +22.5 to +10.1 ps with the 15 more hold buffers: the placement and
the route after them differ, and the worst path is another one. It still passes.

Not run on this lane: the clock-mux tests with routed delays (the hold buffers on ``clk_sel``
lie ahead of the clock select synchronizers inside the clock mux), the top's flow and sign-off
against its views, and the lane view check, which needs a top built against it. ``make
signoff`` of the commit that carries this change runs all of them.
