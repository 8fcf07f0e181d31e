P1: first placement at eight lanes
==================================

The first full synthesis and placement of the RTL, at eight translate lanes,
from commit 5f50054 with ``make flow-place``. Synthesis gave 41,445 cells
(12,473 registers) and the floorplan a core of 140.076 x 280.260 um at 47.99%
start utilization. After placement and repair there were 46,519 cells, 4.6% of
them SLVT, and one failing endpoint:

::

   u_seq.mvcl_destructive$_DFF_P_/D   required 938.33  arrival 947.09  slack -8.76
   u_cmp.cmp_cc[1]$_DFFE_PP_/D        required 947.17  arrival 938.72  slack  8.45

The path starts at ``u_seq.distance_low`` and runs through about 20 AO/OA gates:
the MVCL destructive-overlap test compared the operand distance with the
smaller of the two lengths, after choosing it, in one cycle. We split the test
so that the distance is compared with each length in its own register and the
result is the AND of both a cycle later (``d8f3faa``), since d < min(len1,
len2) holds exactly when d < len1 and d < len2. Decode already waits eleven
cycles for these registers to settle, so the extra cycle costs nothing.

The forward loop (``u_align.h1``/``h2`` back to themselves through the
rotator and merge) had +146.8 ps of slack. Hold, the clock tree and routing
were not run.
