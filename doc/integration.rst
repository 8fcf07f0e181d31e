Apiary-MCE integration notes
============================

Each of the chip's eight cores carries one Apiary-MCE, placed between the
core's load-store unit on the west and its L1 data cache on the east, with the
TLB to the north and the register and scan network to the south. It is a hard
block of one flat level, ``apiary_mce``, 145.368 by 290.520 um at ``LANES`` = 12,
routed on M1 to M7 with its supply mesh on M8 and M9. This page lists what the
block expects of its neighbours and what it hands over. Ports, fields and
registers are in the interface specification, and the reasons behind the
figures here are in the specification.

L1 data cache
-------------

Fetches leave on ``fr_*`` with a physical line address and a tag, and lines
come back on ``rt_*``. The engine relies on these rules:

- Each accepted fetch is returned exactly once, in any order, at most one
  line per cycle, and no earlier than the cycle after the fetch was accepted.
- The return port has no ready. The engine sends a fetch only into a free
  buffer slot, so at most 128 fetches per operand (256 in all) are
  outstanding, and all returns are taken.
- ``fr_tag`` bit 7 is the operand and bits 6:0 the slot. A return whose tag is
  not outstanding is an L1 protocol error, and its effect is undefined.
- A fetch is ordered after every store that the L1 accepted earlier, so it
  returns the stored bytes. The engine depends on this across instructions and
  within an MVCL whose destination lies below its source.
- Stores leave in the order of their destination lines within an instruction.
  ``st_mask`` is one contiguous range of byte enables with at least one bit
  set. The status of an instruction is sent only after its last store has been
  accepted.

The rate figures hold for an L1 that returns in request order at one line per
cycle, with the store port always ready. Moves and compares then run at about
32 bytes per cycle, and a non-overlapping move takes at most 12 cycles (9 or
10 by design) from its first return beat to its first store beat. Reordered
returns give the same results at a lower rate, and the first-store count then
starts at the return of the last source line that the first store needs. ``fr_ready`` and
``st_ready`` come from the L1 and take its 550 ps input budget.

TLB
---

The page-crossing unit asks for one 4 KB page at a time (``tlb_req_vpn`` is
logical address bits 63:12) and sets ``tlb_req_store`` for pages that will be
stored to. The TLB must answer each request once, in request order, no
earlier than the cycle after the request, because the response carries no
tag. ``tlb_rsp_fault`` is 0 for a good translation, and any other value is a
fault whose code the engine passes unchanged into the status ``fault`` field.

A few requests can be outstanding at once. A late answer costs time but not
correctness. MVC, CLC and TR fetch nothing until all their pages are answered,
and an MVCL waits only for the pages that its first destination line needs
and then translates one page ahead. The engine sends no request for a page
that the remaining length does not reach, so a fault on such a page is never
seen.

Issue stage
-----------

The issue stage offers commands on ``cmd_*`` and takes one status per command,
in command order, on ``sts_*``. ``cmd_ready`` is high only between
instructions, from the cycle after a status transfer at the earliest, and it
stays low while ``CONTROL.enable`` is 0.

An MVCL that stops on an interrupt or a translation exception returns its
addresses and lengths updated to the first byte not processed. To continue
it, the issue stage sends an MVCL with the four updated fields and the same
pad. The result and the CC are then those of an uninterrupted MVCL.

``cmd_irq`` is a level, sampled each cycle, and only an MVCL acts on it, by
stopping at the next destination line boundary. The issue stage should hold it
until the status arrives. Completion in the same cycle wins, and a
translation exception at the same stop point is reported instead of the
interrupt.

Resets
------

``rst_n`` must be the reset that the L1, the TLB and the issue stage share
with the core, so that no return or TLB response from before a reset arrives
after it. It is asserted asynchronously and released inside the block after
two ``clk`` edges. ``reg_rst_n`` resets only the register-port side and can be
asserted alone. What each reset does to each port and register is tabled in
the specification, section Resets. The translate tables are not reset, so
software must load them after power-up.

