CI1 and CI2: CI from an empty build folder
==========================================

CI links ``build`` to ``/var/cache/apiary_mce/ci``, which outlives a run, so
a run could start from the results of the one before. ``.ci/run`` now empties
that folder and links it afresh whenever the checkout has no ``build``, which
is always the case for a clean checkout.

Run CI1 cloned commit b544d88 into a fresh folder and ran ``.ci/run`` with an
empty ``HOME`` and a bare environment (only ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``), with the tools pinned to 7 cores (``CPUS=8-14``) and 8 threads,
while a sign-off run used the other 8 cores. It took 8.5 minutes against the
aim of 20, and all six steps passed:

=======================================  ========  =======
Step                                     Minutes   Result
=======================================  ========  =======
Sign-off function checks, release 1.0    1.8       PASS
Release 1.1 function checks              1.9       PASS
Flow through global placement, 1.0       0.7       PASS
Early sign-off on the placed 1.0 design  1.8       PASS
Release 2.0 flow through global          0.7       PASS
placement
Release 2.0 early sign-off               1.6       PASS
=======================================  ========  =======

The release 2.0 step synthesizes the 1.1 RTL, lays it out through the
stitched placement, and runs the constraint checks in both modes with their
failing case, the equivalence proof of the stitched netlist, the floorplan
check and the failing cases of the derivative's floorplan, targets and spare
report. The function checks of release 1.1 cover the derivative's RTL and
bench, which are the same. Nothing is kept between runs, so the time above is
what a new checkout costs. The run shared the machine with another job, so
on an idle machine it should take less.

Run CI2 repeated it the same way on commit 8fd7681, the commit of release
2.0, while the release run R7 used cores 0 to 7. It took 8.9 minutes, and all
six steps passed (2.1, 1.9, 0.6, 1.7, 0.7 and 1.8 minutes in the order above).
A third run on commit c057b53, on cores 0 to 7 beside a layout run, took 8.5
minutes with the same result.

CI3: with the function checks of release 2.1
--------------------------------------------

Run CI3 cloned commit b83a347, which adds the 2.1 function checks to CI (the
2.1 bench, coverage and mutants, and the four-state check of the 2.1 harness
on its RTL with its failing case), and ran ``.ci/run`` the same way, with the
tools pinned to cores 8 to 14 and 7 threads, while the release run R8 used
cores 0 to 7. It took 12.7 minutes against the aim of 20, and all seven steps
passed:

=======================================  ========  =======
Step                                     Minutes   Result
=======================================  ========  =======
Sign-off function checks, release 1.0    1.9       PASS
Release 1.1 function checks              2.3       PASS
Release 2.1 function checks              2.4       PASS
Flow through global placement, 1.0       0.8       PASS
Early sign-off on the placed 1.0 design  2.2       PASS
Release 2.0 flow through global          0.8       PASS
placement
Release 2.0 early sign-off               2.3       PASS
=======================================  ========  =======

The steps took a little longer than in CI2 on one core less, and the 2.1 step
added 2.4 minutes.

Run CI4 repeated it on commit 802d2a7, the commit of release 2.1, in the
same way, beside the first attempt at the release run R9, which stopped when
the disk filled (section R9 of the release records). It took 11.3 minutes, and all seven steps
passed (1.9, 1.8, 2.1, 0.7, 1.9, 0.7 and 2.0 minutes in the order above).

Run CI5 cloned commit 0356302, which adds the three steps of release 3.0,
into an empty folder with an empty build folder and ran ``.ci/run`` with an
empty ``HOME``, the tools pinned to cores 8 to 14 with 7 threads, while the
release run R10 used cores 0 to 7. It took 16.6 minutes (994 s) against the
aim of about 20, and all ten steps passed:

=======================================  ========  =======
Step                                     Minutes   Result
=======================================  ========  =======
Sign-off function checks, release 1.0    2.0       PASS
Release 1.1 function checks              2.2       PASS
Release 2.1 function checks              2.2       PASS
Release 3.0 function checks              2.3       PASS
Flow through global placement, 1.0       0.6       PASS
Early sign-off on the placed 1.0 design  1.9       PASS
Release 2.0 flow through global          0.7       PASS
placement
Release 2.0 early sign-off               1.9       PASS
Release 3.0 flow through global          0.8       PASS
placement
Release 3.0 early sign-off               1.9       PASS
=======================================  ========  =======

The 3.0 function step runs the bench with its back-pressure pass, coverage,
mutants and the four-state check with its failing case, and the 3.0 flow step
runs synthesis at 909 ps to the stitched netlist with its equivalence proof,
the floorplan check and its failing case.

CI6: four lanes side by side, with the 4.0 steps
------------------------------------------------

