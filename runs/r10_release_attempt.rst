r10: first release run from a clean checkout
============================================

Run r10 was ``make signoff RECORD=1`` from a fresh clone of commit ``36ff2eb`` with an
empty build folder, at 8 threads. The flow built from synthesis through the ECO stage to
the GDS and the hand-off views. Its layout equals that of r9f: the ECO log shows the same
six capacitance repairs, 46 hold cells and no routing violation, and setup, hold,
capacitance, clocks, routing, equivalence, RTL comparison and LVS passed.

.. code-block:: text

   ERROR mutants   with no mutant on, run test=workload of sk_flagger_tb does not pass on the RTL
                   as Yosys reads it: BENCH FAIL workload: cannot open tests/cases/workload.in.hex
                   (make cases writes it)
   ERROR power     the workload test=workload fails on the final netlist: BENCH FAIL workload: ...
   ERROR ir        the workload test=workload fails on the final netlist: BENCH FAIL workload: ...
   FAIL  gatesim   0 of 18 items passed

The bench cases are generated and not committed, and ``make signoff`` did not write
them; earlier sign-off runs had found them from the bench target. ``make signoff`` now
depends on ``make cases``, and the release run was started again as r11 from the next
commit. r10 was stopped after its LVS check, so its DRC and own checks did not run.
