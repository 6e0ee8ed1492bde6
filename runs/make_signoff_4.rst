Make signoff 4
==============

``make signoff`` from a clean clone of commit e738b85, in a folder of its own with ``build/``
linked to an empty folder, an empty environment but PATH, FLOW_HOME, PYTHON_EXE and HOME, at the
flow's fixed thread counts, started at 21:48 UTC. At 23:00 UTC, while the top's flow was in its
clock-first route and before its first ECO round had started, the clone was moved forward to
f6d0a1b (``git merge --ff-only``), which changes ``flow/eco.tcl`` alone: a clock driver at its
largest size is split. Only the ECO rounds read that file, so every stage of this build ran on
the texts of f6d0a1b: the run stands for a clean checkout of f6d0a1b. The machine was shared
with run top-route-12's step 6 and a CI run until 23:55 UTC.

This record is written while the run goes on; the sections below say what had finished.

The lane
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - lane_flow (``make DESIGN=lsa_lane gds abstract``)
     - pass
     - 2,645
   * - lane_signoff
     - pass: SIGNOFF PASS, 29 passed
     - 467
   * - lane_targets, lane_scan_shift, xprop
     - pass
     - 2, 26, 2
   * - sdf_ss
     - pass
     - 14

The lane's final netlist is again byte for byte that of run lane-route-5 (sha256
329e811d8369cec2).

``signoff run signoff/lsa_lane.toml --release -j 4 --out`` a folder of its own, on the same
build beside the flow, gave **SIGNOFF PASS, 29 passed** (not applicable: frozen, antenna,
rebuilt, levels, faults), the record check 18 of 18, setup +22.5 ps and hold +2.5 ps.

The top
-------

The top's flow started at 22:32 UTC. The detailed route ended at 23:30 with no violation. The
first ECO round found 86 register clock pins over 54 ps at TT on 11 nets (worst 120.4 ps), as in
make-signoff-3; it copied five drivers for their far loads, at their loads' centre, and resized
six, among them six ICGx4 region gates of column 1 to ICGx5. Its sessions' estimates: setup
+17.4 ps (hr), +9.2 ps (hs), hold +10.0 ps in each mode.