The three steps of release 4.0 would have brought CI to about 22 minutes in
sequence, so ``make ci`` now runs its steps in lanes side by side
(``scripts/ci_steps.py``). The source copies of 1.1, 2.1, 3.0 and 4.0 are made
first, since several lanes read them, and then four lanes run at once, each
pinned to its own cores with its own thread count. The 2.0 and 3.0 flows share
a lane because both write the compact floorplan's failing case, and every
sign-off run in CI now has its own output folder, since a run empties its
folder and two lanes would otherwise empty each other's. A step's output is
printed whole when it ends, so the log does not interleave. The runner's own
failing case (a failing step in a lane must be counted and make the run exit
with an error) runs before the lanes.

Run CI6 cloned commit 8a7dda2 into an empty folder and ran ``.ci/run`` with an
empty ``HOME`` and a bare environment (only ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``) on the idle machine. It took 9.4 minutes (568 s) against the aim
of about 20, and all 15 steps passed:

=======================================  ======  ========  =======
Step                                     Cores   Minutes   Result
=======================================  ======  ========  =======
Source copies                            all     0.0       PASS
Failing case of the CI runner            all     0.0       PASS
Sign-off function checks, release 1.0    0-3     3.3       PASS
Release 1.1 function checks              0-3     2.9       PASS
Release 2.1 function checks              0-3     3.1       PASS
Release 3.0 function checks              4-6     4.6       PASS
Release 4.0 function checks              4-6     4.1       PASS
Flow through global placement, 1.0       7-10    0.8       PASS
Early sign-off on the placed 1.0 design  7-10    2.8       PASS
Release 4.0 flow through global          7-10    0.7       PASS
placement
Release 4.0 early sign-off               7-10    2.1       PASS
Release 2.0 flow through global          11-14   0.8       PASS
placement
Release 2.0 early sign-off               11-14   2.7       PASS
Release 3.0 flow through global          11-14   0.7       PASS
placement
Release 3.0 early sign-off               11-14   2.2       PASS
=======================================  ======  ========  =======

The longest lane, the function checks of 1.0, 1.1 and 2.1, took 9.3 minutes.
Each step took longer than in CI5 on fewer cores (the 3.0 function step 4.6
minutes on three cores against 2.3 on seven), but the whole run took 57% of
CI5's time. The 4.0 function step runs the bench with the eight-lane vectors,
coverage, mutants, the vector regeneration check with its failing case and the
four-state check with its failing case, and the 4.0 flow step runs synthesis
to the stitched netlist with its equivalence proof, the floorplan check with
4.0's settings and its failing case.

Run CI7 repeated it on commit fed6c99, which adds only documents and run
records to 8a7dda2, after release run R11 had ended. It took 10.5 minutes
(634 s), and all 15 steps passed.

Run CI8, release 4.1 added
--------------------------

Commit 11bb8c1 adds three steps for release 4.1: its function checks (bench
with the 4.1 vectors, coverage and mutants, the vector check's failing case,
the four-state check and its failing case, and the store-stall reset case on
the copy without the reset term) in the lane of cores 7 to 10, and its flow
through global placement with the equivalence proof and its early sign-off in
the lane of cores 11 to 14. ``.ci/run`` from a clean clone with an empty build
folder and an empty ``HOME`` passed all 18 steps in 15.9 minutes (956 s).
Sign-off run LP2 ran on cores 0 to 7 at the same time, so every lane shared
its cores, and the steps took longer than in CI7 (the 1.0 function checks 5.6
minutes against 3.4, the 3.0 function checks 7.5 against 4.5).

=======================================  ======  ========  =======
Step                                     Cores   Minutes   Result
=======================================  ======  ========  =======
Release 4.1 function checks              7-10    4.1       PASS
Release 4.1 flow through global          11-14   0.7       PASS
placement
Release 4.1 early sign-off               11-14   2.0       PASS
=======================================  ======  ========  =======

CI was not timed again on idle cores, so 15.9 minutes is an upper bound for
this machine.

Run CI9, release 4.2 added
--------------------------

Commit 916c7b1 adds three steps for release 4.2: its function checks (bench,
coverage and mutants, the vector check's failing case, the four-state check
and its failing case, and the store-stall reset case on a copy without the
reset term) in the lane of cores 4 to 6, and its flow through global
placement with the equivalence proof and its early sign-off in the lane of
cores 0 to 3. ``make ci`` in a clean clone with an empty build folder, on an
otherwise idle machine, passed all 21 steps in 15.4 minutes (924 s). It was
started by hand with the session's ``HOME``, not through ``.ci/run``.

=======================================  ======  ========  =======
Step                                     Cores   Minutes   Result
=======================================  ======  ========  =======
Release 4.2 flow through global          0-3     0.8       PASS
placement
Release 4.2 early sign-off               0-3     2.2       PASS
Release 4.2 function checks              4-6     6.1       PASS
=======================================  ======  ========  =======
