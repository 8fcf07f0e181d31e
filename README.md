# Apiary-MCE

Apiary-MCE is the storage-to-storage move-character engine of one CPU core. It
executes MVC, MVCL (move long with pad), CLC and TR at 32 bytes per cycle: it
takes a decoded instruction on the command link, translates its pages through
the core's TLB, fetches the operand lines from the L1 data cache, aligns and
merges them, writes finished lines through the store port and returns the
condition code and updated registers on the status link. It is one flat block,
`apiary_mce`, in ASAP7 at 1.0 GHz, with six 64x256 operand and store buffers
and twelve 256x32 translate-table replicas.

<img src="doc/layout.png" alt="Routed layout" width="200">

The picture is the routed layout of run R2, drawn with its cells, macros and
clock tree.

## Targets and results

Bench figures come from commit `a7e39cb` and were unchanged at `3e9e2f1`. Layout
figures come from run R2 (layout of `811c98b`, RTL frozen at `d8f3faa`),
recorded in `runs/r2_grid_and_clocks.rst`. Run R3, the whole sign-off on that
layout, gave **SIGNOFF PASS** (`runs/r3_record.rst`), and every target of the
requirements below is met. The design is still **not signed off**, because
the project's own clock check finds two SRAM clock pins outside the planned
20 to 40 ps lead (`signoff/pending`), and no `make signoff` from a clean
checkout has yet been run on the final commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Move rate, 16 KB misaligned MVCL | at least 31.5 B/cycle | 31.94 | bench `+test=workload` |
| Compare rate, 256-byte CLC | at least 31.5 B/cycle | 32.00 | bench `+test=workload` |
| Translate rate | at least 7.5 B/cycle | 11.68 at 12 lanes | bench `+test=workload` |
| Translate rate per lane | at least 0.94 | 0.97 | bench `+test=workload` |
| First store after first return | at most 12 cycles | 10 | bench `+test=workload` |
| Cells | estimate 48,000, ceiling 96,000 | 41,694 synthesized, 51,645 routed | R2 |
| Setup, 1.0 GHz, func and shift, SS and FF, 5% OCV | slack at least 0 | +41.4 ps | R2 |
| Hold, SS and FF | slack at least 0 | +7.9 ps | R2 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R3 |
| Clock insertion, every flop and SRAM clock pin | at most 350 ps | 335.0 ps SS, 197.7 ps FF | R2 |
| Clock skew, flops and SRAM clock pins | at most 80 ps | 72.3 ps SS, 53.2 ps FF | R2 |
| SRAM clock lead over its input registers (plan) | 20 to 40 ps at SS, never late | **16.3 to 41.3 ps**, 2 of 18 outside; 11.3 ps at least at FF | R2 |
| Port paths against 350 ps outside clocks | slack at least 0 | +19.5 ps setup, +12.1 ps hold | R2 |
| Hold buffers | under 10% of cell area | 2.37% | R2 |
| SLVT share | at most 28% of cells | 5.9% | R2 |
| Utilization | 48% at the start | 48.04% start | R2 |
| Static IR drop | 3% per rail | VDD 1.66%, VSS 2.35% | R2 |
| DRC, LVS, routing | clean | clean (DRC deck on 90 of 450 windows) | R3 |
| Antennas | clean | not judged: the kit has no antenna rules | R3 |
| Power, workload | | 127.9 mW (macros are an estimate) | R2 |
| Coverage | 90% lines and branches | 99.5% lines, 99.2% branches | R2 |
| Mutants | 26 of 30, 14 of 20 control | 27 and 19 (seeds 1 and 2) | `runs/mutants.rst` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and vectors, the
Murphi models (`make model`), the RTL at full size with twelve translate lanes,
the self-checking testbench (eleven runs, all passing), the constraints for
both modes, synthesis, and the flow through placement with scan swap and
stitching, checked by the equivalence checker and the early sign-off.

Also closed: scan chains, the clock tree, the power grid, routing, GDS, the
hand-off views (`make views`), the clock report, and full sign-off runs with the
project's own checks (`make signoff`).

Open: two SRAM clock pins outside the planned lead window, and the mutants
that still survive (`runs/mutants.rst`).

The RTL is frozen at commit `d8f3faa`, with a die of 145.368 by 290.520 um from
the 48% starting utilization; later RTL changes need a reason from a report, a
review or a failing test.

## Running

The test command is `make ci` (what `.ci/run` calls): the sign-off function
checks with coverage and mutants, the flow through global placement with the equivalence
proof and the floorplan check, and the early sign-off on the placed design.
`make bench` runs the testbench alone, `make model` and `make model-faults`
the Murphi models and their broken variants (outside CI; they need the `rumur`
package), `make scan-shift` and `make reset-xcheck` the scan shift and
four-state reset simulations, and `make flow-place flow-picture` the placement
and the picture.

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off), ASAP7 in `$FLOW_HOME/platforms/asap7`, Verilator, OpenROAD
and Python 3. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sram/`, `sim/` | behavioural models of the macros and of the clock-gate cell |
| `tb/`, `tests/cases/` | testbench and its vectors |
| `model/` | byte-by-byte reference model and the vector generator |
| `murphi/` | Murphi models of the link protocol and the overlap pipeline |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, grid, taps, scan, placement scripts and settings |
| `scripts/` | floorplan check, layout picture, CI steps |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific scripts, versions and log excerpts |
