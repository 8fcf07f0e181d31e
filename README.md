# Apiary-MCE

Apiary-MCE is the storage-to-storage move-character engine of one CPU core. It
executes MVC, MVCL (move long with pad), CLC and TR at 32 bytes per cycle: it
takes a decoded instruction on the command link, translates its pages through
the core's TLB, fetches the operand lines from the L1 data cache, aligns and
merges them, writes finished lines through the store port and returns the
condition code and updated registers on the status link. It is one flat block,
`apiary_mce`, in ASAP7 at 1.0 GHz, 145.368 by 290.520 um, with six 64x256
operand and store buffers and twelve 256x32 translate-table replicas.

**Release 1.0** is commit `24cc72c`. It is signed off: run R4, one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout with an empty
build folder, rebuilt the layout from the RTL and gave **SIGNOFF PASS** with
nothing open, and every project check passed in the same run
(`runs/r4_release.rst`, `doc/release.rst`).

<img src="doc/layout.png" alt="Routed layout" width="200">

The picture is the routed layout of run R4 (drawn from the K3 database, whose
routed DEF R4 equals), with its cells, macros and clock tree.

## Targets and results

All figures come from run R4 on commit `24cc72c` (RTL frozen at `d8f3faa`),
except the bench figures, which sign-off measured in the same run on the RTL.

| Target | Limit | Measured (R4) |
|---|---|---|
| Move rate, 16 KB misaligned MVCL | at least 31.5 B/cycle | 31.94 |
| Compare rate, 256-byte CLC | at least 31.5 B/cycle | 32.00 |
| Translate rate | at least 7.5 B/cycle | 11.68 at 12 lanes |
| Translate rate per lane | at least 0.94 | 0.97 |
| First store after first return | at most 12 cycles | 10 |
| Cells | planned 41,694 (first synthesis at 12 lanes; estimate 48,000), ceiling 84,000 | 41,694 synthesized, 50,467 placed |
| Die area | 42,232.3 um2 (frozen outline) | 42,232.3 um2 |
| Setup, 1.0 GHz, func and shift, SS and FF, 5% OCV | slack at least 0 | +29.9 ps |
| Hold, SS and FF | slack at least 0 | +9.0 ps |
| Sign-off command | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks, nothing open |
| Clock insertion, every flop and SRAM clock pin | at most 350 ps | 331.5 ps SS, 189.4 ps FF |
| Clock skew, flops and SRAM clock pins | at most 80 ps | 63.7 ps SS, 39.1 ps FF |
| SRAM clock lead over its input registers (plan) | 20 to 40 ps at SS, never late at FF | 21.9 to 33.0 ps SS, 9.3 to 23.8 ps FF |
| Port paths against 350 ps outside clocks | slack at least 0 | +4.1 ps setup, +8.2 ps hold |
| Hold buffers | under 10% of cell area | 1.70% |
| SLVT share | at most 28% of cells | 6.0% |
| Utilization | 48% at the start | 48.04% start, 52.7% routed |
| Static IR drop | 3% per rail | VDD 1.57%, VSS 2.35% |
| DRC, LVS, routing | clean | clean (DRC deck on 90 of 450 windows) |
| Antennas | clean | not judged: the kit has no antenna rules |
| Power, workload | | 127.8 mW (macros are an estimate) |
| Coverage | 90% lines and branches | 99.5% lines, 99.2% branches |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 and 19 of 20 (seed 1); 27 and 19 with seed 2 (run M5) |
| Forwarding loop, one cycle | slack at least 0 | +147.7 ps SS (flow timing, extracted) |
| SRAM output to flop, hold | slack at least 0 | +135.0 ps SS, +154.1 ps FF (flow timing, extracted) |
| Hand-off views | rebuilt equal, models within 5 ps or 2% of flat timing | equal; largest difference 1.4 ps |

## What is closed and what is open

Closed: the specification and the integration notes (`doc/`), the reference
model and vectors, the Murphi models (`make model`), the RTL with twelve
translate lanes, the self-checking testbench, the constraints for both modes,
synthesis, floorplan, scan, clock tree with its SRAM taps, power grid,
routing, ECO, GDS, the hand-off views and their read-back, and sign-off.

Open, and listed with their reasons where they are kept:

- Eight surviving mutants of the two draws (seed 1: 3, 23, 24, 96; seed 2:
  8, 10, 28, 104). No bench test kills them without a check that the
  specification does not back, and the equivalence checker could not prove
  them equal (`runs/mutants.rst`, M5).
- Not checked on this kit: the DRC deck reads 90 of the die's 450 windows,
  there are no antenna rules, and LVS traces metal to the cells' pins without
  extracting devices. The macros' timing and power are estimates from their
  typical-only views (`doc/release.rst`).
- The thinnest margin is `fr_ready` against the neighbours' 350 ps clocks,
  +4.1 ps of setup at SS. A few supply shapes reach 0.023 um past the north
  and south edges, which the integration notes give to the parent.
- The ECO's SRAM clock resize branch serves a few small misses only; a trial
  with a narrowed window left three macros outside it
  (`runs/k_sram_clock_taps.rst`).

## Running

The test command is `make ci` (what `.ci/run` calls): the sign-off function
checks with coverage and mutants, the flow through global placement with the
equivalence proof and the floorplan check, and the early sign-off on the
placed design.

`make signoff` rebuilds everything from the RTL: synthesis, the layout to GDS,
the hand-off views, then the sign-off command (`SIGNOFF_FLAGS=--release` for a
release) and the project's own checks: the clock and target check at SS and
FF (insertion, skew, SRAM leads, port paths, hold-buffer area, SLVT share,
utilization), the scan shift through all 16 chains, the four-state reset on
the RTL and the final netlist, and the read-back of the views, each with its
failing case. On 8 threads the whole run took 27 minutes in R4, about 4 of
them for the layout.

`make bench` runs the testbench alone, `make model` and `make model-faults`
the Murphi models and their broken variants (outside CI; they need the `rumur`
package), and `make flow-picture` the layout picture.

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
committed. How to connect, place and time the block is in
`doc/integration.rst`, and the release with its checksums in
`doc/release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sram/`, `sim/` | behavioural models of the macros and of the clock-gate cell |
| `tb/`, `tests/` | testbench, vectors and the failing cases of the project checks |
| `model/` | byte-by-byte reference model and the vector generator |
| `murphi/` | Murphi models of the link protocol and the overlap pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout scripts and settings, by stage |
| `scripts/` | project checks, reports and the layout picture |
| `mk/` | make rules of the flow, checks, views and models |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `handoff/` | committed text views |
| `doc/` | specification, interface, integration notes, review table, release note |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific scripts, versions and log excerpts |
