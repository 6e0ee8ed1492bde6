Four-state test on the netlists
===============================

The four-state test releases each reset at its minimum length and then samples the control
outputs (``out_valid``, ``out_last``, ``apb_pready``, ``apb_pslverr``, ``apb_irq`` and
``scan_out[17:0]``) at every falling edge of ``clk_core`` for 400 cycles. A single unknown bit
fails the seed. Until now it ran on the RTL only. ``tests/xprop/run.sh`` now also takes the
lane netlist, used in all eight lanes, and optionally a top netlist in place of the top RTL:

.. code-block:: sh

   tests/xprop/run.sh --lane-netlist build/lsa_lane/final.v --jobs 3
   tests/xprop/run.sh --lane-netlist build/lsa_lane/final.v --top-netlist build/lsa/final.v --jobs 3

The netlists are simulated with the kit's RVT models from ``$FLOW_HOME``, with the LVT and SLVT
names mapped onto them, and the SRAM models of the bench. The kit's flop and latch primitives
have no initial value, so every register starts unknown. The filelist generator stops if a model
file holds an ``initial`` block. As in the scan shift test, every flop gets a 10 ps
clock-to-output delay, because with zero-delay cells a flop that sits a few buffers deeper in the
clock tree would otherwise capture its neighbour's new value.

We also made the check of the run without ``rst_core_n`` stricter. That run must now show unknown
samples on an output that every seed kept known. On the netlists ``scan_out`` is unknown in every
run, so under the old rule the check would have passed on ``scan_out`` alone. The bench now
prints the number of unknown samples of each output at the end of a run.

Results
-------

We used the lane of run lane-route-5 (``build/lsa_lane/final.v``, commit fe9694f). The final
netlist of the next top run was not ready, so the top of run top-route-3
(``build/lsa_route3/final.v``) serves only to prove the mechanism. Every mix was run with seeds 1
to 4, three simulations at a time at nice 10, while an OpenROAD placement shared the machine.

.. list-table::
   :header-rows: 1

   * - Design mix
     - Seeds
     - Result
     - Run without ``rst_core_n``
     - Wall time
   * - Top RTL, lane RTL (the CI run)
     - 1 to 4
     - pass
     - fails on ``out_valid`` and ``out_last``, as required
     - under 2 s a run
   * - Top RTL, lane-route-5 netlist in all eight lanes
     - 1 to 4
     - FAIL, ``scan_out[15:0]`` unknown in 400 of 400 samples of every seed
     - fails on ``out_valid`` and ``out_last`` (400 samples each), as required
     - compile 15 s, runs 21 to 25 s, 60 s in all
   * - Top-route-3 netlist, lane-route-5 netlist
     - 1 to 4
     - FAIL, ``scan_out[17]`` and ``scan_out[15:0]`` unknown in 400 of 400 samples of every seed
     - fails on ``out_valid`` and ``out_last`` (400 samples each), as required
     - compile 17 s, runs 24 to 31 s, 76 s in all
   * - Top-route-8 netlist (scan outputs gated), lane-route-5 netlist
     - 1 to 4
     - pass, no unknown sample
     - fails on ``out_valid`` and ``out_last`` (400 samples each), as required
     - compile 18 s, runs 22 to 27 s

In every netlist seed the other five outputs were known in all 400 samples. Icarus handles the
full netlist (eight lanes of 20,876 instances and 26,071 in the top) in under half a minute a
run, so no shortcut was needed.

Unknown scan outputs
--------------------

With ``test_mode`` and ``scan_en`` low, each ``scan_out`` follows the last flop of its chain.
The chain reports name these flops (lane chains 0 and 1 of lane k drive ``scan_out[2k]`` and
``scan_out[2k+1]``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Last flop
     - Reset
     - Seen
   * - lane 0
     - ``u_config_lane.answer_data[20]``
     - synchronous, taken only with the enable
     - unknown
   * - lane 1
     - ``u_config_core.request_address[3]``
     - none
     - unknown
   * - top 16 (top-route-3)
     - ``u_column2.return_rdata_out[11]``
     - none
     - 1
   * - top 17 (top-route-3)
     - ``u_apb.request_data[6]``
     - none
     - unknown

These registers hold a configuration request or its answer and are loaded only by a
configuration access, which the test does not make. The RTL ties the scan outputs to 0, since
the chains are inserted at synthesis, so the RTL run cannot see this. We changed neither the
design nor the check.

The top's placement now ANDs each scan output with ``test_mode`` (``SCAN_OUT_GATE``), so that
it reads 0 outside test mode, as in the RTL. On the netlists of run top-route-8 and lane-route-5
the test passes, seeds 1 to 4, with no unknown sample on any output, and the run without
``rst_core_n`` fails on ``out_valid`` and ``out_last`` as required. Its first netlist had
failed again: the lane chains' nets kept the port names and were written as the ports, so each
gate read its own output, and the finish now renames them (``runs/top_route_6.rst``). The mix
of the top's RTL with the lane netlists still fails on ``scan_out[15:0]``, since the gates
exist only in the top's layout and the top's RTL passes the lanes' scan outputs straight to
its ports. That mix is never built as one design, and it stays in the record as run.

Not run or not checked
----------------------

- Top-route-3 was built against the lane of run lane-route-4. The lane of lane-route-5 has the
  same ports but other chain orders, so this mix was never built as one design.
- Cells switch in zero time apart from the flop delay, with no SDF and no timing checks, so an
  unknown that only a reset synchronizer's timing would produce is not covered.
- As on the RTL, the test covers resets with the APB idle and the lanes disabled.
- The netlist runs are not part of ``make ci``; ``make signoff`` runs the top's.
