# Apiary-MCE

Apiary-MCE is the storage-to-storage move-character engine of one CPU core. It
executes MVC, MVCL (move long with pad), CLC and TR at 32 bytes per cycle: it
takes a decoded instruction on the command link, translates its pages through
the core's TLB, fetches the operand lines from the L1 data cache, aligns and
merges them, writes finished lines through the store port and returns the
condition code and updated registers on the status link. It is one flat block,
`apiary_mce`, in ASAP7 at 1.0 GHz, with six 64x256 operand and store buffers
and twelve 256x32 translate-table replicas: 145.368 by 290.520 um in releases
1.0 and 1.1, and 129.924 by 259.740 um in the compact releases 2.0, 2.1 and
3.0, the last at 1.1 GHz. Release 4.0 has eight lanes and eight replicas in
126.198 by 252.180 um, also at 1.1 GHz, and release 4.1 is 4.0 with clock
gates for power in the same outline. Release 4.2 is 4.1 with two defects of
every earlier release mended, in 4.1's outline.

**Release 4.2** is release 4.1 with the register port's handling of a core
reset and the first store of equal offsets mended (specification, section
Release 4.2). Its RTL and bench patches are in `eco/mend/`, applied after
4.1's. Ports, pins, pin order, outline and the cycle of every port and
register without a core reset are 4.1's, so 4.2 drops into 4.1's hole. It was
laid out again from synthesis with 4.1's settings (run M3). Release 4.2 is
commit `f6043dd`, and it is signed off: run R13, one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout with an empty build folder,
rebuilt releases 1.0 to 4.1 to their released routed DEFs, laid out release
4.2 (routed DEF `cb42530f…81b7be`, as in run M3), and gave **SIGNOFF PASS**
for all eight configurations with nothing open and every project check
passing, in 111 minutes (`runs/r13_release.rst`, `doc/release.rst`).

Releases 1.0 to 4.1 have two defects that 4.2 mends, and their figures below
stand with them:

- A core reset that starts after the core side has performed a register
  access and before, or just after, its `reg_ack` can make the port start the
  finished access again. The duplicate's `reg_ack` then completes the next
  access, so a read returns another access's data, a write is acknowledged
  and never performed, or `reg_ack` comes with no access in flight, and a
  write acknowledged during the reset can be lost (`CONTROL` reads its reset
  value). The 4.2 bench's core-reset sweep fails on the 4.1 RTL (run B42).
- A non-overlapping MVC or MVCL whose operands have the same offset in their
  lines waits for source line 1 before its first store beat. Their first-store
  figure of 10 cycles was measured with in-order returns only, counted from
  the first return, and they miss the 12-cycle limit when line 1 of such a
  move comes late (50 cycles with line 1 returned 40 cycles after line 0).

**Release 4.1** is release 4.0 with clock gates designed for power: a strong
gate in front of every SRAM, opened only in the cycles in which that macro is
used, and gates on six register groups that 4.0 loads through a hold
multiplexer. Ports and registers behave as in 4.0 cycle for cycle at 909 ps,
and the outline, pins and pin order are 4.0's, so 4.1 drops into 4.0's hole.
Its RTL and vector patches are in `eco/lowpower/`. The workload draws
70.87 mW against 4.0's 113.87 mW (limit 80 mW), 52 mW of it sign-off's fixed
macro estimate. Release 4.1 is commit `37e97de`, and it is signed off: run
R12, one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an
empty build folder, rebuilt releases 1.0 to 4.0 to their released routed DEFs,
laid out release 4.1 (routed DEF `e2fef381…49a8f3`, as in run LP1), and gave
**SIGNOFF PASS** for all seven configurations with nothing open and every
project check passing, in 77 minutes with two configurations side by side
(`runs/r12_release.rst`, `doc/release.rst`). Run R13 rebuilt it to the same
DEF and signed it off again.

**Release 4.0** is the engine of release 3.0 with eight translate lanes, so
eight table replicas and 14 macros, at 1.1 GHz in an outline of its own of
126.198 by 252.180 um, sized from 60% starting utilization. Its one RTL change
(`LANES` at 8) and the vector patch that writes the replicas vectors at eight
lanes are in `eco/lanes8/`. The pins keep 3.0's edges and order along the
shorter edges. Release 4.0 is commit `8a7dda2`, and it is signed off: run
R11, one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an
empty build folder, rebuilt releases 1.0 to 3.0 to their released routed
DEFs, laid out release 4.0 (routed DEF `d77514b8…effef9`, as in run N3), and
gave **SIGNOFF PASS** for all six configurations with nothing open and every
project check passing, in 127 minutes (`runs/r11_release.rst`,
`doc/release.rst`); run R12 rebuilt it to the same DEF and signed it off
again, and so did run R13. Before the layout, the port check was corrected and run
again on the five released layouts, all of which pass it (run Q1), and the
SRAM clock lead window was derived again at 909 ps (run Q2).

**Release 3.0** is the function of release 2.1 at 1.1 GHz (`clk` at 909 ps),
laid out again in the outline, pins and pin order of release 2.0. Its RTL
changes are patches in `eco/fast/`: two-entry output queues at the fetch,
store and TLB request ports, so that each ready input reaches only a queue's
pointers, one register a pin for the L1 return and the TLB response,
command registers loaded whenever `cmd_ready` is high with the decode a
cycle later, and the compare tree split by a register. The rate and latency
figures are those of 2.1. Release 3.0 is commit `0356302`, and it is signed off: run R10, one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty build
folder, rebuilt releases 1.0, 1.1, 2.0 and 2.1 to their released routed DEFs,
laid out release 3.0 (routed DEF `8dcda2d0…255da2`, as in run H11), and gave
**SIGNOFF PASS** for all five configurations with nothing open and every
project check passing, in 96 minutes (`runs/r10_release.rst`,
`doc/release.rst`). The commits that followed, up to release 4.0, corrected
the port check and CI, and run R11 rebuilt 3.0 to the same DEF and signed it
off again.


