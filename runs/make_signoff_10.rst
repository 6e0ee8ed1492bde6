Make signoff 10
===============

``make signoff`` of 5eb0015 on make-signoff-9's build, from the top's routed database: the
clone's files were dated before the copied build and the ECO's scripts after it, so that make
redid the top's ECO rounds and every stage after them. Started 00:06 UTC on 30 December.

The ECO's rounds, each round's first session on the extracted wires (setup at SS, hold at FF,
the worst over hs, hr and shift, read from the rounds' logs):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup
     - Hold
   * - routed top, before the first round
     - +19.8 ps
     - -33.9 ps
   * - after round 1
     - -0.8 ps
     - -7.1 ps
   * - after round 2
     - +11.5 ps
     - -0.5 ps
   * - after round 3
     - +10.7 ps
     - +9.8 ps

No session warned ``EST-0027``, and each hs session started from the figure that the session
before it ended on, so the fault that 5eb0015 mends did not come back. The fourth round's route
was running at 02:15 when the session that ran the build ended, which ended the run. The top's
GDS, its sign-off and the top's targets did not run, and the build folder was not kept: nothing
of this run can be signed off, and no figure beyond those above was read.

The layout that replaces it is make-signoff-11's, built from the RTL with the mend of finding C-5
(Design review, Findings during closure).
