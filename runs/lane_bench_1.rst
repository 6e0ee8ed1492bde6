Lane bench 1
============

The lane's mutant check with the lane's own bench (``tb/lane/lsa_lane_tb.sv``, an extra bench
in ``signoff/lsa_lane.toml``), run as ``signoff run signoff/lsa_lane.toml --only
design,bench,coverage,mutants -j 4`` in a clone of 63a1b5f on 1 January. Excerpt:
``runs/excerpts/lane_bench_1.txt``.

Survivors 93 and 109 of the lane's draw act only at the lane's own ports, and the top's bench
could not reach them (``doc/verification.rst``, items (c) and (g)). The lane's bench reads the
ports in every ``clk_core`` cycle.

.. list-table::
   :header-rows: 1

   * - Mutants of the lane
     - Top's bench alone (make-signoff-13, 049bf9e)
     - With the lane's bench (63a1b5f)
   * - All, caught
     - 28 of 30
     - 28 of 30
   * - Control, caught
     - 18 of 20
     - 20 of 20
   * - Survivors
     - 0, 6, 93, 109
     - 0, 6

Mutant 109 (``rd_valid`` inverted in ``u_read.pipeline_enable``) fails run ``read``, seed 3, on
``rd_data`` while ``rd_valid`` is low. Mutant 93 (``!accept`` stuck at 1 in ``u_read.discard``)
fails run ``release``, seed 5, where a ``rd_start`` in the first cycle of a low ``rd_enable``
must read the line whole and release it once. Survivors 0 and 6 are the equivalents (a) and
(b) of ``doc/verification.rst``. The design, bench and coverage checks pass (lines and
branches 100%). A copy of the lane's RTL with mutant 109 made by hand gave ``BENCH FAIL`` in all
four runs of the new bench, and a copy with mutant 93 in run ``release``.

Not run here: the other checks of the lane's sign-off. The extra bench counts for coverage and
mutants; the design check builds only the main bench, so the extra bench's rules (no reach
inside ``dut``, no DPI or file writes, the clock periods) were kept by hand and not checked by
the command. At a release only the main bench counts, and there the control draw stays at
18 of 20.
