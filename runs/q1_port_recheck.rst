Run Q1: the corrected port check on the five released layouts
==============================================================

The port check was corrected at 0216ca8 and c662efd, and its failing case added
at f2a1396.
Two faults were found in it. It took the first path that the timer returned for
each interface, and the sign-off delays on ``clk`` stay beside the moved ones on
``clk_outside``, so the first path could be on sign-off's basis. At FF the
outputs were never timed against the outside clock at all. The check also held
the outside clock at 350 ps at FF, where a neighbour balanced to 350 ps at SS
arrives far earlier. The check now keeps the least slack over every path group
and names the clocks of the worst path. At FF the outside clock arrives at
350 ps times our mean ``clk`` arrival at FF over that at SS, taken from the
clock reports of the same layout (specification, section Outside clocks at each
corner).

What was run
------------

The routed databases of the five releases from run R10 were copied into
``build/q1/`` with their DEF, parasitics, netlist, floorplan log and clock
reports. Only timing was run, one corner a session, through the make rules of
the port reports and ``flow-ports-test`` with each release's variables and
``-o`` on the copied files, so no layout stage ran. The script of 9098b10 was
run on the same copies for comparison, and its reports equal the released ones
byte for byte.

.. list-table::
   :header-rows: 1

   * - Release
     - Source folder
     - Settings and constraints
   * - 1.0
     - ``flow``
     - ``flow/settings.tcl``, ``constraints/func.sdc``
   * - 1.1
     - ``eco1/flow``
     - as 1.0
   * - 2.0
     - ``compact/flow``
     - ``flow/compact_settings.tcl``, ``constraints/func.sdc``
   * - 2.1
     - ``eco2/flow``
     - as 2.0
   * - 3.0
     - ``fast/flow``
     - ``flow/compact_settings.tcl``, ``flow/fast_settings.tcl``,
       ``constraints/fast_func.sdc``, 909 ps

The first and last lines of the 3.0 report at FF read::

    Port paths of 6_final at fast (FF) against clk_outside at 199.2 ps of source latency (350 ps x 177.3 / 311.6 ps, our mean clk arrival at FF over SS, 12904 and 12904 pins), 2438 port delays
    worst setup 155.4 ps (st_* in, clk_outside>clk), worst hold 14.7 ps (tlb_* in, clk>clk)

Results
-------

Every release passes the corrected check at both corners, and the targets check
passes on all five. The worst figures at SS are unchanged. At FF the worst hold
is unchanged, because it is an input on sign-off's own delays. The worst setup
at FF grows by about 150 ps, because the outside clock now launches the inputs
about 150 ps earlier.

.. list-table:: Worst port slack, old check against corrected check (ps)
   :header-rows: 1

   * - Release
     - Corner
     - Outside clock
     - Old setup
     - Old hold
     - Setup, ports and clocks
     - Hold, ports and clocks
   * - 1.0
     - SS
     - 350.0
     - +4.1
     - +15.7
     - +4.1, ``fr_*`` in, clk_outside to clk
     - +15.7, ``rt_*`` in, clk to clk
   * - 1.0
     - FF
     - 201.2 (178.0 / 309.7)
     - +38.9
     - +8.2
     - +187.7, ``fr_*`` in, clk_outside to clk
     - +8.2, ``rt_*`` in, clk to clk
   * - 1.1
     - SS
     - 350.0
     - +4.1
     - +15.7
     - +4.1, ``fr_*`` in, clk_outside to clk
     - +15.7, ``rt_*`` in, clk to clk
   * - 1.1
     - FF
     - 201.2 (178.0 / 309.8)
     - +38.9
     - +8.2
     - +187.7, ``fr_*`` in, clk_outside to clk
     - +8.2, ``rt_*`` in, clk to clk
   * - 2.0
     - SS
     - 350.0
     - +25.2
     - +39.5
     - +25.2, ``fr_*`` in, clk_outside to clk
     - +39.5, ``rt_*`` in, clk to clk
   * - 2.0
     - FF
     - 198.6 (179.6 / 316.5)
     - +40.6
     - +7.5
     - +192.0, ``st_*`` in, clk_outside to clk
     - +7.5, ``rt_*`` in, clk to clk
   * - 2.1
     - SS
     - 350.0
     - +25.2
     - +39.5
     - +25.2, ``fr_*`` in, clk_outside to clk
     - +39.5, ``rt_*`` in, clk to clk
   * - 2.1
     - FF
     - 198.6 (179.6 / 316.5)
     - +40.6
     - +7.5
     - +192.0, ``st_*`` in, clk_outside to clk
     - +7.5, ``rt_*`` in, clk to clk
   * - 3.0
     - SS
     - 350.0
     - +22.6
     - +49.4
     - +22.6, ``rt_*`` in, clk_outside to clk
     - +45.7, ``st_*`` out, clk to clk_outside
   * - 3.0
     - FF
     - 199.2 (177.3 / 311.6)
     - +4.7
     - +14.7
     - +155.4, ``st_*`` in, clk_outside to clk
     - +14.7, ``tlb_*`` in, clk to clk

The outputs' hold against the outside clock at FF, which the old check never
reported, is +26.3 ps in 1.0 and 1.1 (``st_*``), +26.7 ps in 2.0 and 2.1
(``fr_*``) and +25.6 ps in 3.0 (``st_*``).

A third fault turned up once the outputs were timed against the outside clock.
The SDC writer gives a clock's own uncertainty with its bare name
(``set_clock_uncertainty -setup 30.0000 clk``), which the filter on
``get_clocks {clk}`` passed over, so paths captured by ``clk_outside`` had no
uncertainty at all. The check moves those two lines too since c662efd, and
stops when it finds none. That took 8 ps off every output's hold and 30 ps off
its setup. Only one worst figure moved: 3.0's SS hold went from +49.4 ps
(``rt_*`` in, on ``clk``) to +45.7 ps at ``st_*`` out. The figures in this
record are those of c662efd, rerun on the same copies.

Failing case
------------

``flow-ports-test`` runs the corrected script at FF with the outside clock
forced to 350 ps (``PORT_OUTSIDE_PS=350``) into ``ports_test/`` and needs the
targets check to fail on output hold there. It did so on all five releases:

.. list-table:: The FF check with the outside clock at 350 ps
   :header-rows: 1

   * - Release
     - Corrected script and check
     - Script and check of 9098b10
   * - 1.0 and 1.1
     - FAIL, hold -122.5 ps at ``st_*`` out
     - PASS, setup +38.9 ps, hold +8.2 ps
   * - 2.0 and 2.1
     - FAIL, hold -124.7 ps at ``fr_*`` out
     - PASS, setup +40.6 ps, hold +7.5 ps
   * - 3.0
     - FAIL, hold -125.2 ps at ``st_*`` out
     - PASS, setup +4.7 ps, hold +14.7 ps

The old script always uses 350 ps at FF, so its released reports are exactly
this input. The target itself was seen to fail on 3.0 twice, once with the
forced latency set to 199.2 ps ("the outside clock at 350 ps passed at FF") and
once with the old script, which writes no report of its own there. A clock
table with a value that is not a number stops the script, and a report in the
old format fails the targets check as unparsed.

Not checked
-----------

The register port, the resets and the scan ports are still outside this check,
and so is ``shift`` mode. ``scripts/endpoint_groups.tcl``, the grouping study
of run H0, still times against 350 ps at both corners and was not run again.
The check targets of the releases (``fast-checks`` and the others) were not run
as a whole. Only ``flow-ports-test`` and the two port reports ran, and no
sign-off was run.