Register port
-------------

The register port runs on ``reg_clk`` at 250 MHz, asynchronous to ``clk``, and
is driven from the chip's register network on the south edge. It uses the
four-phase request and acknowledge protocol of the interface specification,
section Register port, and an access takes about 8 ``reg_clk`` cycles.
``reg_clk`` must run whenever a register access is made, and an access made
while the core is in reset waits until the core leaves reset.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 holds the ``reg_clk`` flops and is shifted by ``reg_clk``, and chains
0 to 14 are shifted by ``clk``. In shift mode ``scan_en`` is high and both
clocks run at 100 MHz, with 4 ns of budget on each port. ``scan_en`` must be
low in functional mode. It also enables the internal clock gates, so the
whole block shifts. The chain lengths and order come with the routed netlist,
because the chains are stitched by location after placement.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
   * - West
     - Status (``sts_*``)
     - 202
     - M6
   * - West
     - Core clock and reset (``clk``, ``rst_n``), in the middle of the edge
     - 2
     - M6
   * - West
     - Command (``cmd_*``)
     - 227
     - M6
   * - East
     - Store port (``st_*``)
     - 337
     - M6
   * - East
     - L1 return (``rt_*``)
     - 265
     - M6
   * - East
     - Fetch request (``fr_*``)
     - 57
     - M6
   * - North
     - TLB (``tlb_*``)
     - 99
     - M7
   * - South
     - Scan (``scan_*``)
     - 33
     - M7
   * - South
     - Register port (``reg_*``)
     - 79
     - M7

That is 431 pins on the west edge, 659 on the east, 99 on the north and 112 on
the south. Each edge lists its interfaces from the south end (west and east)
or the west end (north and south). The exact positions are in the pin order
file that is handed over with the block, and the LEF abstract follows it.

Clock
-----

``clk`` enters in the middle of the west edge. Inside the block its insertion
delay is at most 350 ps and its skew at most 80 ps, at each flop and each SRAM
clock pin. The L1 and the load-store unit balance their trees to 350 ps, and
our port budgets assume the same, so the registers on port paths are built to
arrive just under 350 ps. The port budgets and the margins they leave inside
are tabled in the specification, section Clocks and modes. The clock report
handed over gives the insertion delay and skew at each flop and SRAM clock
pin.

Power
-----

The supply pins are on the M8 and M9 mesh. The block's static drop is held
within 3% on each rail, measured from those pins, with the macros taken at
6 mW for each 64x256 and 2 mW for each 256x32 (60 mW at ``LANES`` = 12). The
chip's grid above the pins adds its own drop, which the chip budget must
cover. The cell power has not been measured yet.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block with the kit's cells merged in as instances. The kit
       has no layout for the fakeram macros, so they stay black boxes with
       their LEF pins, to be replaced by the real macros' layouts at the chip
       level
   * - LEF abstract
     - Outline, signal pins as in the pin order file, supply pins on M8 and
       M9, obstructions on M1 to M9
   * - Liberty, slow and fast
     - Timing models at SS (0.63 V, 100 C) and FF, each written with one
       corner loaded and without a driving cell on the clock, so that the fast
       view keeps the fast clock to output
   * - Netlist
     - The routed Verilog netlist with scan and clock tree
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - The ``func`` and ``shift`` constraints, with port delays written as
       plain numbers so that they read without the project's scripts
   * - Pin order
     - Edge, layer and position of each pin
   * - Clock report
     - Insertion delay and skew at each flop and SRAM clock pin

The timing of the macros in the Liberty views rests on the kit's typical-only
SRAM model, so the views are estimates there.

``make views`` builds all of these from the routed database into
``build/handoff/`` (run R2 in ``runs/`` was the last layout they were written
from). ``make signoff`` rebuilds the layout from a clean checkout to GDS first.
