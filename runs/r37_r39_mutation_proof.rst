r37 to r39: the mutation check's proof of mutant 32 on release 2.2's build
=========================================================================

The sign-off of release 2.2 (r36) stayed open on one item: the mutation check's proof that
mutant 32 (``out_flag`` of ``sk_mask.sv`` never reset) changes no output ran out of its fixed
CPU limit of 20 s, and the draw over all modules stood at 25 of 30 against a bar of 26. These
runs try that item again on the same build, at fewer jobs, each with nothing else on the
machine. The build is r36's (``make flow`` at ``5d89c0b``), read from a clean clone of
``ab64552``, whose changes after ``5d89c0b`` are records and documents only; signoff 1.6d.

r37: the whole sign-off at 4 jobs
---------------------------------

``signoff run signoff/sk_flagger.toml -j 4 --out build/signoff/sk_flagger --record``,
16:12 to 16:54 (41 minutes):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 791 s
   PASS  drc          3 of 3 items passed, 2430 s
   OPEN  mutants      1 of 2 items passed, 2459 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); ...
           note: survivor 32 (all): rtl/sk_mask.sv:271: u_mask_unit.out_flag is never reset
   SIGNOFF OPEN sk_flagger (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its 16 recorded figures equal r36's in ``runs/signoff.csv`` (setup +0.228 ns, hold
+0.053 ns, 48.554 mW, 1.8576 m), and every other check passed as in r36. The proof's log
ends::

   cd .../mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof32.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   No output failed in 0 frames.  Time =     0.03 sec
   Reached local conflict limit (500).

r38: the whole sign-off at 2 jobs
---------------------------------

The same command at ``-j 2``, 17:13 on. The mutation check lost the same proof, with the
same verdict on every mutant of both draws as in r37:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1074 s
   PASS  bench        14 of 14 items passed, 1542 s
   PASS  gatesim      22 of 22 items passed, 2073 s
   OPEN  mutants      1 of 2 items passed, 2740 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); ...

Every check that ended passed but the mutation check. At 2 jobs the DRC ran its main deck
in one process, which had run 65 minutes when the run was stopped at 18:36, with the
verdict on the open item already given; r38 has no DRC result and no last line.

r39: the mutation check alone at 1 job
--------------------------------------

``signoff run signoff/sk_flagger.toml --only mutants -j 1 --out /var/cache/skf-mut``,
18:36 to 18:48, nothing else on the machine:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 732 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside); ...
   SIGNOFF PARTIAL sk_flagger (not signed off): 0 passed; open: mutants; not run: ...

The proof's log ends as in r37. The proof's netlist (``proof32.blif``, kept while the check
ran) and the model (``proof.aig``) were then given to the same command with a CPU limit of
120 s in place of 20 s, twice, with nothing else on the machine:

.. code-block:: text

   Networks are equivalent.  Time =    16.74 sec
   User time (seconds): 25.98                          (/usr/bin/time -v, first run)
   Networks are equivalent.  Time =    12.09 sec
   User time (seconds): 21.21                          (/usr/bin/time -v, second run)

The proof ends and finds the mutant equivalent, but needs 21.2 to 26.0 s of CPU alone, more
than the check's limit; in run r29, on the same RTL, its dprove took 6.96 s, and it ended
within the limit in the sign-offs of r30, r32 and r33. The number of jobs does not decide it
on this build. The item stays open under the mutation check's 'tool:' row of
``signoff/pending``, whose text now gives these runs, and ``make signoff`` keeps its
8 jobs (``SIGNOFF_JOBS``).

The antenna row tried again
---------------------------

Sign-off's antenna check was run alone on r34's database, release 2.1 rebuilt, whose GDS
has three nets into macro inputs over the antenna ratio (``signoff run
signoff/sk_flagger.toml --only antenna -j 4`` from a clone of ``fd3e315``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 36 s

It still does not see those nets, so the 'tool:' row ``antenna_gds`` stays, and
``make check-antenna-gds`` stands in for it.
