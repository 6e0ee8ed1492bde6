Lane route 7
============

The lane of the mended RTL (a3de7f1: the realignment, ``rd_enable`` and the ``MAP_SHIFT``
filter), rebuilt with the lane flow of f17d386 from a clean clone, build folder empty, started
16:49 UTC on 29 December. Sign-off then ran twice on the same build: once on f17d386, and once
on 8e35e17, whose changes since f17d386 are the bench, the model and documents only.

Cause
-----

In make-signoff-8 the same RTL gave a lane that failed sign-off on two counts that its flow
caused:

- Die goal: 7,624.3 um2 against at most 7,560 um2. The core was sized from the synthesized cell
  area at 54%. The RTL change moved Yosys's mapping by 188 cells (18,025 to 18,213), and the
  outline grew with it, where release 1.1's lane had stood 8.7 um2 under the goal.
- Slew: 21 pins over 320 ps at SS, the worst 381.9 ps, all on ``net1576``, a fanout buffer
  (``fanout1579``, BUFx2) with 32 loads. On the global routes after the route stage it read
  290.1 ps. The global route stage repairs slew, then runs the setup repair, which took a buffer
  out and handed its loads to this one; nothing repaired slew after that.

Fix
---

- The lane's core is fixed at the size that the 54% rule gave before, 70.632 x 103.140 um (die
  71.712 x 105.300 um, 7,551.3 um2), which the top's floorplan expects. The floorplan check
  reads 54.53% of 7,285.0 um2 against 54% +/- 1.
- The global route stage runs the electrical repair again after the timing repair, where the
  clock nets are not routed first. In this run it found 6 slew violations there and inserted 13
  buffers in 6 nets.

Result
------

The flow reached GDS and its views. The first sign-off (f17d386) failed on two checks: gate
simulation of the ``enables`` run from random starts 1 and 3, where the bench's new sweep set
its marker one entry past the end of lane 0's queue, so that from a random start lane 0 saw a
valid word in place of an idle cycle at every point (fixed in the bench, 8e35e17); and the
record, since wire length moved by 3.4% (99,184 um against 95,918 um) and excepted endpoints
from 1,944 to 1,942.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-8's lane (a3de7f1)
     - lane-route-7 (f17d386)
   * - Die area
     - 7,624.3 um2 (goal missed)
     - 7,551.3 um2
   * - Worst slew at SS
     - 381.9 ps, 21 pins over 320 ps
     - under 320 ps, electrical passes
   * - Setup, hold at sign-off
     - +20.1 ps, +7.2 ps
     - +29.3 ps, +2.0 ps
   * - Wire length
     - 99,186 um
     - 99,184 um

The second sign-off, ``signoff run signoff/lsa_lane.toml -j 4 --record`` on 8e35e17 with the
lock compared: **SIGNOFF PASS**, 28 checks, gate simulation 24 of 24, mutants as on 5f00a3b, and
the record of the lane's figures renewed in ``runs/signoff.csv`` (not compared in that run). The
lane's final netlist has sha256 f9f79a4a017c18cb. Excerpts: ``runs/excerpts/lane_route_7.txt``.

On the same build, ``make targets DESIGN=lsa_lane`` passes (utilization 54.53%, SLVT share
31.30%) and ``make scan-shift DESIGN=lsa_lane`` passes.

Not run on this lane: the top. make-signoff-8's top was built on the lane of the old flow
(outline 72.036 x 105.840 um), so no top yet stands on this lane, and the view check and the
flat timing across both levels wait for one.