**Release 2.1** is commit `802d2a7`. It leaves a core reset with the engine
disabled (`CONTROL.enable` resets to 0) and records a command that waits on a
disabled engine in the new sticky bit 4 of `ERRORS`. It is a metal-only ECO on
the routed layout of release 2.0, built from 17 of its spare cells: no cell is
added, moved, resized or removed, and only the masks M1 to M4 and V1 to V3
change. It is signed off: run R9, one `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout with an empty build folder, rebuilt releases 1.0, 1.1
and 2.0 to their released routed DEFs, ran the ECO on 2.0 and gave **SIGNOFF
PASS** for all four configurations with nothing open and every project check
passing (`runs/r8_release.rst`, `doc/release.rst`). Run R8 on `b83a347` had
given the same four SIGNOFF PASS verdicts and DEFs, but one failing case of
a project check broke on a script change, which `802d2a7` mends. Firmware must now enable
the engine after every core reset (`doc/integration.rst`, section Release
2.1).

**Release 2.0** is commit `8fd7681`. It lays the function of release 1.1 out
again in 80% of the first outline, with the table macros in facing pairs and
52 groups of spare cells for later metal-only fixes. It is signed off: run R7,
one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder, rebuilt release 1.0 to its released routed DEF, ran the 1.1 ECO
on it and laid out release 2.0, and gave **SIGNOFF PASS** for all three
configurations with nothing open and every project check passing
(`runs/r7_release.rst`, `doc/release.rst`). Run R6 had done the same on
`5b756f7`, before the two floorplans came to share one script, and both runs
gave the same routed databases byte for byte. R9 rebuilt it to the same
DEF and signed it off again.

**Release 1.1** is commit `f1d164a`. It makes every table replica readable
through the register port (`CONTROL.table_lane`), built as an ECO on the
routed database of release 1.0. It is signed off: run R5, one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder, rebuilt release 1.0 to its released routed DEF and gave
**SIGNOFF PASS** for it, then ran the ECO and gave **SIGNOFF PASS** for the
1.1 configuration, each with nothing open and every project check passing
(`runs/r5_release.rst`, `doc/release.rst`). R7 and R9 rebuilt it to the same
DEF and signed it off again.

**Release 1.0** is commit `24cc72c`, signed off by run R4, and R5, R6, R7,
R9, R10, R11, R12 and R13 rebuilt and signed it off again. `rtl/` is unchanged, the layout scripts that
release 2.0 shares with 1.0 still give 1.0's released routed DEF, the 1.1
changes to the RTL and the testbench are patches in `eco/`, and those of 2.1
are patches in `eco/eco2/`, applied after them. Those of 3.0 are patches in `eco/fast/`, applied after
both, those of 4.0 in `eco/lanes8/`, those of 4.1 in `eco/lowpower/` and those
of 4.2 in `eco/mend/`, applied last.

<img src="doc/layout.png" alt="Routed layout of release 1.0" width="200"> <img src="doc/layout_compact.png" alt="Routed layout of release 2.0" width="179"> <img src="doc/eco2_spares.png" alt="Spares and nets of release 2.1" width="179"> <img src="doc/layout_fast.png" alt="Routed layout of release 3.0" width="179"> <img src="doc/layout_lanes8.png" alt="Routed layout of release 4.0" width="174"> <img src="doc/layout_lowpower.png" alt="Routed layout of release 4.1" width="174"> <img src="doc/layout_mend.png" alt="Routed layout of release 4.2" width="174">

The pictures are the routed layouts of release 1.0 (run R4, left) and of
release 2.0 (runs R6 and R7, middle, at the same scale), with their cells,
macros and clock trees, and the 17 spares (red) and 34 nets that release 2.1
uses and routes on the 2.0 layout (third; unused spares in blue), and the
routed layout of release 3.0 (run H11, fourth) and of release 4.0 (runs N3
and R11, fifth), of release 4.1 (runs LP1 and R12, sixth) and of release 4.2
(run M3, right). Release 1.1
keeps the 1.0 layout and adds 248 cells around the row of table macros, which
`doc/eco1_cells.png` shows.

## Targets and results

Figures of release 4.2 come from run M3 (layout and sign-off record of commit
`afde603`) and the project checks on that layout, the bench rows from its own
bench; run R13 on `f6043dd` rebuilt the same layout and gave the same
figures. Figures of release 4.1 come from run LP1 (layout of commit `c186842`,
sign-off figures recorded by run LP2 at `70a20d5`) and the project checks on
that layout; run R12 on `37e97de` rebuilt the same layout. Figures of release 4.0 come from run N3 (layout of commit `203dc61`, sign-off
figures recorded at `a70b559`) and the project checks on that layout, the
setup and hold rows at 909 ps; run R11 on `8a7dda2` rebuilt the same layout
and gave the same figures, and it gave the port figures of all six releases
with the corrected check. Figures of release 3.0 come from run H11 (layout of commit `ab26b87`, sign-off
figures recorded at `0356302`) and the project checks on that layout, the
setup and hold rows at 909 ps; run R10 rebuilt the same layout and gave the same figures. Figures of releases 1.0 and 1.1 come from run R5 on commit `f1d164a`, those
of release 2.0 from run R7 on commit `8fd7681`, which rebuilt releases 1.0
and 1.1 to the same results (R6 on `5b756f7` gave the same figures), and
those of release 2.1 from run R9 on commit `802d2a7`, which rebuilt the other
three to their released DEFs, with the ECO's own figures of runs E1 and E2. The
bench figures were measured by sign-off on each release's RTL. Layout figures
of 1.0 equal those of run R4.

| Target | Limit | Release 1.0 | Release 1.1 | Release 2.0 | Release 2.1 | Release 3.0 | Release 4.0 | Release 4.1 | Release 4.2 |
|---|---|---|---|---|---| --- | --- | --- | --- |
| Move rate, 16 KB misaligned MVCL | at least 31.5 B/cycle | 31.94 | 31.94 | 31.94 | 31.94 | 31.94 | 31.94 | 31.94 | 31.94 |
| Compare rate, 256-byte CLC | at least 31.5 B/cycle | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 | 32.00 |
| Translate rate | at least 7.5 B/cycle | 11.68 at 12 lanes | 11.68 at 12 lanes | 11.68 at 12 lanes | 11.68 at 12 lanes | 11.68 at 12 lanes | 8.02 at 8 lanes | 8.02 at 8 lanes | 8.02 at 8 lanes |
| Translate rate per lane | at least 0.94 | 0.97 | 0.97 | 0.97 | 0.97 | 0.97 | 1.00 | 1.00 | 1.00 |
| First store of a non-overlapping move | at most 12 cycles | 10 (in-order returns only, from the first return; misses the limit when line 1 of an equal-offset move comes late) | as 1.0 | as 1.0 | as 1.0 | as 1.0 | as 1.0 | as 1.0 | 10, worst over every non-overlapping MVC and MVCL of every run, from the last source line its first beat needs (and from the first return where the L1 returns in order at a fixed latency) |
| Cells | planned 41,694 (first synthesis at 12 lanes; estimate 48,000), ceiling 84,000 | 41,694 synthesized, 50,467 placed | 42,366 synthesized (patched RTL), 50,715 placed | 42,366 synthesized, 51,720 placed and 520 spares | 42,073 synthesized (2.1 RTL), 51,720 placed and 520 spares, 17 of them used | 42,396 synthesized (3.0 RTL), with 520 spares placed | 42,865 synthesized (4.0 RTL), with 390 spares placed | 42,112 synthesized (4.1 RTL; 4.0 traced by module), with 390 spares placed | 42,421 synthesized (4.2 RTL; sign-off 42,407), with 390 spares placed |
| Die area | 1.0: 42,232.3 um2 (frozen outline); 2.0: at most 33,786 um2, about 2:1; 4.0: at most 32,000 um2 | 42,232.3 um2 | 42,232.3 um2 | 33,746.5 um2, 129.924 x 259.740 um | 33,746.5 um2, as 2.0 | 33,746.5 um2, as 2.0 | 31,824.6 um2, 126.198 x 252.180 um | 31,824.6 um2, 4.0's outline (at most 31,826 um2) | 31,824.6 um2, 4.1's outline |
| Setup, 1.0 GHz, func and shift, SS and FF, 5% OCV | slack at least 0 | +29.9 ps | +31.0 ps | +46.6 ps | +46.6 ps | +47.1 ps at 909 ps | +33.5 ps at 909 ps | +43.4 ps at 909 ps | +47.6 ps at 909 ps |
| Hold, SS and FF | slack at least 0 | +9.0 ps | +8.6 ps | +6.4 ps | +6.4 ps | +7.2 ps | +7.4 ps | +8.0 ps | +8.2 ps |
| Sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks, nothing open | SIGNOFF PASS, 31 checks, nothing open | SIGNOFF PASS, 31 checks, nothing open | SIGNOFF PASS, 31 checks, nothing open | SIGNOFF PASS with `--release`, 31 checks, nothing open (run R10) | SIGNOFF PASS with `--release`, 31 checks, nothing open (run R11) | SIGNOFF PASS with `--release`, 31 checks, nothing open (run R12) | SIGNOFF PASS with `--release`, 31 checks, nothing open (run R13) |
| Pins | the edges of the requirements; 2.0 in 1.0's order | as specified | unchanged | same edges and order as 1.0 (sign-off's frozen check) | those of 2.0 (sign-off's frozen check: ports, pins, pin order, outline) | those of 2.0 (sign-off's frozen check: ports, pins, pin order, outline) | 3.0's edges and order, spread along the shorter edges (sign-off's frozen check: ports, pin order) | 4.0's (sign-off's frozen check: ports, pins, pin order, outline) | 4.1's (sign-off's frozen check: ports, pins, pin order, outline) |
| ECO against the routed 1.0 database | start DEF of the released checksum; no 1.0 cell moved or removed | | checksum equal; 0 moved, 0 removed, 248 added, 691 nets routed again | | |  |  |  |  |
| Metal-only ECO against the routed 2.0 database | start DEF of the released checksum; no cell added, removed, moved or resized; V4 and up unchanged | | | | checksum equal; 0 added, removed, moved or resized; 34 nets routed again; M1 to M4 and V1 to V3 changed, V4 to M9 kept |  |  |  |  |
| Spare cells | groups about 28 um apart, every cell within about 20 um | none | none | 52 groups of 10 on a 21.654 x 28 um lattice, every cell within 17.6 um | 17 used (16 gates and a flop from 7 groups), 503 left | 52 groups of 10 on the 2.0 lattice, every group within 3.7 um of its point, all free | 39 groups of 10 on the 2.0 pitches, the lattice moved 2.68 um east and 10.17 um north, every cell within 19.3 um, all free | 39 groups of 10 on 4.0's lattice, every cell within 19.3 um, all free | 39 groups of 10 on 4.0's lattice, all free |
| Table read select, replica output to `tbl_rdata` | slack at least 0 | +650.3 ps SS, replica 0 only (one-off query, `runs/ec1_eco.rst`) | +481.7 ps SS, +205.8 ps hold FF | +458.5 ps SS, +202.4 ps hold FF | +458.5 ps SS, +202.4 ps hold FF | +362.9 ps SS, +208.6 ps hold FF | +437.4 ps SS, +201.4 ps hold FF | +435.8 ps SS, +195.8 ps hold FF | +419.5 ps SS, +204.3 ps hold FF |
| Table chip enables, hold into the macros | slack at least 0 | +20.6 ps FF (one-off query) | +36.0 ps FF | within the hold slack above (not queried apart) | as 2.0 (not queried apart) | within the hold slack above (not queried apart) | within the hold slack above (not queried apart) | within the hold slack above (not queried apart) | within the hold slack above (not queried apart) |
| Clock insertion, every flop and SRAM clock pin | at most 350 ps | 331.5 ps SS, 189.4 ps FF | 331.5 ps SS, 189.4 ps FF | 339.1 ps SS, 195.4 ps FF | 339.1 ps SS, 195.4 ps FF | 325.6 ps SS, 185.6 ps FF | 325.2 ps SS, 186.2 ps FF | 330.4 ps SS, 191.1 ps FF, gated pins included | 338.2 ps SS, 192.4 ps FF, gated pins included |
| Clock skew, flops and SRAM clock pins | at most 80 ps | 63.7 ps SS, 39.1 ps FF | 63.7 ps SS, 39.1 ps FF | 68.4 ps SS, 42.9 ps FF | 68.4 ps SS, 42.9 ps FF | 56.4 ps SS, 34.7 ps FF | 69.9 ps SS, 42.8 ps FF | 62.9 ps SS, 44.2 ps FF | 63.9 ps SS, 39.2 ps FF |
| SRAM clock lead over its input registers (plan) | 20 to 40 ps at SS (4.0: 8 to 49 ps), never late at FF | 21.9 to 33.0 ps SS, 9.3 to 23.8 ps FF | 22.5 to 34.5 ps SS, 9.3 to 24.0 ps FF | 20.1 to 34.2 ps SS, 7.7 to 21.0 ps FF | 20.1 to 34.2 ps SS, 7.7 to 21.0 ps FF | 21.7 to 34.0 ps SS, 14.8 to 21.7 ps FF | 22.0 to 48.1 ps SS against the 909 ps window of 8 to 49 ps, 13.6 to 26.1 ps FF | 21.3 to 36.0 ps SS at the macro pins behind the gates, 11.1 to 28.2 ps FF | 16.5 to 29.6 ps SS at the macro pins behind the gates, 11.9 to 23.1 ps FF |
| Port paths against outside clocks, 350 ps at SS and scaled to our own FF arrival at FF (run Q1) | slack at least 0 | +4.1 ps setup SS, +8.2 ps hold FF | +4.1 ps setup SS, +8.2 ps hold FF | +25.2 ps setup SS, +7.5 ps hold FF | +25.2 ps setup SS, +7.5 ps hold FF | +22.6 ps setup SS, +14.7 ps hold FF | +19.8 ps setup SS, +13.7 ps hold FF | +24.5 ps setup SS, +21.7 ps hold FF | +23.1 ps setup SS, +20.7 ps hold FF |
| Hold buffers | under 10% of cell area | 1.70% | 1.69% | 2.07% (spares left out) | 2.07% (spares left out) | 1.76% | 2.17% | 2.20% | 1.98% |
| SLVT share | at most 28% of cells | 6.0% | 6.0% | 6.7% (spares left out) | 6.7% (spares left out) | 2.7% (spares left out) | 3.6% (spares left out) | 2.2% (spares left out) | 4.3% (spares left out) |
| Utilization | 1.0: 48% at the start; 2.0 and 4.0: 60%, their own | 48.04% start, 52.7% routed | 48.04% start, 52.8% routed | 60.31% start, 66.2% routed | 60.31% start, 66.2% routed | 60.87% start, 66.7% routed | 60.09% start, 66.3% routed | 59.55% start, 65.6% routed | 59.63% start, 65.7% routed |
| Static IR drop | 3% per rail | VDD 1.57%, VSS 2.35% | VDD 1.57%, VSS 2.35% | VDD 1.90%, VSS 1.81% (15 and 18 feed points) | VDD 1.90%, VSS 1.81% | VDD 2.00%, VSS 1.84% | VDD 1.93%, VSS 1.82% (15 and 18 feed points) | VDD 1.52%, VSS 1.55% (15 and 18 feed points) | VDD 1.57%, VSS 1.62% (15 and 18 feed points) |
| DRC, LVS, routing | clean | clean (DRC deck on 90 of 450 windows) | clean (DRC deck on 90 of 450 windows) | clean (DRC deck on 68 of 338 windows) | clean (DRC deck on 68 of 338 windows) | clean (DRC deck on 68 of 338 windows) | clean (DRC deck on 68 of 338 windows) | clean (DRC deck on 68 of 338 windows) | clean (DRC deck on 68 of 338 windows) |
| Antennas | clean | not judged: the kit has no antenna rules | not judged | not judged | not judged | not judged | not judged | not judged | not judged |
| Power, workload | | 127.8 mW (macros are an estimate) | 127.8 mW (macros are an estimate) | 127.9 mW (macros are an estimate) | 127.9 mW (macros are an estimate) | 134.78 mW at 1.1 GHz (macros are an estimate) | 113.87 mW at 1.1 GHz (macros are an estimate) | 70.87 mW at 1.1 GHz: macro 55.78, sequential 8.44, clock 4.35, combinational 2.30 (limit 80 mW; macros are an estimate) | 71.02 mW at 1.1 GHz: macro 55.78, sequential 8.44, clock 4.52, combinational 2.27 (limit 80 mW; macros are an estimate) |
| Coverage | 90% lines and branches | 99.5% lines, 99.2% branches | 99.5% lines, 99.2% branches | 99.5% lines, 99.2% branches | 99.5% lines, 99.2% branches (2.1 RTL and bench) | 99.5% lines, 99.3% branches (3.0 RTL, 2.1 bench with the 3.0 patch) | 99.5% lines, 99.3% branches (4.0 RTL, 3.0 bench with the 4.0 vectors) | 99.5% lines, 99.2% branches (4.1 RTL, 4.0 bench with the 4.1 vectors) | 99.5% lines, 99.3% branches (4.2 RTL and bench) |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 19 of 20, both draws (M5) | 27 of 30 and 19 of 20, both draws (M6) | 27 of 30 and 19 of 20 (the 1.1 RTL and bench) | 27 of 30 and 19 of 20 (seed 1), 28 of 30 and 19 of 20 (seed 2) | 27 of 30 and 19 of 20 (seed 1), 28 of 30 and 19 of 20 (seed 2) | 27 of 30 and 19 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2) | 26 of 30 and 19 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2) | 26 of 30 and 18 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2) |
| Forwarding loop, one cycle | slack at least 0 | +147.7 ps SS (flow timing, extracted) | +147.9 ps SS | +139.9 ps SS | +139.9 ps SS | +93.2 ps SS at 909 ps | +102.8 ps SS at 909 ps | +52.0 ps SS at 909 ps | +80.7 ps SS at 909 ps |
| SRAM output to flop, hold | slack at least 0 | +135.0 ps SS, +154.1 ps FF (flow timing, extracted) | +135.0 ps SS, +154.1 ps FF | +129.7 ps SS, +149.5 ps FF | +129.7 ps SS, +149.5 ps FF | +128.2 ps SS, +149.0 ps FF | +123.6 ps SS, +146.9 ps FF | +132.7 ps SS, +148.9 ps FF | +131.3 ps SS, +150.1 ps FF |
| Gated clock open share on the workload | at most the specification's share per group | | | | | | | 12 of 12 groups within their share (macros 0 to 12.1%, registers 0 to 12.4%) | 12 of 12 groups within their share |
| Register access across a core reset | performed and acknowledged once; a write whose `reg_ack` comes after the reset began is in effect | not met: an access can be repeated, lost or misdirected (the 4.2 bench fails on the 4.1 RTL, run B42) | as 1.0 | as 1.0 | as 1.0 | as 1.0 | as 1.0 | as 1.0 | met at 384 swept resets (bench); the model meets every rule except a register-port reset overlapping the core reset (run RM1) |
| Hand-off views | rebuilt equal, models within 5 ps or 2% of flat timing | equal; largest difference 1.4 ps | equal; largest difference 1.4 ps | equal; largest difference 0.6 ps | equal; largest difference 0.6 ps | equal; largest difference 0.6 ps | equal; largest difference 0.7 ps | equal; largest difference 0.6 ps | equal; largest difference 0.7 ps |

## What is closed and what is open

Closed for all seven releases: the specification and the integration notes
(`doc/`), the reference model and vectors, the Murphi models (`make model`),
the RTL with twelve translate lanes (eight in 4.0), the self-checking testbench, the
constraints for both modes, synthesis, floorplan, scan, clock tree with its
SRAM taps, power grid, routing, ECO, GDS, the hand-off views and their
read-back, and sign-off. Closed for release 1.1: the `table_lane` field and
the replica read as patches in `eco/`, the `replicas` bench run that tells
every replica apart (review rows E1 to E4), the ECO stages on the routed 1.0
database, its own sign-off configuration with the `[frozen]` comparison and
goals, and the 1.1 hand-off views in `handoff/eco1/`. Closed for release
2.0: the compact outline and its 60% starting utilization as the derivative's
own targets (review rows D1 and D2), the floorplan from the unit areas of the
placed 1.0 design with the table macros in facing pairs (D4, runs F1 to F3),
the spare groups, chained and reported apart (D3), the derivative's own
settings, sign-off configuration and hand-off views in `handoff/compact/`
with the spare report, and CI from an empty build folder with the
derivative's placed flow and early sign-off (runs CI1 and CI2, 8.5 and 8.9
minutes). Closed for release 2.1: the specification, interface rows,
reference model and RTL of the enable reset and `ERRORS` bit 4 as patches in
`eco/eco2/`, the bench and four-state harness patches with the new cases
(review rows S1 to S4), the metal-only ECO stages on the routed 2.0 database
(runs E1 and E2), its sign-off configuration with the `[frozen]` base layers,
clock tree and upper masks, the 2.1 views and spare report in
`handoff/eco2/`, and the 2.1 function checks in CI (runs CI3 and CI4, 12.7
and 11.3 minutes from an empty build folder). Closed for release 3.0: the
first report at 909 ps on the routed 2.0 layout with its failing endpoints
grouped by the port or path that feeds them (run H0, review row G3), the RTL
changes as patches in `eco/fast/` with the report behind each (G1), the
budgets on both bases and the SRAM lead window in the specification (G2),
the interface's list of what 3.0 changes in cycle timing (none that the
interface fixes), a bench patch that adds bursts of back-pressure and kills
the one mutant that survived on a 3.0 line, the layout in `build/fast/` with
its anchor stage and the ECO's electrical and outside-clock repairs (runs H1
to H11), its sign-off configuration, views in `handoff/fast/`, and SIGNOFF
PASS of `apiary_mce_fast` with every project check passing on runs H11 and
R10 (the five-release run from a clean checkout), and
the 3.0 steps in CI (run CI5, 16.6 minutes from an empty build folder for all
ten steps).
After release 3.0 the port check was corrected to take the worst path over
every path group and to scale the outside clock's arrival to FF from our own
tree, and run Q1 found all five released layouts passing it at both corners.
Its failing case, the outside clock held at 350 ps at FF, fails on output hold
by 122.5 to 125.2 ps in every release. The check also moves `clk`'s own
uncertainty onto the outside clock, which it had left out. The SRAM clock lead
window was derived again at 909 ps from the paths into and out of 3.0's
macros (run Q2, 8 to 49 ps at SS). The target check reads the window from
each release's own settings, so releases 1.0 to 3.0 keep 20 to 40 ps and
their layouts, and 3.0's leads lie inside the new window too.
Closed for release 4.0: the patch that sets `LANES` to 8 in
`eco/lanes8/`, the vector patch that writes the replicas vectors at eight
lanes with the released vectors written again byte for byte (review row L1,
run N-B), the outline from 60% starting utilization that keeps the feed
points (L4), the layout in `build/lanes8/` on 2.0's arrangement with the
spare lattice moved for the smaller outline (runs N1 to N3), the 909 ps lead
window in its settings and target check (L3), its sign-off configuration and
views in `handoff/lanes8/`, the corrected port check on all six layouts
(L2), and CI in four lanes side by side (L5, run CI6).
Closed for release 4.1: where 4.0's power goes and the expected figure by
group in the specification, the macro clock gates as each macro's tap stage
with the lead measured at the macro pin (review row P1, runs LP1 and LP2),
the six register gates with the core reset on the slot-valid gate and its
store-stall reset case (P2, run P2-C), the stop conditions asserted beside
the gates and the gate-share check on sign-off's activity (P3), the power of
70.87 mW against an expected 71.8 mW (P4), the cells of 3.0, 4.0 and 4.1 by
module (the 465 extra cells of 4.0 come from technology mapping, not from a
unit), its sign-off configuration against 4.0's routed layout, views in
`handoff/lowpower/`, `make signoff` with the 3.0, 4.0 and 4.1 configurations
beside the others, and the 4.1 steps in CI (run CI8, 18 steps in 15.9
minutes).
Closed for release 4.2: the register port's core side reset by the
register-port reset alone, with the repeat of a write that a core reset cut
after its acknowledge, and moves with equal offsets that read each source
line into H2, as patches in `eco/mend/`; the bench patch that holds every
non-overlapping move to the 12-cycle first store from the last line it needs
and sweeps core resets across register accesses, failing on the 4.1 RTL and
passing on 4.2 (run B42); the register-port model in `murphi/` with 4.1's
crossing as its failing case (run RM1); the layout from synthesis in
`build/mend/` with 4.1's settings (runs M1 to M3), its sign-off configuration
against 4.1's routed layout, views in `handoff/mend/`, `make signoff` with
4.2 beside the others, and the 4.2 steps in CI (run CI9, 21 steps in 15.4
minutes from an empty build folder).

Open, and listed with their reasons where they are kept:

- The register-port model finds one rule that 4.2 misses: a register-port
  reset that overlaps a core reset clears the repeat of a write whose
  `reg_ack` came after the core reset began, so that write is lost. The block
  has no power-on reset, and both resets asserted together are its power-up,
  so the repeat mark must clear then (specification, section Release 4.2).
  `make model` reports the miss (run RM1).
- Release 4.2 keeps ten surviving mutants over two draws (seed 1: 1, 10, 24,
  25, 95 and 111; seed 2: 9, 27, 33 and 102), none on a line that 4.2
  changes. Survivor 111 holds `pcu_stop` at 0: an MVCL stopped just as a page
  advance is pending then asks the TLB for one more page, once, and takes the
  answer before its status, which the specification allows (run B42).
- The 4.2 bench leaves out of the first-store check the moves whose first
  beat holds no source byte, the moves that store nothing, and an MVCL
  stopped inside its first beat, and its count does not allow for a late
  destination translation. Its reset sweep starts 0.1 ns after `reg_req`
  rises, so a core reset before the request is covered by the `resets` run
  alone.
- The check and view rules mark the routed database old, so in a build
  folder that already holds them they keep the clock, port and view reports
  and the views of an earlier layout. Run M3 met this and deleted them by
  hand (`runs/mend.rst`); a build from an empty folder is not affected.
- The link model stops its TLB requests at a fault, while the engine
  requests every page of both operands (Apiary-MCE models, section
  Decisions).

- Release 3.0 keeps seven surviving mutants over two draws (seed 1: 1, 23,
  24 and 95; seed 2: 9, 26 and 102), none on a line that 3.0 changes. The
  one that survived on a 3.0 line (the TLB request queue written every
  cycle) is caught by the 3.0 bench patch.
- The 3.0 bench patch runs its back-pressure pass inside the `reorder` run
  (`+test=reorder +bursts`), because sign-off takes at most 12 bench runs;
  the reorder cases themselves are unchanged. The pass replays four vector
  files without a reset between them and leaves out the reset, register and
  replica cases.
- Release 4.0 keeps eight surviving mutants over two draws (seed 1: 1, 23,
  24 and 95; seed 2: 9, 26, 32 and 102), none on the one line that 4.0
  changes. Seed 2's 32 holds a slot-valid bit of operand 1 that no
  instruction reaches (`runs/n_bench.rst`).
- The 4.0 vector patch also changes one line of the copy's bench, the folder
  it reads its vectors from, since the released bench reads them from the 2.1
  copy. The bench's runs and checks are those of 3.0.
- Release 4.0's global routing has 279 gcell edges over the router's adjusted
  capacity, all with free tracks (77 in 3.0), most in the free corner under
  the east store buffer, where the four table pairs leave room for the
  store-port logic. Detailed routing ends clean, and no arrangement with the
  pairs spread over the width was tried (`runs/n_lanes8.rst`).
- Release 4.0's cell count at the first synthesis is 42,865, 469 more than
  3.0's 42,396, although four lanes leave. Traced with the modules kept
  (release 4.1), 4.0 is 607 cells smaller than 3.0; the flat count's rise is
  technology mapping (724 more `INVx1`), not any unit (specification, section
  Release 4.1, Cells).
- Release 4.1 keeps nine surviving mutants over two draws (seed 1: 1, 10,
  24, 25 and 95; seed 2: 0, 9, 27 and 102). Survivor 10 is on a 4.1 line:
  it inverts the clock of `u_op2_buf0`'s macro gate, which moves that
  macro's edge half a cycle early. It shows at the ports only if one operand
  2 macro is read in two consecutive cycles, and the sequencer always leaves
  a free cycle, so no case catches it; `make lowpower-clock-mutant-test`
  shows that the overlap run does once that cycle is removed
  (`runs/clock_mutant_case.rst`). Seed 2's 9 inverts the clock of a 4.0
  register gate and was not studied.
- The stop-condition assertions of the 4.1 gates with an exact enable state
  the enable itself, so they guard a later change of the enable, not the
  present one, and the store buffer and table gates, which open on the chip
  enable, have none. A mutant that only holds a gate open is seen by the
  gate-share check, not by the bench.
- Release 4.1's forwarding loop has +52.0 ps of setup at SS, against
  +102.8 ps in 4.0; the cause was not traced.
- Release 4.1's expected figure was written after its first layout had run,
  from 4.0's run only. The make rules of 4.1 (`mk/lowpower.mk`) repeat those
  of 4.0 as 4.0's repeat 3.0's.
- The make rules of release 4.0 (`mk/lanes8.mk`) repeat those of 3.0 in
  `mk/fast.mk` with other folders and settings, as 3.0's repeat 2.0's; the
  repetition checker lists them, and they were left as they are so that no
  released configuration's rules change.

- Eight surviving mutants of the two draws in each release, the same ones
  (seed 1: 3, 23, 24, 96; seed 2: 8, 10, 28, 104). In release 2.1 the
  registers run also catches 8, so seven survive there
  (`runs/eco2_bench.rst`). No bench test kills them
  without a check that the specification does not back, and the equivalence
  checker could not prove them equal (`runs/mutants.rst`, M5). Neither draw
  of 1.1 placed a mutant on the lines that 1.1 adds, which changed copies of
  the RTL checked instead (`runs/mutants_eco1.rst`, M6).
- Not checked on this kit: the DRC deck reads 90 of the die's 450 windows
  (68 of 338 on the compact die),
  there are no antenna rules, and LVS traces metal to the cells' pins without
  extracting devices. The macros' timing and power are estimates from their
  typical-only views (`doc/release.rst`).
- The thinnest margin of releases 1.0 and 1.1 is `fr_ready` against the
  neighbours' 350 ps clocks, +4.1 ps of setup at SS (+25.2 ps in 2.0). A few
  supply shapes reach 0.023 um past the north and south edges, which the
  integration notes give to the parent.
- In release 2.0 the SRAM clock lead of `u_st_buf0` is 20.1 ps at SS, 0.1 ps
  inside the 20 to 40 ps window, and hold is +6.4 ps. Both pass, with little
  to spare for a later change of the tree.
- The spare flops are left free of dont_touch, because the tree builder must
  connect them, so repair sized one to `SDFHx2` and moved one to SLVT. The
  spare gates are dont_touch and keep their masters. The spare report and the
  floorplan check accept any scan flop as a group's spare flop.
- The derivative's mutant score comes from sign-off's draw on the 1.1 RTL and
  bench, which are unchanged, and its survivors are those of the first draw
  (3, 23, 24, 96). The second draw was not run again for 2.0.
- Release 2.1 uses 17 spares from seven groups, where the plan expected 10
  to 15 from two to four. A tapped net is routed again on M2 to M4, so the
  ECO taps no net that ran above M4 in 2.0, which leaves out the enable's
  long net and the nearest active-low reset branch; the waiting command
  therefore crosses 140 um through three repeater spares, and the reset
  takes an inverter (`runs/e1_eco2.rst`).
- Release 2.1 changes seven masks, M1 to M4 and V1 to V3. Each net that
  gains or loses a pin is routed again in full on M2 to M4, so 18 existing
  nets have new wires on those layers; every layer from V4 up is held.
- The flow's equivalence checker gave no answer on the 2.1 ECO netlist (the
  tree's clock-gate copies and the unused spare flops have no partner in
  the reference), so 2.1 is compared with its RTL by sign-off's equiv and rtl
  checks alone (`tools/README.rst`).
- The 2.1 bench case of a clear in the cycle of an event pulses `cmd_valid`
  for one cycle without a transfer, against the command link's rule, since
  only a one-cycle event shows the order of clear and set; the engine is
  disabled then, so nothing is taken. No changed design that fails to repeat
  a `CONTROL` write cut by a core reset was tried (`runs/eco2_bench.rst`).
- The 1.0 ECO stage's SRAM clock resize branch serves a few small misses only;
  a trial with a narrowed window left three macros outside it
  (`runs/k_sram_clock_taps.rst`).
- The fix of review row E2 was to except the replaced fillers by name in the
  1.1 `[frozen]` table. Sign-off's comparison leaves fillers out and refuses
  such exceptions as matching no change, so the table has none
  (`runs/ec1_eco.rst`).

## Running

The test command is `make ci` (what `.ci/run` calls, from an empty build
folder): the sign-off function checks with coverage and mutants of releases
1.0, 1.1, 2.1, 3.0, 4.0, 4.1 and 4.2 (with the four-state checks of 2.1,
3.0, 4.0, 4.1 and 4.2, the vector checks of 4.0, 4.1 and 4.2, the store-stall
reset case of 4.1 and 4.2 and their failing cases), the flow through global
placement with the equivalence proof and the floorplan check, and the early
sign-off on the placed design, each for releases 1.0, 2.0, 3.0, 4.0, 4.1 and
4.2.
After the source copies are made, the steps run in four lanes side by side,
each on its own cores (`scripts/ci_steps.py`).

`make signoff` rebuilds everything from the RTL: synthesis, the layout to GDS,
the hand-off views, then the sign-off command (`SIGNOFF_FLAGS=--release` for a
release) and the project's own checks: the clock and target check at SS and
FF (insertion, skew, SRAM leads, port paths, hold-buffer area, SLVT share,
utilization), the scan shift through all 16 chains, the four-state reset on
the RTL and the final netlist, and the read-back of the views, each with its
failing case. It then builds release 1.1: `eco1-sources` applies the patches
in `eco/` to a copy of the sources under `build/eco1/src`, the patched RTL is
synthesized as the equivalence reference, `eco1-flow` runs the ECO stages on
the routed 1.0 database (`flow/eco1_*.tcl`), and `eco1-signoff` checks that
1.0 rebuilt to its released DEF checksum, runs the sign-off command on
`signoff/apiary_mce_eco1.toml` and the same project checks on the ECO
database and the patched RTL. Last it builds release 2.0: `compact-flow`
runs the 1.0 stage scripts in `build/compact/` with the derivative's settings
(`flow/compact_settings.tcl`, which also picks the table arrangement of the
floorplan) and its spare stage (`flow/compact_spares.tcl`), and
`compact-signoff` runs the sign-off command on
`signoff/apiary_mce_compact.toml` and the same project checks with the
derivative's targets, plus the failing cases of its floorplan, targets and
spare report. Last it builds release 2.1: `eco2-sources` applies the 2.1
patches in `eco/eco2/` after those of 1.1 under `build/eco2/src`, the 2.1 RTL
is synthesized as the equivalence reference, `eco2-flow` runs the metal-only
ECO stages on the routed 2.0 database (`flow/eco2_*.tcl`), and
`eco2-signoff` checks that 2.0 rebuilt to its released DEF checksum, runs the
sign-off command on `signoff/apiary_mce_eco2.toml` and the project checks on
the ECO database, the four-state check of the 2.1 harness on the RTL and the
final netlist, and the failing case of the spare report. Last it builds
release 3.0: `fast-sources` applies the patches in `eco/fast/` after those of
1.1 and 2.1 under `build/fast/src`, `fast-flow` lays the design out from
synthesis in `build/fast/` with the 2.0 floorplan script and the speed
grade's settings (`flow/fast_settings.tcl`, 909 ps constraints in
`constraints/fast_func.sdc`), and `fast-signoff` runs the sign-off command on
`signoff/apiary_mce_fast.toml` and the project checks on the 3.0 layout, RTL
and final netlist. Last it builds release 4.0: `lanes8-sources` applies the
patches in `eco/lanes8/` after those of 3.0 under `build/lanes8/src`,
`lanes8-flow` lays the design out from synthesis in `build/lanes8/` with
4.0's own outline and settings (`flow/lanes8_settings.tcl`), and
`lanes8-signoff` runs the sign-off command on
`signoff/apiary_mce_lanes8.toml` and the project checks on the 4.0 layout,
RTL and final netlist. Last it builds release 4.1: `lowpower-sources`
applies the patches in `eco/lowpower/` after those of 4.0 under
`build/lowpower/src`, `lowpower-flow` lays the design out in `build/lowpower/`
in 4.0's outline with `flow/lowpower_settings.tcl`, and `lowpower-signoff`
runs the sign-off command on `signoff/apiary_mce_lowpower.toml` and the
project checks, with the gate-share check on sign-off's activity, the
store-stall reset case and the clock mutant test. Last it builds release
4.2: `mend-sources` applies the patches in `eco/mend/` after those of 4.1
under `build/mend/src`, and the 4.1 rules lay it out in `build/mend/` and run
`signoff/apiary_mce_mend.toml` and the same checks on it (`mk/mend.mk`). The
3.0, 4.0, 4.1 and 4.2 configurations run beside the others on cores 8 to 14
(`SIDE_CPUS`), with the same thread count. `make lowpower-power-groups` splits the power of the 4.0
and 4.1 runs by group and `make lowpower-module-counts` counts the cells of
3.0, 4.0 and 4.1 by module. On 8 threads the whole run took 111 minutes in R13 for eight releases, 77 in R12 for seven, 96 minutes in R10 for
five releases, 127 minutes in R11 for six, and 168 minutes in R9 for four (92 in R8, and 66 in R7 for three releases).

`make bench`, `make eco1-bench`, `make eco2-bench`, `make fast-bench` `make lanes8-bench`, `make lowpower-bench` and `make mend-bench` run the testbench of each release alone, `make model` and `make model-faults`
the Murphi models and their broken variants (outside CI; they need the `rumur`
package), and `make flow-picture`, `make compact-picture`, `make eco2-picture`, `make fast-picture`, `make lanes8-picture`, `make lowpower-picture` and `make mend-picture` the pictures.
`make immediate-status-probe` counts the cycles of runs IS1 and IS2 on the RTL of each
release (statuses without a run, resets and register events).

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off), ASAP7 in `$FLOW_HOME/platforms/asap7`, Verilator,
OpenROAD and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in `tools/README.rst`.

## Hand-off views

`make views` builds them into `build/handoff/` from the routed database. The
small text views are committed in `handoff/` and held equal to a fresh build
by sign-off: the LEF abstract, Liberty models at SS and FF, the func and
shift SDC, the pin list and the clock reports at SS and FF. The GDS (macros as
black boxes), the final netlist and the SPEF of each corner are built, never
committed. `make eco1-views` builds those of release 1.1 from the ECO
database into `build/eco1/handoff/`, and its text views are committed in
`handoff/eco1/`. `make compact-views` builds those of release 2.0 into
`build/compact/handoff/`, and its text views and the spare report
(`apiary_mce_spares.txt`) are committed in `handoff/compact/`. `make eco2-views`
builds those of release 2.1 into `build/eco2/handoff/`, and its text views
and spare report, which gives each used spare's function and net, are
committed in `handoff/eco2/`. `make fast-views` builds those of release 3.0
into `build/fast/handoff/`, and its text views and spare report are committed
in `handoff/fast/`. `make lanes8-views` builds those of release 4.0 into
`build/lanes8/handoff/`, and its text views and spare report are committed in
`handoff/lanes8/`. `make lowpower-views` builds those of release 4.1 into
`build/lowpower/handoff/`, committed in `handoff/lowpower/`, and `make
mend-views` those of release 4.2 into `build/mend/handoff/`, committed in
`handoff/mend/`. How to connect, place and time the block is in
`doc/integration.rst`, and the release with its checksums in
`doc/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---| --- |
| `rtl/` | SystemVerilog of the block, one module per file (release 1.0, locked) |
| `eco/` | release 1.1: patches on the RTL and the bench, its design description and the released 1.0 DEF checksum; `eco/eco2/` the same for release 2.1, with the released 2.0 DEF checksum; `eco/fast/` the RTL and bench patches and design description of release 3.0; `eco/lanes8/` the RTL and vector patches and design description of release 4.0; `eco/lowpower/` those of release 4.1; `eco/mend/` the RTL and bench patches and design description of release 4.2 |
| `sram/`, `sim/` | behavioural models of the macros and of the clock-gate cell |
| `tb/`, `tests/` | testbench, vectors and the failing cases of the project checks |
| `model/` | byte-by-byte reference model and the vector generator |
| `murphi/` | Murphi models of the link protocol, the overlap pipeline and the register-port crossing |
| `constraints/` | SDC for the functional and scan shift modes, and the functional SDC of release 3.0 at 909 ps |
| `flow/` | layout scripts and settings, by stage, with the release 1.1 ECO stages, the release 2.0 settings, floorplan and spares, the release 2.1 ECO stages, the release 3.0 settings and anchor stage, and the release 4.0 and 4.1 settings |
| `scripts/` | project checks, reports and the layout picture |
| `mk/` | make rules of the flow, checks, views and models |
| `signoff/` | sign-off configurations of the seven releases, the specification's limits and the pending list |
| `handoff/` | committed text views of 1.0, of 1.1 in `handoff/eco1/`, of 2.0 in `handoff/compact/`, of 2.1 in `handoff/eco2/`, of 3.0 in `handoff/fast/`, of 4.0 in `handoff/lanes8/` and of 4.1 in `handoff/lowpower/` |
| `doc/` | specification, interface, integration notes, review table, release note |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific scripts, versions and log excerpts |
