Release 4.2: bench, model, layout and sign-off (runs B42, RM1, M1 to M3)
========================================================================

Release 4.2 is release 4.1 with two defects mended: a core reset that meets a
register access could lose, repeat or misdirect it, and a move with equal
offsets waited for a source line that its first store beat does not need
(specification, section Release 4.2). These runs decided the release.

Bench against both RTLs (run B42)
---------------------------------

The 4.2 bench patch (``eco/mend/bench.patch``) was written from the
specification. It holds every non-overlapping MVC and MVCL of every run to 12
cycles from the return of the last source line that its first store beat
needs, and from the first return where the L1 returns in request order at a
fixed latency. It adds 24 directed moves of 200 bytes (MVC and MVCL) at offset
pairs (0,0), (5,5), (16,16), (31,31), (3,20) and (20,3), each once with line 1
returned 40 cycles late and once with in-order lines 3 to 5 cycles apart, and
384 core resets in the ``registers`` run: 1, 2, 3 and 20 ``clk`` cycles long,
starting 0.1 to 46.1 ns after ``reg_req`` rises in 2 ns steps, across an
``ID`` read chained to a ``TABLE[0x25]`` read and a ``CONTROL`` write chained
to a ``TABLE`` write, with ``reg_req`` held into the next access or dropped.
Each checks the number of ``reg_ack`` pulses, the read data, the table entry
and ``CONTROL`` after the reset.

We ran it on the 4.1 RTL (the patch list without ``eco/mend/rtl.patch``) and
on the 4.2 RTL. On 4.1 three runs fail, and only on the new checks:

::

   directed:  ERROR cycle 2266: case 27: first store 50 cycles after source line 70859d18fa43f280, ... over 12, for op 1 ... len1 000000c8
   directed:  ERROR cycle 3422: case 39: first store 14 cycles after source line 396b51f3e64dd4e0, ... over 12
   registers: ERROR cycle 12959: TABLE[25] read returned 4d434508, expected 18c3d749, core reset of 1 cycles 8100 ps into an ID read before a TABLE read, next access chained
   registers: ERROR cycle 17282: reg_ack without a request
   registers: ERROR cycle 17308: 3 reg_ack pulses for two accesses, core reset of 1 cycles 42100 ps into an ID read before a TABLE read, next access chained

The 16 directed failures are the equal-offset moves (50 cycles with line 1
late, 13 to 15 with spaced lines); the unequal pairs pass. ``reorder`` fails
on one released case with equal offsets (18 cycles). ``registers`` stops after
20 errors in the read half; a reordered copy of the sweep, not kept, showed
the write pairs failing too (``CONTROL`` read 0 after a write acknowledged
1.9 ns after ``rst_n`` fell, a lost ``TABLE`` write). On 4.2 all 12 runs pass
and every run's worst first store is 10 cycles. Of the 192 write points of
the first draw, 70 have ``reg_ack`` after ``rst_n`` fell and 106 three or more
``clk`` cycles before it, and the 16 inside the window read the written value
in 8 and the reset value in 8, which the bench accepts. Seeds 2 to 7 of the
bench (other ``reg_clk`` phases) also pass ``registers``, ``directed`` and
``resets``. Sign-off's figure on the 4.1 RTL still read 10 cycles, although the failing
runs printed 50 and 18; the runs themselves fail, so the bench check fails.

The first sign-off draw of mutants on the 4.2 RTL left survivor 111, which
holds ``pcu_stop`` at 0 in the page unit's request logic. A probe bench (not
kept) found that it only adds one TLB request for the next operand 2 page
when an MVCL stops on an interrupt or fault just as a page advance is pending
(32 of 288 interrupted and 2 of 256 faulted MVCLs). The answer comes inside
the drain, and the status, the memory and every later request are those of
4.2. The specification allows that request (each page is requested at most
once, and no request is outstanding at the status), and 4.2 itself sends
queued requests during the drain, so no check backs a case and the mutant
stays listed.

Register-port model (run RM1)
-----------------------------

``murphi/mce_regport.m`` models the 4.2 crossing flop by flop with any order
of ``clk`` and ``reg_clk`` edges (at least four ``clk`` edges to a ``reg_clk``
period), synchronizers that may take the old or new value, up to three core
resets and one register-port reset, four accesses and one register
(Apiary-MCE models, section Register-port model). Release 4.1's crossing
fails it at once (51,519 states): an acknowledged read is performed again
after the core reset clears the acknowledge in the ``reg_ack`` cycle. The 4.2
crossing meets every rule but one, in 3.7 million states in 10 s on three
threads:

::

   access performed ahead of a write that the core reset undid

A write is acknowledged after ``rst_n`` fell, the core reset marks its
repeat, and a register-port reset during the core reset clears the mark.
Without register-port resets, or without a core reset, the model passes
with its liveness properties. The mark has to be cleared by the
register-port reset, since nothing else tells power-up from a running block,
so the miss stays and ``make model`` reports it.

Layout (runs M1 to M3)
----------------------

Run M1 laid out commit 48220ad from synthesis with 4.1's settings, in 3
minutes on 8 threads: 42,187 cells at the first synthesis (4.1: 42,112), and
detailed routing clean. Its sign-off without committed views failed only
``rebuilt`` and ``record``, at setup +18.2 ps and hold +2.8 ps; run M2 on the
same layout, with the bench patch and views, gave SIGNOFF PASS with
``--record``.

The first mutant draw then proved the sequencer's window-fault flag dead: a
cut step that runs always ends the MVCL once equal offsets stop before the
faulting line. Commit afde603 drops it, and run M3 laid the design out
again. Synthesis gave 42,421 cells (mapping moved more than the flag's
logic), global routing 155 gcell edges over the adjusted capacity, all with
free tracks (4.1: 153), and detailed routing ended clean. Sign-off with
``--record`` gave SIGNOFF PASS, 30 checks, in 21 minutes:

=============================  ===========  ===========
Figure                         M1           M3
=============================  ===========  ===========
Setup, hold (sign-off)         +18.2, +2.8  +47.6, +8.2
Power (mW)                     71.25        71.02
Hold buffers, SLVT             2.58%, 3.8%  1.98%, 4.3%
Forwarding loop, SS setup      +68.4 ps     +80.7 ps
Static drop, VDD and VSS       1.75, 1.63%  1.57, 1.62%
=============================  ===========  ===========

The project checks and the view rules mark the routed database old, so they
rebuild nothing that depends on it. After M3 they first read M1's clock,
port and view reports, and ``make mend-views`` left M1's views in place, so
M3's sign-off compared M1's committed views with M1's built ones. With those
files deleted, the views were built again from M3 and committed, sign-off's
``rebuilt`` check passed on them (``--only lock,rebuilt``), and the project
checks ran again on M3 and passed:

::

   PASS insertion clk slow: 338.2 ps at the latest of 12850 sinks (limit 350 ps)
   PASS skew clk slow: 63.9 ps over 12850 sinks (limit 80 ps)
   PASS sram lead slow: 14 macros lead by 16.5 to 29.6 ps (window 8 to 49 ps)
   PASS sram lead fast: 14 macros lead by 11.9 to 23.1 ps (never after)
   PASS ports fast: against clk_outside at 200.0 ps (...), setup 169.4 ps at st_* in (clk_outside>clk), hold 20.7 ps at rt_* in (clk>clk)
   GATE SHARE PASS
   targets: 0 failed

Mutants on M3's RTL: 26 of 30 and 18 of 20 with seed 1 (survivors 1, 10,
24, 25, 95 and 111), 27 of 30 and 19 of 20 with seed 2 (survivors 9, 27, 33
and 102). None lies on a line that 4.2 changes; the one mutant drawn on a
4.2 expression was the dead flag above. Coverage is 99.52% of lines and
99.26% of branches. The LEF abstract and pin list equal 4.1's byte for byte, and the Liberty
models read back within 0.7 ps of flat timing.
